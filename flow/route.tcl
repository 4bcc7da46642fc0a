read_db $::env(FLOW_BUILD)/route_global.odb
source flow/corners.tcl
source flow/trunk_procs.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7
apply_trunk_layers

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so there is nothing to repair.

# DETAILED ROUTE
lift_trunk_guides
if {[report_trunk_guides] ne {}} {
  error "Trunk nets are still guided below M6"
}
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
set_via_resistance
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
report_checks -path_delay min -scenes slow -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $reports/route_hold_paths_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_drv.txt
