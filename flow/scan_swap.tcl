# ============================================================================
# scan_swap.tcl : flip-flops to their mux-D scan twins
# ============================================================================

# A twin keeps every pin of the flop and adds SCD and SCE, so the flop is
# rebuilt under its own name with the same connections. The scan pins are
# wired when the chains are stitched.
set block    [ord::get_db_block]
set db       [ord::get_db]
set swapped  0
set no_twin  {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![string match *__df* $name] && ![string match *__edf* $name]} { continue }

  set twin [$db findMaster [string map {__df __sdf __edf __sedf} $name]]
  if {$twin eq "NULL"} {
    lappend no_twin "[$inst getName] ($name)"
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

if {$no_twin ne {}} {
  error "flops without a scan twin: [join $no_twin {, }]"
}
puts "scan_swap: $swapped flops replaced by scan flops"
