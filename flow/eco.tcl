read_db $::env(FLOW_BUILD)/route.odb
source flow/corners.tcl
source flow/rule_procs.tcl
source flow/trunk_procs.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7
apply_trunk_layers
read_spef -corner slow $::env(FLOW_BUILD)/route.spef
read_spef -corner fast $::env(FLOW_BUILD)/route.spef

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

report_corner_slack "Routed database, extracted"

# REPAIR
# The cells present before the round are locked while new and resized ones
# are legalized, so that only their neighbourhood changes. The nets of every
# cell that was added, resized or moved lose their wires and are routed again.
set before [cell_state]
global_route -start_incremental
repair_timing -setup -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 5
set after [cell_state]

set changed {}
foreach name [dict keys $after] {
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex [dict get $after $name] 0]} {
    lappend changed $name
  }
}
puts "Repair added or resized [llength $changed] cells"

if {$changed ne {}} {
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  pad_cells
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set moved [cell_state]
  set touched {}
  foreach name [dict keys $moved] {
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $moved $name]} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  puts "Nets routed again: [dict size $touched]"

  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  if {[file exists $reports/eco_congestion.rpt]} {
    error "ECO global route left overflow, see $reports/eco_congestion.rpt"
  }
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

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
  puts "ECO detailed route violations: $violations"
}

write_db $::env(FLOW_BUILD)/eco.odb

# TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/eco.spef
read_spef -corner slow $::env(FLOW_BUILD)/eco.spef
read_spef -corner fast $::env(FLOW_BUILD)/eco.spef
report_corner_slack "After the ECO, extracted"
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $reports/eco_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/eco_hold_paths.txt
