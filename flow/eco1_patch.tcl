# Release 1.1 patched into the 1.0 final database. The edit points are named
# from that database, which make rebuilds exactly, and every name is checked
# against its expected cell before anything changes.
set eco_build $::env(ECO1_FLOW)
read_db $::env(ECO1_START)
source flow/corners.tcl
source flow/trunk_procs.tcl
set block [ord::get_db_block]
set reports $eco_build/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7
apply_trunk_layers

proc existing_inst {name master_pattern} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "No instance $name in the start database"
  }
  if {![string match $master_pattern [[$inst getMaster] getName]]} {
    error "$name is a [[$inst getMaster] getName], expected $master_pattern"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driving cell"
}

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "No net $name in the start database"
  }
  return $net
}

proc fanin_registers {inst depth} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach source [[$iterm getNet] getITerms] {
      if {![$source isOutputSignal]} {
        continue
      }
      set driver [$source getInst]
      if {[string match *DFF* [[$driver getMaster] getName]] || [string match SDF* [[$driver getMaster] getName]]} {
        lappend found [$driver getName]
      } elseif {$depth > 1} {
        lappend found {*}[fanin_registers $driver [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# New cells are named eco1_* and their new nets eco1_*_net, so that the
# records and the frozen check can pick them out.
set new_cells {}
set anchor_cells [dict create]
proc new_cell {name master pins} {
  global new_cells
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco1_$name]
  if {$cell eq "NULL"} {
    error "Cannot create eco1_$name of $master"
  }
  foreach {pin net} $pins {
    if {$net eq "new"} {
      set net [odb::dbNet_create $block eco1_${name}_net]
    }
    [$cell findITerm $pin] connect $net
  }
  lappend new_cells $cell
  return $cell
}

# The driver moves to a new net, and the new cell drives the old one, so the
# old net keeps its name and loads.
proc split_at_driver {driver pin name} {
  set net [pin_net $driver $pin]
  set iterm [$driver findITerm $pin]
  $iterm disconnect
  set raw [odb::dbNet_create [ord::get_db_block] eco1_${name}_raw]
  $iterm connect $raw
  return [list $net $raw]
}

proc split_at_load {load pin name} {
  set net [pin_net $load $pin]
  set iterm [$load findITerm $pin]
  $iterm disconnect
  set fed [odb::dbNet_create [ord::get_db_block] eco1_${name}_in]
  $iterm connect $fed
  return [list $net $fed]
}

set pins_before {}
foreach net [$block getNets] {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pins_before [$net getName] [lsort $terms]
}

global_route -start_incremental

# REGISTER LOCK
# locked = run & addr_q[4:2] in {3, 4, 5}. It gates the shared register write
# enable (state EXECUTE, register window, write), so the three registers keep
# their values, and it turns the answer into ERROR.
set run_flop [existing_inst {u_config.run$_SDFFE_PN0P_} SDFH*]
set addr2_flop [existing_inst {u_config.addr_q\[2\]$_DFFE_PP_} SDFH*]
set addr3_flop [existing_inst {u_config.addr_q\[3\]$_DFFE_PP_} SDFH*]
set addr4_flop [existing_inst {u_config.addr_q\[4\]$_DFFE_PP_} SDFH*]
set run_n [pin_net $run_flop QN]
set addr2_n [pin_net $addr2_flop QN]
set addr3_n [pin_net $addr3_flop QN]
set addr4_n [pin_net $addr4_flop QN]

set write_driver [existing_inst _090889_ AND3x*]
set write_inputs [string map {\\ ""} [fanin_registers $write_driver 3]]
foreach name {u_config.state_q[0] u_config.state_q[1] u_config.addr_q[16] u_config.addr_q[17]} {
  if {[string first $name $write_inputs] < 0} {
    error "[$write_driver getName] is not fed by $name: $write_inputs"
  }
}
lassign [split_at_driver $write_driver Y register_write] register_write register_write_raw

set error_driver [existing_inst _111154_ AND2x*]
if {[[pin_net $error_driver Y] getName] ne "rsp_error"} {
  error "[$error_driver getName] does not drive rsp_error"
}
lassign [split_at_driver $error_driver Y rsp_error] rsp_error rsp_error_raw

new_cell lock_run INVx1_ASAP7_75t_R [list A $run_n Y new]
new_cell lock_addr_4 INVx1_ASAP7_75t_R [list A $addr4_n Y new]
# The addr_q[3] flop lies some 95 um from the addr_q[2] flop and 75 um from
# the addr_q[4] flop, where the rest of the lock stands. A buffer next to it
# drives those wires, so that its QN keeps local loads only: driven from QN,
# they gave its pins 0.53 ns of slew at SS (run R8's first ECO layout),
# against a limit of 0.32 ns.
new_cell addr_3_far BUFx4_ASAP7_75t_R [list A $addr3_n Y new]
dict set anchor_cells eco1_addr_3_far $addr3_flop
new_cell lock_addr_3_2 NOR2x1_ASAP7_75t_R [list A [net_named eco1_addr_3_far_net] B $addr2_n Y new]
new_cell lock_select AO22x1_ASAP7_75t_R [list \
  A1 $addr4_n A2 [net_named eco1_lock_addr_3_2_net] \
  B1 [net_named eco1_lock_addr_4_net] B2 [net_named eco1_addr_3_far_net] Y new]
new_cell lock AND2x2_ASAP7_75t_R [list A [net_named eco1_lock_run_net] B [net_named eco1_lock_select_net] Y new]
new_cell lock_n NAND2x1_ASAP7_75t_R [list A [net_named eco1_lock_run_net] B [net_named eco1_lock_select_net] Y new]
new_cell register_write AND2x2_ASAP7_75t_R [list A $register_write_raw B [net_named eco1_lock_n_net] Y $register_write]
new_cell rsp_error AO21x1_ASAP7_75t_R [list A1 $register_write_raw A2 [net_named eco1_lock_net] B $rsp_error_raw Y $rsp_error]

# ID 7:0 = 0x02
# hrdata[0] and hrdata[1] load ID_VALUE while id_read is high. id_read is the
# B input of the AO21 that forms hrdata[0]'s next state in 1.0.
set id_driver [existing_inst _092204_ INVx*]
set id_read [pin_net $id_driver Y]
set id_loads 0
foreach iterm [$id_read getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "B"} {
    incr id_loads
  }
}
if {$id_loads < 10} {
  error "[$id_read getName] drives $id_loads B pins, expected the ID bits that are 1"
}
set bit0_flop [existing_inst {u_ahb_slave.hrdata\[0\]$_SDFF_PP1_} SDFH*]
set bit1_flop [existing_inst {u_ahb_slave.hrdata\[1\]$_SDFF_PP0_} SDFH*]
lassign [split_at_load $bit0_flop D id_bit0] bit0_next bit0_fed
lassign [split_at_load $bit1_flop D id_bit1] bit1_next bit1_fed
new_cell id_read_n INVx1_ASAP7_75t_R [list A $id_read Y new]
new_cell id_bit0 AND2x2_ASAP7_75t_R [list A $bit0_next B [net_named eco1_id_read_n_net] Y $bit0_fed]
new_cell id_bit1 OR2x2_ASAP7_75t_R [list A $bit1_next B $id_read Y $bit1_fed]

# ANSWER GATE
# The answer registers get a clock gate of their own, opened by
# bridge_clock_enable with the link reset released, which is rsp_valid out of
# reset. The new gate takes over bridge_clk and its local tree. The answer
# toggle, which must see the link reset, moves to the old gate through two
# buffers like the tree's, so that its clock arrives as before.
set bridge_gate [existing_inst u_bridge_gate.u_icg ICG*]
set bridge_clk [pin_net $bridge_gate GCLK]
set bridge_enable [pin_net $bridge_gate ENA]
if {[$bridge_clk getName] ne "bridge_clk" || [$bridge_enable getName] ne "bridge_clock_enable"} {
  error "[$bridge_gate getName] drives [$bridge_clk getName] from [$bridge_enable getName]"
}

set toggle_flop [existing_inst {u_bridge.rsp_toggle_q$_SDFF_PN0_} SDFH*]
set toggle_leaf_driver [net_driver [pin_net $toggle_flop CLK]]
set toggle_root_driver [net_driver [pin_net $toggle_leaf_driver A]]
if {![string match BUFx12* [[$toggle_leaf_driver getMaster] getName]] ||
    ![string match BUFx12* [[$toggle_root_driver getMaster] getName]] || [pin_net $toggle_root_driver A] ne $bridge_clk} {
  error "[$toggle_flop getName] is not two buffers below bridge_clk"
}

# The toggle's next state is NOR(!toggle, link reset), and the link reset is
# made from the two reset synchronizers of the core side.
set toggle_next [net_driver [pin_net $toggle_flop D]]
if {![string match NOR2* [[$toggle_next getMaster] getName]]} {
  error "[$toggle_flop getName]/D is driven by a [[$toggle_next getMaster] getName], expected NOR2"
}
set link_reset {}
foreach pin {A B} {
  set net [pin_net $toggle_next $pin]
  set driver [net_driver $net]
  if {![string match INV* [[$driver getMaster] getName]] || [pin_net $driver A] ne [pin_net $toggle_flop QN]} {
    set link_reset $net
  }
}
set link_driver [net_driver $link_reset]
set link_inputs [string map {\\ ""} [fanin_registers $link_driver 8]]
if {$link_inputs ne [list {u_core_reset.hold_q[1]$_DFF_P_} {u_fabric_seen_reset.hold_q[1]$_DFF_P_}]} {
  error "[$link_reset getName] is not the link reset: $link_inputs"
}

[$bridge_gate findITerm GCLK] disconnect
# The link reset's median load lies some 90 um north of the bridge, so the
# inverter stands by the toggle's next-state gate, which the same net reaches.
new_cell link_ready INVx1_ASAP7_75t_R [list A $link_reset Y new]
dict set anchor_cells eco1_link_ready $toggle_next
new_cell answer_enable AND2x2_ASAP7_75t_R [list A $bridge_enable B [net_named eco1_link_ready_net] Y new]

# The new gate takes its test enable from the scan-enable leaf of the answer
# data registers. Released for one more pin, the old gate's leaf was routed
# twice with the same short to a VDD via at a far flop (run R12).
set answer_flop [existing_inst {u_bridge.fabric_rdata\[0\]$_DFF_P_} SDFH*]
set answer_scan_enable [pin_net $answer_flop SE]
set leaf $answer_scan_enable
for {set level 0} {$level < 12 && [llength [$leaf getBTerms]] == 0} {incr level} {
  set driver [net_driver $leaf]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    break
  }
  set leaf [pin_net $driver A]
}
if {[lsearch [lmap bterm [$leaf getBTerms] {$bterm getName}] scan_en] < 0 || $answer_scan_enable eq [pin_net $bridge_gate SE]} {
  error "[$answer_scan_enable getName] is not a scan_en leaf apart from [[pin_net $bridge_gate SE] getName]"
}
new_cell answer_gate [[$bridge_gate getMaster] getName] [list CLK [pin_net $bridge_gate CLK] \
  ENA [net_named eco1_answer_enable_net] SE $answer_scan_enable GCLK $bridge_clk]
dict set anchor_cells eco1_answer_gate $bridge_gate

[$toggle_flop findITerm CLK] disconnect
set toggle_gclk [odb::dbNet_create $block eco1_toggle_gclk]
[$bridge_gate findITerm GCLK] connect $toggle_gclk
new_cell toggle_root [[$toggle_root_driver getMaster] getName] [list A $toggle_gclk Y new]
new_cell toggle_leaf [[$toggle_leaf_driver getMaster] getName] [list A [net_named eco1_toggle_root_net] Y new]
[$toggle_flop findITerm CLK] connect [net_named eco1_toggle_leaf_net]
dict set anchor_cells eco1_toggle_root $bridge_gate
dict set anchor_cells eco1_toggle_leaf $toggle_flop
foreach net [list $toggle_gclk [net_named eco1_toggle_root_net] [net_named eco1_toggle_leaf_net]] {
  $net setSigType CLOCK
}

puts "ECO cells added: [llength $new_cells]"

# CHANGED NETS
# The nets whose pins changed, found before placement: the fill cells under
# the new cells carry only the supplies.
set changed {}
set changed_names [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $terms]} {
    lappend changed $net
    dict set changed_names $name 1
  }
}

# PLACEMENT ON FILL
# Every row is filled, so each new cell takes the nearest run of fill that is
# wide enough, next to the cells it connects to. Only that fill is removed.
# Existing cells are not moved. The run also leaves one site of fill on each
# side of the cell, so that the padding rule holds for the new cell and for
# its neighbours (a flop beside a new cell failed it in run R8).
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [$block getRows]
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# A new cell stands at the median of the cells on its nets, or next to the
# one cell that anchor_cells names for it.
proc anchor_point {cell} {
  global anchor_cells
  if {[dict exists $anchor_cells [$cell getName]]} {
    set box [[dict get $anchor_cells [$cell getName]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs {}
  set ys {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $cell && [$inst getPlacementStatus] ne "NONE"} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
}

proc fill_under {row_y x_low x_high} {
  global row_cells
  set fill {}
  foreach entry [dict get $row_cells $row_y] {
    lassign $entry low high inst
    if {$high <= $x_low || $low >= $x_high} {
      continue
    }
    if {![string match FILLER_* [$inst getName]]} {
      return {}
    }
    lappend fill $inst
  }
  return [list ok $fill]
}

set removed_fill {}
set search [expr {30 * [$block getDbUnitsPerMicron]}]

# Wiring that stays: no net that keeps its wires may run on M1 to M3 over a
# new cell, or within one site of its sides. In run R7 the router left
# violations at the two new cells that stood under such wiring, and moved the
# nets above the others. The spans come from flow/eco1_wires.py, and only
# those near a new cell's nets are kept here.
# A cell whose nets reach only other new cells has no anchor yet: it lands
# within the search reach of one that has, so twice the reach is read.
set anchors {}
foreach cell $new_cells {
  set anchor [anchor_point $cell]
  if {[lindex $anchor 0] ne {}} {
    lappend anchors $anchor
  }
}
set reach [expr {2 * $search + 10000}]
set wire_spans [dict create]
set span_file [open $eco_build/eco1_wires.txt]
set span_count 0
while {[gets $span_file line] >= 0} {
  lassign $line row_y x_low x_high name
  if {[dict exists $changed_names $name]} {
    continue
  }
  foreach anchor $anchors {
    if {abs($row_y - [lindex $anchor 1]) <= $reach && $x_high >= [lindex $anchor 0] - $reach &&
        $x_low <= [lindex $anchor 0] + $reach} {
      dict lappend wire_spans $row_y [list $x_low $x_high $name]
      incr span_count
      break
    }
  }
}
close $span_file
if {$span_count == 0} {
  error "No wiring read from $eco_build/eco1_wires.txt near the new cells"
}
puts "Wiring spans near the new cells: $span_count"

proc wiring_over {row_y x_low x_high} {
  global wire_spans site_width
  if {![dict exists $wire_spans $row_y]} {
    return {}
  }
  foreach span [dict get $wire_spans $row_y] {
    lassign $span low high name
    if {$high > $x_low - $site_width && $low < $x_high + $site_width} {
      return $name
    }
  }
  return {}
}
foreach cell $new_cells {
  lassign [anchor_point $cell] anchor_x anchor_y
  set width [[$cell getMaster] getWidth]
  set best {}
  foreach row $rows {
    set origin [$row getOrigin]
    set row_y [lindex $origin 1]
    if {abs($row_y - $anchor_y) > $search} {
      continue
    }
    set row_box [$row getBBox]
    set first [expr {max([$row_box xMin], $anchor_x - $search)}]
    set first [expr {[$row_box xMin] + (($first - [$row_box xMin]) / $site_width) * $site_width}]
    set last [expr {min([$row_box xMax] - $width, $anchor_x + $search)}]
    for {set x $first} {$x <= $last} {incr x $site_width} {
      set cost [expr {abs($x + $width / 2 - $anchor_x) + abs($row_y - $anchor_y)}]
      if {$best ne {} && $cost >= [lindex $best 0]} {
        continue
      }
      set found [fill_under $row_y $x [expr {$x + $width}]]
      if {$found ne {} && [fill_under $row_y [expr {$x - $site_width}] [expr {$x + $width + $site_width}]] ne {} &&
          [wiring_over $row_y $x [expr {$x + $width}]] eq {}} {
        set best [list $cost $x $row_y [$row getOrient] [lindex $found 1]]
      }
    }
  }
  if {$best eq {}} {
    error "No fill wide enough and free of wiring near [$cell getName]"
  }
  lassign $best cost x row_y orient fill
  set entries [dict get $row_cells $row_y]
  foreach inst $fill {
    lappend removed_fill [$inst getName]
    set at [lsearch -index 2 $entries $inst]
    set entries [lreplace $entries $at $at]
    odb::dbInst_destroy $inst
  }
  $cell setOrient $orient
  $cell setLocation $x $row_y
  $cell setPlacementStatus PLACED
  lappend entries [list $x [expr {$x + $width}] $cell]
  dict set row_cells $row_y $entries
  puts [format "%-24s %-22s at (%.3f, %.3f) um, %.2f um from its nets" [$cell getName] \
    [[$cell getMaster] getName] [expr {$x / 1000.0}] [expr {$row_y / 1000.0}] [expr {$cost / 1000.0}]]
}
check_placement -verbose
puts "Fill removed under the new cells: [llength $removed_fill]"

# WIRES OF THE CHANGED NETS
# A net whose pins changed loses its wires, and the incremental global route
# gives it new guides. Every other net keeps its wires.
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets with changed pins: [llength $changed]"

global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt
if {[file exists $reports/eco1_congestion.rpt]} {
  error "ECO global route left overflow, see $reports/eco1_congestion.rpt"
}

# RECORDS
set list [open $eco_build/eco1_nets.txt w]
foreach net $changed {
  puts $list [$net getName]
}
close $list
set list [open $eco_build/eco1_cells.txt w]
foreach cell $new_cells {
  puts $list "[$cell getName] [[$cell getMaster] getName] [$cell getLocation]"
}
close $list
set list [open $eco_build/eco1_removed_fill.txt w]
puts $list [join [lsort $removed_fill] \n]
close $list
write_db $eco_build/eco1_patch.odb
