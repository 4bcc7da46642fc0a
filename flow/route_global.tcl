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
# R2 lost 8 ps of hold from here to the detailed route, and 4 ps more to
# sign-off's extraction, which had via resistance where the flow's had none.
# A margin of 20 ps here took over 15 minutes for 6,800 endpoints, so the
# margin stays at 10 ps and the ECO stage repairs the rest on the extracted
# routed database.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
pad_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt
if {[file exists $reports/route_congestion.rpt]} {
  error "Incremental global route left overflow, see $reports/route_congestion.rpt"
}

# The incremental route gives rerouted trunk nets the signal layers (R2 left
# 44 um of a core_clk trunk net on M5), so the whole design is routed again.
apply_trunk_layers
global_route -congestion_report_file $reports/route_congestion.rpt
if {[file exists $reports/route_congestion.rpt]} {
  error "Global route after repair left overflow, see $reports/route_congestion.rpt"
}
report_trunk_guides
estimate_parasitics -global_routing
report_corner_slack "At global route, after repair"

write_db $::env(FLOW_BUILD)/route_global.odb
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $reports/route_global_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $reports/route_global_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_global_drv.txt
