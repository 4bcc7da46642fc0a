read_db $::env(FLOW_BUILD)/eco.odb
source flow/corners.tcl
set reports $::env(FLOW_BUILD)/reports

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# TIMING AFTER THE ECO
set_via_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/eco.spef
read_spef -corner slow $::env(FLOW_BUILD)/eco.spef
read_spef -corner fast $::env(FLOW_BUILD)/eco.spef
report_corner_slack "After the ECO, extracted"
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $reports/eco_paths.txt
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 1 > $reports/eco_hold_paths_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/eco_hold_paths_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_drv.txt
