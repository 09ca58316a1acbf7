# ============================================================================
# clock_report.tcl : clock insertion delay and skew of a layout
# ============================================================================

# ============================================================================
# Inputs
# ============================================================================

set_thread_count 2

proc fail {message} {
  puts "CLOCK REPORT FAIL $message"
  exit 1
}

foreach name {CLOCK_DB CELL_LIB_SLOW SRAM_LIB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name is not set or names no file"
  }
}

read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB)

set database $::env(CLOCK_DB)
if {[file extension $database] eq ".def"} {
  set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
  read_lef $kit_dir/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $kit_dir/lef/sky130_fd_sc_hd.lef
  read_lef $::env(SRAM_LEF)
  read_def $database
} else {
  read_db $database
}

# The figures are taken without the derates, so that skew is the tree's own.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_timing_derate

set_wire_rc -signal -layer met2
set_wire_rc -clock  -layer met3
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    fail "CLOCK_SPEF names no file"
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ============================================================================
# Sinks
# ============================================================================

set block [ord::get_db_block]
set register_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__s?df} $master]} {
    foreach pin_name {CLK CLK_N} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm ne "NULL"} {
        lappend register_pins [list $inst $iterm]
      }
    }
  } elseif {[string match sky130_sram_* $master]} {
    lappend sram_pins [list $inst [$inst findITerm clk0]]
  }
}
if {[llength $sram_pins] != 8} {
  fail "found [llength $sram_pins] SRAM clk0 pins, expected 8"
}

# ============================================================================
# Unbuilt tree
# ============================================================================

# A built tree drives every sink from a buffer, an inverter or a clock gate.
# A sink on a net that a clock port drives means that no tree was built.
set clock_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__clk(buf|inv)_} [[$inst getMaster] getName]]} {
    incr clock_cells
  }
}
set direct 0
foreach sink [concat $register_pins $sram_pins] {
  set net [[lindex $sink 1] getNet]
  if {$net eq "NULL"} {
    fail "[[lindex $sink 0] getName] has an unconnected clock pin"
  }
  if {[llength [$net getBTerms]] > 0} {
    incr direct
  }
}
puts "clock buffers and inverters: $clock_cells"
puts "sinks driven straight from a clock port: $direct"
if {$direct > 0 || $clock_cells == 0} {
  fail "no clock tree in $database"
}

# ============================================================================
# Insertion delay and skew
# ============================================================================

proc pin_name {sink} {
  return "[[lindex $sink 0] getName]/[[[lindex $sink 1] getMTerm] getName]"
}

proc clock_of {sink} {
  set names {}
  foreach clock [get_property [get_pins [pin_name $sink]] clocks] {
    lappend names [get_name $clock]
  }
  return [lsort -unique $names]
}

proc arrival {sink edge offset} {
  set value [get_property [get_pins [pin_name $sink]] arrival_max_$edge]
  if {![string is double -strict $value] || $value > 1e6} {
    fail "no clock arrival at [pin_name $sink]"
  }
  return [expr {$value - $offset}]
}

# An SRAM reads at the falling edge and takes its inputs at the rising one,
# so both edges of its clock pin count.
set core_clock [lindex [get_clocks clk_core] 0]
set fall_time  [sta::time_sta_ui [lindex [$core_clock waveform] 1]]

set groups [dict create]
set counts [dict create]
foreach {label sinks} [list registers $register_pins srams $sram_pins] {
  foreach sink $sinks {
    set clocks [clock_of $sink]
    if {[llength $clocks] != 1} {
      fail "[pin_name $sink] is reached by clocks {$clocks}"
    }
    set group "$clocks $label"
    dict incr counts $group
    dict lappend groups $group [arrival $sink rise 0.0]
    if {$label eq "srams"} {
      dict lappend groups $group [arrival $sink fall $fall_time]
    }
  }
}
if {[dict exists $groups "clk_reg srams"]} {
  fail "an SRAM is clocked by clk_reg"
}
foreach group {{clk_core registers} {clk_core srams} {clk_reg registers}} {
  if {![dict exists $groups $group]} {
    fail "no sinks in group $group"
  }
}
dict set groups "clk_core all" [concat [dict get $groups "clk_core registers"] [dict get $groups "clk_core srams"]]
dict set counts "clk_core all" [expr {[dict get $counts "clk_core registers"] + [dict get $counts "clk_core srams"]}]

puts ""
puts "Parasitics: $parasitics. Slow corner, no derates, ns."
puts "Registers count at the rising edge, SRAM clock pins at both edges."
puts [format "%-24s %6s %8s %8s %8s %8s" group sinks min mean max skew]
foreach group {{clk_core registers} {clk_core srams} {clk_core all} {clk_reg registers}} {
  set values  [dict get $groups $group]
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean    [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  dict set skews      $group [expr {$maximum - $minimum}]
  dict set insertions $group $maximum
  puts [format "%-24s %6d %8.3f %8.3f %8.3f %8.3f" $group [dict get $counts $group] \
    $minimum $mean $maximum [dict get $skews $group]]
}

# ============================================================================
# Bounds
# ============================================================================

# The bounds hold every clk_core sink, SRAMs included: those of the 80 MHz
# mode and those of the 100 MHz grade, each with the clock term S + 0.1 L
# that its skew and insertion bounds add up to. A bound given in the
# environment replaces the specification's, to see the check fail.
set bounds [dict create \
  func    [dict create skew 0.65 insertion 6.5 term 1.30] \
  func100 [dict create skew 0.30 insertion 4.0 term 0.70]]
if {[info exists ::env(CLOCK_SKEW_LIMIT_NS)]} {
  dict set bounds func skew $::env(CLOCK_SKEW_LIMIT_NS)
}
if {[info exists ::env(CLOCK_INSERTION_LIMIT_NS)]} {
  dict set bounds func insertion $::env(CLOCK_INSERTION_LIMIT_NS)
}
dict for {mode limits} $bounds {
  dict for {name limit} $limits {
    if {![string is double -strict $limit] || $limit <= 0} {
      fail "$mode $name bound '$limit' is not a positive number"
    }
  }
}

# A miss of the grade's bounds that signoff/pending lists under
# clock_bounds_100 is printed as a listed miss, and a listed key whose
# bounds are met fails the check, so that the row is removed.
set listed_keys {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending_file]} {
  set channel [open $pending_file r]
  foreach row [split [read $channel] \n] {
    set key [lindex $row 0]
    if {$key ne "" && ![string match #* $key]} {
      lappend listed_keys $key
    }
  }
  close $channel
}

set skew      [dict get $skews "clk_core all"]
set insertion [dict get $insertions "clk_core all"]
puts ""
set misses {}
set listed {}
dict for {mode limits} $bounds {
  set skew_limit      [dict get $limits skew]
  set insertion_limit [dict get $limits insertion]
  set term_limit      [dict get $limits term]
  set term            [expr {$skew + 0.1 * $insertion}]
  puts [format "clk_core skew      %6.3f ns, bound %.3f ns (%s)" $skew $skew_limit $mode]
  puts [format "clk_core insertion %6.3f ns, bound %.3f ns (%s)" $insertion $insertion_limit $mode]
  puts [format "clk_core term      %6.3f ns, bound %.3f ns (%s)" $term $term_limit $mode]
  set mode_misses {}
  if {$skew > $skew_limit} {
    lappend mode_misses [format "skew %.3f ns over %.3f ns" $skew $skew_limit]
  }
  if {$insertion > $insertion_limit} {
    lappend mode_misses [format "insertion %.3f ns over %.3f ns" $insertion $insertion_limit]
  }
  if {$term > $term_limit} {
    lappend mode_misses [format "term %.3f ns over %.3f ns" $term $term_limit]
  }
  set key [expr {$mode eq "func100" ? "clock_bounds_100" : ""}]
  if {$key ne "" && $key in $listed_keys} {
    if {[llength $mode_misses] == 0} {
      lappend misses "signoff/pending lists $key, whose bounds are met: remove the row"
    } else {
      lappend listed "$mode [join $mode_misses {, }]"
    }
  } else {
    foreach miss $mode_misses {
      lappend misses "$mode $miss"
    }
  }
}
if {[llength $misses] > 0} {
  fail "clk_core [join $misses {; }]"
}
if {[llength $listed] > 0} {
  puts "CLOCK REPORT OPEN: every other bound met; listed in signoff/pending as clock_bounds_100: [join $listed {; }]"
} else {
  puts "CLOCK REPORT PASS"
}
exit 0
