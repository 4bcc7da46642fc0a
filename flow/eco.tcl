read_db $::env(FLOW_BUILD)/route.odb
source flow/corners.tcl
source flow/rule_procs.tcl
source flow/trunk_procs.tcl
set reports $::env(FLOW_BUILD)/reports
file delete $reports/eco_congestion.rpt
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
# The parasitics are the routing stage's extraction, with the same via
# resistance as sign-off's. The cells present before the round are locked
# while new and resized ones are legalized, so that only their neighbourhood
# changes. The nets of every cell that was added, resized or moved lose their
# wires here; flow/eco_route.tcl then routes the whole block again from the
# guides.
set before [cell_state]
global_route -start_incremental

# test_mode is held low by case analysis, and repair_design leaves constant
# nets alone, but sign-off still judges their slew (the inverter of test_mode
# drives 8 loads over 170 um, 583 ps after the route). The case is lifted for
# the electrical repair.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -repair_tns 100 -skip_pin_swap
# The new buffers' nets have no parasitics while the repair runs (EST-0027),
# and in run R3 a repair that reached +8.0 ps at a margin of 8 ps gave +3.5 ps
# at sign-off's fast corner once they were routed. The margin of 12 ps covers
# that 4.5 ps and the small changes of a second detailed route.
repair_timing -hold -hold_margin 12
set after [cell_state]

set changed {}
foreach name [dict keys $after] {
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex [dict get $after $name] 0]} {
    lappend changed $name
  }
}
puts "Repair added or resized [llength $changed] cells"

set touched {}
set locked {}
set placed {}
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
  foreach name [dict keys $moved] {
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $moved $name]} {
      lappend placed $name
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
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
if {[file exists $reports/eco_congestion.rpt]} {
  error "ECO global route left overflow, see $reports/eco_congestion.rpt"
}

# The touched nets and the placed cells, as the round's record.
set list [open $::env(FLOW_BUILD)/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $list $name
}
close $list
set list [open $::env(FLOW_BUILD)/eco_cells.txt w]
foreach name [lsort $placed] {
  puts $list $name
}
close $list
write_db $::env(FLOW_BUILD)/eco_placed.odb
