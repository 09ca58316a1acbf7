# ============================================================================
# check_timing_views.tcl : hand-off netlist, SPEF and SDC against the layout
# ============================================================================

set_thread_count 4

proc stop {message} {
  puts "check_timing_views: $message"
  puts "CHECK_TIMING_VIEWS FAIL"
  exit 1
}

foreach name {CHECK_NETLIST CHECK_SDC CHECK_REFERENCE CHECK_SRAM_LIB} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    stop "$name is not set or names no file"
  }
}
foreach name {CHECK_LIBS CHECK_SPEFS} {
  if {![info exists ::env($name)] || [catch {dict size $::env($name)}] || [dict size $::env($name)] == 0} {
    stop "$name is not set or is no list of corners and files"
  }
}

# Largest slack difference to the session that read the routed database and
# the project's constraints, in ns
set tolerance 0.001

# ============================================================================
# Block from the hand-off files alone
# ============================================================================

# The corners are loaded together, as in the session that wrote the SDC,
# because the clocks' reference registers were chosen across all of them.
set corners [dict keys $::env(CHECK_LIBS)]
define_corners {*}$corners
dict for {corner lib} $::env(CHECK_LIBS) {
  read_liberty -corner $corner $lib
  read_liberty -corner $corner $::env(CHECK_SRAM_LIB)
}
read_verilog $::env(CHECK_NETLIST)
link_design sabha_bf
dict for {corner spef} $::env(CHECK_SPEFS) {
  read_spef -corner $corner $spef
}
read_sdc $::env(CHECK_SDC)

# ============================================================================
# Worst endpoints against the reference
# ============================================================================

set reference {}
set channel [open $::env(CHECK_REFERENCE) r]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} { continue }
  if {[llength $line] != 4} { stop "cannot read reference line '$line'" }
  lassign $line corner side endpoint slack
  dict set reference [list $corner $side $endpoint] $slack
}
close $channel
if {[dict size $reference] == 0} { stop "the reference holds no endpoints" }

set found {}
foreach corner $corners {
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 20 -endpoint_path_count 1] {
      dict set found [list $corner $side [get_full_name [get_property $path endpoint]]] [get_property $path slack]
    }
  }
}

set differences 0
set worst 0.0
dict for {key slack} $reference {
  if {![dict exists $found $key]} {
    puts "check_timing_views: [join $key { }] is among the worst endpoints of the layout, not of the views"
    incr differences
    continue
  }
  set diff [expr {abs([dict get $found $key] - $slack)}]
  set worst [expr {max($worst, $diff)}]
  if {$diff > $tolerance} {
    puts [format "check_timing_views: %s slack %.4f ns from the views, %.4f ns from the layout" \
      [join $key { }] [dict get $found $key] $slack]
    incr differences
  }
}
foreach key [dict keys $found] {
  if {![dict exists $reference $key]} {
    puts "check_timing_views: [join $key { }] is among the worst endpoints of the views, not of the layout"
    incr differences
  }
}

foreach corner $corners {
  foreach side {max min} {
    set slacks [lmap {key slack} $found { expr {[lrange $key 0 1] eq [list $corner $side] ? $slack : [continue]} }]
    puts [format "check_timing_views: %s %s worst slack %.4f ns" $corner \
      [expr {$side eq "max" ? "setup" : "hold"}] [tcl::mathfunc::min {*}$slacks]]
  }
}
puts [format "check_timing_views: %d endpoints compared, largest difference %.4f ns" [dict size $reference] $worst]
if {$differences > 0} {
  puts "CHECK_TIMING_VIEWS FAIL: $differences differences"
  exit 1
}
puts "CHECK_TIMING_VIEWS PASS"
