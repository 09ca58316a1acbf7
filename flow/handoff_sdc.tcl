# ============================================================================
# handoff_sdc.tcl : one mode's constraints written out resolved
# ============================================================================

set_thread_count 4

set mode    $::env(HANDOFF_MODE)
set out     $::env(HANDOFF_OUT)
set corners [dict keys $::env(HANDOFF_LIBS)]

# ----------------------------------------------------------------------------
# Design at every corner
# ----------------------------------------------------------------------------
# All three corners are loaded, so that each clock's reference register is
# the one nearest the mean arrival at every corner.
define_corners {*}$corners
dict for {corner lib} $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
  read_liberty -corner $corner $::env(SRAM_LIB)
}
read_db $::env(HANDOFF_DB)
foreach corner $corners {
  read_spef -corner $corner $out/sabha_bf_$corner.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -digits 4 $out/work/${mode}_written.sdc

# The timer names the first library that it read in every set_driving_cell.
# The name is dropped, so that the cell resolves at whichever corner the
# reader has loaded.
set slow_lib [lindex [dict values $::env(HANDOFF_LIBS)] 0]
set slow_name [file rootname [file tail $slow_lib]]
set source [open $out/work/${mode}_written.sdc r]
set text [read $source]
close $source
set dropped [regsub -all -- "-library $slow_name " $text {} text]
if {$dropped == 0 || [string first "-library " $text] >= 0} {
  error "expected set_driving_cell lines naming $slow_name alone"
}
set target [open $out/sabha_bf_$mode.sdc w]
puts -nonewline $target $text
close $target
puts "handoff: $mode constraints written, $dropped driving cells freed of the library name"

# ----------------------------------------------------------------------------
# Reference slacks
# ----------------------------------------------------------------------------
# The worst endpoints of every corner are kept, so that a session built from
# the hand-off files alone can be held to them.
set reference [open $out/work/${mode}_slack.txt w]
foreach corner $corners {
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 20 -endpoint_path_count 1] {
      puts $reference [format "%s %s %s %.4f" $corner $side \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
}
close $reference
