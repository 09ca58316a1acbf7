# ============================================================================
# clock_arrival.tcl : clk_core arrival stage by stage along the strip
# ============================================================================

set_thread_count 2

proc fail {message} {
  puts "CLOCK ARRIVAL FAIL $message"
  exit 1
}

foreach name {CLOCK_DB CLOCK_SPEF CELL_LIB_SLOW SRAM_LIB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name is not set or names no file"
  }
}

read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_db $::env(CLOCK_DB)

# The figures are the tree's own, without derates.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_timing_derate
read_spef $::env(CLOCK_SPEF)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ============================================================================
# Sinks at both ends
# ============================================================================

# The sinks are the clock pins of registers and SRAMs that clk_core reaches.
set west_pin ""
set east_pin ""
set sinks 0
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
  set clock_names {}
  foreach clock [get_property $pin clocks] {
    lappend clock_names [get_full_name $clock]
  }
  if {[lsearch -exact $clock_names clk_core] < 0} {
    continue
  }
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {$inst eq "NULL"} {
    fail "no instance for [get_full_name $pin]"
  }
  set x [lindex [$inst getLocation] 0]
  incr sinks
  if {$west_pin eq "" || $x < $west_x} {
    set west_pin $pin
    set west_x $x
  }
  if {$east_pin eq "" || $x > $east_x} {
    set east_pin $pin
    set east_x $x
  }
}
if {$sinks < 1000} {
  fail "only $sinks clk_core sinks found"
}
puts "clk_core sinks: $sinks"

# ============================================================================
# Stages
# ============================================================================

# Walks from a sink back to the port through each driving cell's clock
# input, and prints the arrival and slew at each cell's output.
proc stages {sink} {
  global block micron
  set rows {}
  set pin $sink
  while {1} {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      fail "no net at [get_full_name $pin]"
    }
    set driver ""
    foreach candidate [get_pins -of_objects $net] {
      if {[get_property $candidate direction] eq "output"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      set port [get_ports -of_objects $net]
      if {$port eq ""} {
        fail "no driver of [get_full_name $net]"
      }
      lappend rows [list [get_full_name $port] port "" "" 0.000 0.000]
      break
    }
    set name [get_full_name [get_property $driver instance]]
    set inst [$block findInst $name]
    set location [$inst getLocation]
    set x [format %.1f [expr {[lindex $location 0] / double($micron)}]]
    set y [format %.1f [expr {[lindex $location 1] / double($micron)}]]
    set arrival [format %.3f [get_property $driver arrival_max_rise]]
    set slew [format %.3f [get_property $driver slew_max_rise]]
    lappend rows [list $name [[$inst getMaster] getName] $x $y $arrival $slew]
    # A buffer or inverter has one input, a clock gate its CLK pin.
    set inputs {}
    set input ""
    foreach candidate [get_pins -of_objects [get_property $driver instance]] {
      if {[get_property $candidate direction] eq "input"} {
        lappend inputs $candidate
        if {[get_property $candidate name] eq "CLK"} {
          set input $candidate
        }
      }
    }
    if {$input eq "" && [llength $inputs] == 1} {
      set input [lindex $inputs 0]
    }
    if {$input eq ""} {
      fail "no clock input on $name"
    }
    set pin $input
  }
  return [lreverse $rows]
}

foreach {end sink} [list west $west_pin east $east_pin] {
  set arrival [format %.3f [get_property $sink arrival_max_rise]]
  puts ""
  puts "$end end: [get_full_name $sink], arrival $arrival ns at ss"
  puts [format "%-60s %-28s %9s %9s %8s %8s" stage cell x_um y_um arr_ns slew_ns]
  foreach row [stages $sink] {
    puts [format "%-60s %-28s %9s %9s %8s %8s" {*}$row]
  }
}
puts "CLOCK ARRIVAL DONE"
