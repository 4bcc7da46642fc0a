read_db $::env(FLOW_BUILD)/place.odb
source flow/corners.tcl
source flow/rule_procs.tcl
source flow/trunk_procs.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc is_buffer_master {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# Clock sinks below a net, through buffers and inverters, as iterms.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [is_buffer_master [$inst getMaster]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean_arrival {pins} {
  set arrivals [lmap pin $pins {pin_arrival $pin}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc driver_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
      return [iterm_pin $iterm]
    }
  }
  error "no clock input on [$inst getName]"
}

proc trunk_buffer {cell pins location name} {
  insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
    -buffer_name $name -net_name ${name}_net
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [lindex $pins 0]]]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no buffer inserted for $name"
}

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own and clocks them well
# ahead of the registers. Their clock pins are taken off the net here and hung
# on the trunk once the register tree is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "Disconnected [llength $sram_pins] SRAM clock pins"

# CLOCK GATES
# Each gate goes to the centroid of its registers, so that its local tree
# starts in the middle of the group.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set registers [lmap iterm [tree_sinks [driver_net $inst]] {$iterm getInst}]
    lassign [centroid $registers] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    lappend gates $inst
  }
}
puts "Moved [llength $gates] clock gates to their registers"

# TRUNKS
# core_clk: a root buffer under the pin, an M7 run to a hub at the centroid of
# the gates, and a leaf buffer beside each gate and for the ungated registers.
# ahb_hclk has no gates: a root buffer under the pin drives one leaf at its
# registers. The local trees are built from the leaf nets.
set trunk_root BUFx16f_ASAP7_75t_L
set trunk_leaf BUFx4_ASAP7_75t_L
set core [$block getCoreArea]
set root_y [expr {[microns [$core yMax]] - 3.0}]
set leaf_nets {}
set groups {}
set ungated_cell 80.0
foreach clock_port {core_clk ahb_hclk} {
  set port [$block findBTerm $clock_port]
  set port_x [microns [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]]
  set sinks [lmap iterm [[$port getNet] getITerms] {iterm_pin $iterm}]
  set root [trunk_buffer $trunk_root $sinks [list $port_x $root_y] ${clock_port}_trunk_root]

  set leaves {}
  set ungated {}
  foreach iterm [[driver_net $root] getITerms] {
    if {[$iterm isInputSignal]} {
      if {[$iterm getInst] in $gates} {
        lappend leaves [list [$iterm getInst] [list $iterm]]
      } else {
        lappend ungated $iterm
      }
    }
  }
  set clusters {}
  foreach iterm $ungated {
    lassign [inst_centre [$iterm getInst]] x y
    dict lappend clusters [expr {int($x / $ungated_cell)}],[expr {int($y / $ungated_cell)}] $iterm
  }
  foreach cluster [dict values $clusters] {
    lappend leaves [list {} $cluster]
  }

  set hub_points {}
  foreach leaf $leaves {
    lassign $leaf gate iterms
    lappend hub_points [centroid [lmap iterm $iterms {$iterm getInst}]]
  }
  if {[llength $leaves] > 2} {
    set hub_x [expr {[tcl::mathop::+ {*}[lmap point $hub_points {lindex $point 0}]] / [llength $hub_points]}]
    set hub_y [expr {[tcl::mathop::+ {*}[lmap point $hub_points {lindex $point 1}]] / [llength $hub_points]}]
    trunk_buffer $trunk_root $sinks [list $hub_x $hub_y] ${clock_port}_trunk_hub
  }

  set index 0
  foreach leaf $leaves point $hub_points {
    lassign $leaf gate iterms
    lassign $point x y
    set pins [lmap iterm $iterms {iterm_pin $iterm}]
    if {$gate ne {}} {
      trunk_buffer $trunk_leaf $pins [list [expr {$x - 2.0}] $y] ${clock_port}_trunk_leaf$index
      lappend groups [list $clock_port $gate [driver_net $gate] [$gate getName]]
    } else {
      set leaf_inst [trunk_buffer $trunk_leaf $pins [list $x $y] ${clock_port}_trunk_ungated]
      lappend groups [list $clock_port $leaf_inst [driver_net $leaf_inst] [$leaf_inst getName]]
    }
    incr index
  }
  puts "$clock_port trunk: [llength $leaves] leaves"
}
foreach group $groups {
  lappend leaf_nets [[lindex $group 2] getName]
}

pad_cells
detailed_placement
check_placement

# LOCAL TREES
# The platform's clock wire estimate (51 ohm/um) is far above the M5 that the
# local trees use, and overstates insertion delay. Leaf clusters are kept
# small, because a wire-dominated leaf scales less between corners than the
# buffers that balance it, which shows as hold skew at the fast corner.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -clk_nets [join $leaf_nets " "] \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -dont_use_dummy_load \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAMS ON THE TRUNK
# Each macro stays on the ungated clock. Its target is the mean arrival of the
# registers that drive it, less an advance: the fast-corner hold shortfall at
# the macro inputs (50 ps of hold against about 30 ps of clock-to-output),
# which the address paths pay in setup. The macro hangs from the nearest trunk
# net early enough, through a branch buffer beside the tap so that the long
# branch does not load the trunk. After the groups are balanced it takes
# delay buffers beside its pin until it reaches the target.
set sram_advance 20.0
set root_nets {}
foreach inst [$block getInsts] {
  if {[string match *_trunk_root* [$inst getName]] || [string match *_trunk_hub* [$inst getName]]} {
    lappend root_nets [driver_net $inst]
  }
}
proc tap_entry {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [inst_centre [$iterm getInst]] x y
      return [list $net [pin_arrival [iterm_pin $iterm]] $x $y]
    }
  }
}
set trunk_taps {}
foreach net [trunk_below [[$block findBTerm core_clk] getNet]] {
  if {$net ni $root_nets && [$net getBTerms] eq {}} {
    lappend trunk_taps [tap_entry $net]
  }
}

proc sram_target {launch} {
  global sram_advance
  return [expr {[mean_arrival $launch] - $sram_advance}]
}

set hung {}
foreach entry $sram_pins {
  lassign $entry iterm
  set inst [$iterm getInst]
  set name [$inst getName]
  set launch {}
  foreach cell [get_fanin -to [get_pins $name/* -filter "direction == input"] -startpoints_only -only_cells] {
    lappend launch {*}[get_pins -quiet [get_full_name $cell]/CLK]
  }
  set target [sram_target $launch]

  set pin_box [$iterm getBBox]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set box [$inst getBBox]
  if {abs($pin_x - [microns [$box xMin]]) < abs($pin_x - [microns [$box xMax]])} {
    set buffer_x [expr {[microns [$box xMin]] - 2.0}]
  } else {
    set buffer_x [expr {[microns [$box xMax]] + 2.0}]
  }

  set best ""
  foreach tap [lsort -real -index 1 $trunk_taps] {
    lassign $tap net arrival x y
    set length [expr {abs($x - $buffer_x) + abs($y - $pin_y)}]
    if {$arrival + 0.35 * $length + 25.0 > $target} {
      continue
    }
    if {$best eq "" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  if {$best eq ""} {
    set best [lindex [lsort -real -index 1 $trunk_taps] 0 0]
    set best_length -1
  }
  $iterm connect $best
  lappend hung [list $name $launch $buffer_x $pin_y [$best getName] $best_length]
}
estimate_parasitics -placement
foreach entry $hung {
  lassign $entry name launch x y tap
  lassign [inst_centre [net_driver [$block findNet $tap]]] tap_x tap_y
  set branch_cell [expr {abs($tap_x - $x) + abs($tap_y - $y) > 60.0 ? $trunk_root : $trunk_leaf}]
  insert_buffer -buffer_cell $branch_cell -load_pins [get_pins $name/clk] -location [list [expr {$tap_x + 2.0}] $tap_y] \
    -buffer_name sram_clock -net_name sram_clock_net
}
estimate_parasitics -placement

# GROUP BALANCE
# Gated and ungated groups differ in depth. Each core_clk group whose mean
# register arrival is early takes delay buffers ahead of its gate (or leaf)
# until it is within a few picoseconds of the latest group, so that the lane
# port registers sit near the mean over all registers.
set delay_cell BUFx2_ASAP7_75t_L
set balance_step 20.0
set group_pins {}
foreach group $groups {
  lassign $group clock_port gate net name
  dict set group_pins $name [lmap iterm [tree_sinks $net] {iterm_pin $iterm}]
}

proc group_report {groups group_pins} {
  foreach group $groups {
    lassign $group clock_port gate net name
    set pins [dict get $group_pins $name]
    set arrivals [lmap pin $pins {pin_arrival $pin}]
    puts [format "  %-10s %-44s %5d registers  mean %6.1f  min %6.1f  max %6.1f" $clock_port [$gate getName] \
      [llength $pins] [mean_arrival $pins] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}
puts "Groups after the local trees (slow corner, ps):"
group_report $groups $group_pins

set means {}
foreach group $groups {
  lassign $group clock_port gate net name
  dict set means $clock_port $name [mean_arrival [dict get $group_pins $name]]
}
set delays 0
foreach clock_port [dict keys $means] {
  set target [tcl::mathfunc::max {*}[dict values [dict get $means $clock_port]]]
  for {set round 1} {$round <= 10} {incr round} {
    set early 0
    foreach group $groups {
      lassign $group group_clock gate net name
      if {$group_clock ne $clock_port} {
        continue
      }
      set gap [expr {$target - [mean_arrival [dict get $group_pins $name]]}]
      if {$gap < $balance_step / 2} {
        continue
      }
      set input [clock_input $gate]
      lassign [inst_centre $gate] x y
      set stages [expr {max(1, int($gap / $balance_step))}]
      for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell $delay_cell -load_pins $input -location [list [expr {$x - 3.0}] $y] \
          -buffer_name clock_balance -net_name clock_balance_net
        incr delays
      }
      incr early
    }
    puts "Balance of $clock_port, round $round: target [format %.1f $target] ps, $early groups delayed"
    if {$early == 0} {
      break
    }
    estimate_parasitics -placement
  }
}
puts "Groups after balancing ($delays delay buffers):"
group_report $groups $group_pins

# SRAM CLOCK DELAYS
# Macros still early take delay buffers beside their clock pins. Targets are
# taken again each round, since the branches load the trunk.
proc delay_srams {entries} {
  global delay_cell balance_step
  set pending $entries
  for {set round 1} {$round <= 8 && $pending ne {}} {incr round} {
    set short {}
    foreach entry $pending {
      lassign $entry name launch x y
      set gap [expr {[sram_target $launch] - [pin_arrival [get_pins $name/clk]]}]
      if {$gap < $balance_step / 2} {
        continue
      }
      set stages [expr {max(1, int($gap / $balance_step))}]
      for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name/clk] -location [list $x $y] \
          -buffer_name sram_clock_delay -net_name sram_clock_delay_net
      }
      lappend short $entry
    }
    puts "SRAM clock round $round: [llength $short] macros delayed"
    set pending $short
    estimate_parasitics -placement
  }
}
delay_srams $hung

# Clock cells between a macro and its tap, nearest the macro first.
proc sram_clock_chain {name} {
  set chain {}
  set inst [net_driver [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $name/clk]]]]]
  while {[string match sram_clock* [$inst getName]]} {
    lappend chain $inst
    if {![regexp {^sram_clock_(delay|repeater)} [$inst getName]]} {
      break
    }
    set inst [net_driver [[$inst findITerm A] getNet]]
  }
  return $chain
}

proc delay_stages {chain} {
  set stages {}
  foreach inst $chain {
    if {[string match sram_clock_delay* [$inst getName]]} {
      lappend stages $inst
    }
  }
  return $stages
}

# LATE SRAM BRANCHES
# A long branch can arrive later than the tap estimate allowed: the pin load
# at the end of 180 um of wire made the branches of banks 2 and 3 in R2 and
# R3 take about 1 ps/um. A late macro first takes a repeater beside its pin.
# If it is still late, its branch buffer moves to the tap that the measured
# delay per micron allows, the root and hub nets included, and the macro is
# delayed again from there.
proc late_srams {entries} {
  global balance_step
  set late {}
  foreach entry $entries {
    lassign $entry name launch
    set chain [sram_clock_chain $name]
    if {[pin_arrival [get_pins $name/clk]] - [sram_target $launch] >= $balance_step / 2 && [delay_stages $chain] eq {}} {
      lappend late $entry
    }
  }
  return $late
}
foreach entry [late_srams $hung] {
  lassign $entry name launch x y
  set late [expr {[pin_arrival [get_pins $name/clk]] - [sram_target $launch]}]
  insert_buffer -buffer_cell $trunk_leaf -load_pins [get_pins $name/clk] -location [list $x $y] \
    -buffer_name sram_clock_repeater -net_name sram_clock_repeater_net
  puts [format "  %s: %.1f ps late, repeater beside the pin" $name $late]
}
estimate_parasitics -placement

set all_taps $trunk_taps
foreach net $root_nets {
  if {[string match core_clk_* [[net_driver $net] getName]]} {
    lappend all_taps [tap_entry $net]
  }
}
set moved {}
foreach entry [late_srams $hung] {
  lassign $entry name launch x y tap length
  set arrival [pin_arrival [get_pins $name/clk]]
  set target [sram_target $launch]
  set branch [lindex [sram_clock_chain $name] end]
  set tap_arrival [pin_arrival [clock_input $branch]]
  set per_micron [expr {($arrival - $tap_arrival) / max($length, 20.0)}]
  set best ""
  foreach candidate [lsort -real -index 1 $all_taps] {
    lassign $candidate net tap_arrival tap_x tap_y
    set candidate_length [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set predicted [expr {$tap_arrival + $per_micron * max($candidate_length, 20.0)}]
    if {$predicted > $target - 5.0} {
      continue
    }
    if {$best eq "" || $candidate_length < $best_length} {
      set best $candidate
      set best_length $candidate_length
    }
  }
  if {$best eq ""} {
    puts "  $name: [format %.1f [expr {$arrival - $target}]] ps late, no earlier tap"
    continue
  }
  lassign $best net tap_arrival tap_x tap_y
  set input [$branch findITerm A]
  $input disconnect
  $input connect $net
  $branch setLocation [expr {round(($tap_x + 2.0) * $dbu)}] [expr {round($tap_y * $dbu)}]
  puts [format "  %s: %.1f ps late, branch moved from %s to %s (%.0f um, %.2f ps/um)" $name \
    [expr {$arrival - $target}] $tap [$net getName] $best_length $per_micron]
  lappend moved [list $name $launch $x $y [$net getName] $best_length]
}
puts "Late SRAM branches moved: [llength $moved]"
estimate_parasitics -placement
delay_srams $hung
if {$moved ne {}} {
  set hung [lmap entry $hung {
    set name [lindex $entry 0]
    foreach entry_moved $moved {
      if {[lindex $entry_moved 0] eq $name} {
        set entry $entry_moved
      }
    }
    set entry
  }]
}

# SRAM CLOCK ADVANCE
# The advance of each macro is its fast-corner hold shortfall as measured
# now, before hold repair, at its data inputs. It is taken by removing delay
# stages, and only within the setup room of the same inputs at the slow
# corner less a reserve for routing. Address and write paths of cycles 2 and
# 5 are the ones that pay.
set setup_reserve 30.0
proc sram_input_slack {name} {
  set hold 1e9
  set setup 1e9
  foreach pin [get_pins $name/* -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    set hold [expr {min($hold, [get_property $pin slack_min])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  return [list $hold $setup]
}
set removed 0
foreach entry $hung {
  lassign $entry name launch
  lassign [sram_input_slack $name] hold setup
  set chain [delay_stages [sram_clock_chain $name]]
  set room [expr {min(5.0 - $hold, $setup - $setup_reserve)}]
  set stages [expr {min([llength $chain], int($room / $balance_step))}]
  if {$hold >= 0.0 || $stages < 1} {
    continue
  }
  set names [lmap inst [lrange $chain 0 [expr {$stages - 1}]] {$inst getName}]
  remove_buffers {*}$names
  incr removed $stages
}
estimate_parasitics -placement
puts "SRAM delay stages removed for hold: $removed"

puts "SRAM clocks (slow-corner arrival and target; hold at the fast corner and setup at the slow one, at the data inputs, before hold repair; ps):"
foreach entry $hung {
  lassign $entry name launch x y tap length
  lassign [sram_input_slack $name] hold setup
  puts [format "  %-64s %6.1f  target %6.1f  launch mean %6.1f (%d registers)  advance %5.1f  hold %6.1f  setup %6.1f  tap %s at %.0f um" \
    $name [pin_arrival [get_pins $name/clk]] [sram_target $launch] [mean_arrival $launch] [llength $launch] \
    [expr {[mean_arrival $launch] - [pin_arrival [get_pins $name/clk]]}] $hold $setup $tap $length]
}

# TRUNK LAYERS
set trunks [apply_trunk_layers]
puts "Trunk nets held to M6 and M7: [llength $trunks]"

# TIMING REPAIR
# Port budgets follow the built tree, so the SDC is read again first. Setup
# is repaired at the slow corner and hold at the fast one.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal M2-M7
estimate_parasitics -placement
write_db $::env(FLOW_BUILD)/cts_tree.odb
report_corner_slack "Before repair"
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/cts_tree_hold_paths.txt

# Placement-stage repair left nets whose routed slew broke the limit (170 um
# behind an INVx1 from test_mode, 100 um out of the range-minimum column).
# They are repaired again here with margins for the routed detour.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40

# DETAILED PLACEMENT
pad_cells
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(FLOW_BUILD)/cts.odb

# TIMING
estimate_parasitics -placement
report_corner_slack "After repair"
puts "Groups at the end (slow corner, ps):"
group_report $groups $group_pins
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1 > $reports/cts_latency.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $reports/cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt
report_design_area
