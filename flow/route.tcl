read_db $::env(FLOW_BUILD)/cts.odb
source flow/corners.tcl
source flow/rule_procs.tcl
source flow/trunk_procs.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# GLOBAL ROUTE
# The reserved M6 and M7 tracks are obstructions in the database, so both
# routers keep off them without further setup.
set_routing_layers -signal M2-M7
set trunks [apply_trunk_layers]
puts "Trunk nets held to M6 and M7: [llength $trunks]"
set_global_routing_layer_adjustment M2-M7 0.25
file delete $reports/route_congestion.rpt
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# Without -allow_congestion the router stops on overflow. It writes the
# congestion report only when overflow is left, so the file also fails the stage.
if {[file exists $reports/route_congestion.rpt]} {
  error "Global route left overflow, see $reports/route_congestion.rpt"
}

# REPAIR AT GLOBAL ROUTE
# Wire estimates from the global routes replace the placement estimates.
# Setup is repaired at the slow corner and hold at the fast one, and the
# changed nets are routed again.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corner_slack "At global route, before repair"
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
pad_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt
if {[file exists $reports/route_congestion.rpt]} {
  error "Incremental global route left overflow, see $reports/route_congestion.rpt"
}
estimate_parasitics -global_routing
report_corner_slack "At global route, after repair"

write_db $::env(FLOW_BUILD)/route_global.odb

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so there is nothing to repair.

# DETAILED ROUTE
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -verbose 1

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set drc [open $reports/route_drc.rpt]
  while {[gets $drc line] >= 0} {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $drc
}
puts "Detailed route violations: $violations"
report_wire_length -detailed_route -summary

write_db $::env(FLOW_BUILD)/route.odb

# TIMING AT THE SLOW CORNER
# Extraction comes after the database is written, because it drops the
# router's patches. The extracted values reach the timer only through a SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/route.spef
read_spef -corner slow $::env(FLOW_BUILD)/route.spef
read_spef -corner fast $::env(FLOW_BUILD)/route.spef
report_corner_slack "Routed, extracted"
report_clock_skew -setup -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $reports/route_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $reports/route_hold_paths.txt
