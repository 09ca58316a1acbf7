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

proc arrival {sink} {
  set value [get_property [get_pins [pin_name $sink]] arrival_max_rise]
  if {![string is double -strict $value] || $value > 1e6} {
    fail "no clock arrival at [pin_name $sink]"
  }
  return $value
}

set groups [dict create]
foreach {label sinks} [list registers $register_pins srams $sram_pins] {
  foreach sink $sinks {
    set clocks [clock_of $sink]
    if {[llength $clocks] != 1} {
      fail "[pin_name $sink] is reached by clocks {$clocks}"
    }
    dict lappend groups "$clocks $label" [arrival $sink]
  }
}
if {[dict exists $groups "clk_reg srams"]} {
  fail "an SRAM is clocked by clk_reg"
}
dict set groups "clk_core all" [concat [dict get $groups "clk_core registers"] [dict get $groups "clk_core srams"]]

puts ""
puts "Parasitics: $parasitics. Slow corner, no derates, rising edge, ns."
puts [format "%-24s %6s %8s %8s %8s %8s" group sinks min mean max skew]
set figures {}
foreach group {{clk_core registers} {clk_core srams} {clk_core all} {clk_reg registers}} {
  if {![dict exists $groups $group]} {
    fail "no sinks in group $group"
  }
  set values [dict get $groups $group]
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set skew [expr {$maximum - $minimum}]
  lappend figures $group $skew $maximum
  puts [format "%-24s %6d %8.3f %8.3f %8.3f %8.3f" $group [llength $values] $minimum $mean $maximum $skew]
}

# ============================================================================
# Bounds
# ============================================================================

# The specification states no skew or insertion bound. A bound given in the
# environment is checked against every group.
set misses 0
foreach {group skew maximum} $figures {
  if {[info exists ::env(CLOCK_SKEW_LIMIT_NS)] && $skew > $::env(CLOCK_SKEW_LIMIT_NS)} {
    puts [format "miss: %s skew %.3f ns over %s ns" $group $skew $::env(CLOCK_SKEW_LIMIT_NS)]
    incr misses
  }
  if {[info exists ::env(CLOCK_INSERTION_LIMIT_NS)] && $maximum > $::env(CLOCK_INSERTION_LIMIT_NS)} {
    puts [format "miss: %s insertion %.3f ns over %s ns" $group $maximum $::env(CLOCK_INSERTION_LIMIT_NS)]
    incr misses
  }
}
if {$misses > 0} {
  fail "$misses bounds missed"
}
puts "CLOCK REPORT PASS"
exit 0
