# Detailed route after the ECO repair. Every signal wire is destroyed and the
# whole block is routed again from the global-route guides, which the repair's
# incremental global route brought up to date for the touched nets and left
# unchanged for the rest. The router then judges every net against its
# neighbours as regular wiring, as sign-off does.
read_db $::env(FLOW_BUILD)/eco_placed.odb
source flow/corners.tcl
source flow/trunk_procs.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
file delete $reports/eco_drc.rpt

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7
apply_trunk_layers

set destroyed 0
set unguided {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
}
puts "Signal wires destroyed: $destroyed"
if {$unguided ne {}} {
  error "Nets with two pins or more and no guide: [lrange $unguided 0 9]"
}

lift_trunk_guides
if {[report_trunk_guides] ne {}} {
  error "Trunk nets are still guided below M6"
}
detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -verbose 1

set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set drc [open $reports/eco_drc.rpt]
  while {[gets $drc line] >= 0} {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $drc
}
puts "Detailed route violations after the ECO: $violations"
report_wire_length -detailed_route -summary
write_db $::env(FLOW_BUILD)/eco.odb
