# Detailed route after the ECO repair on the routed compact (flow/eco.tcl).
# Only the nets of cells that the repair added, resized or moved lack wires,
# and every other net stays in the database as regular wiring, so the router
# judges the new wires against them as sign-off does and the block is not
# routed again (1.1's method, flow/eco1_route.tcl).
set eco_build $::env(FLOW_BUILD)
read_db $eco_build/eco_placed.odb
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
lift_trunk_guides
if {[report_trunk_guides] ne {}} {
  error "Trunk nets are still guided below M6"
}

proc read_violations {file} {
  set violations {}
  if {![file exists $file]} {
    return $violations
  }
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[regexp {^violation type: (.+)$} [string trim $line] -> type]} {
      set violation [list $type {}]
    } elseif {[regexp {^srcs: (.*)$} [string trim $line] -> sources]} {
      lset violation 1 $sources
    } elseif {[regexp {^bbox = (.+)$} [string trim $line] -> place]} {
      lappend violation $place
      lappend violations $violation
    }
  }
  close $report
  return $violations
}

proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# CLOCK RULES
# The clock nets carry the tree's double-spacing rule. The router's view of
# the 1.0 wiring held about 145 markers of that rule against the rails at
# clock buffer pins, which sign-off's checks pass, and it repairs them in
# every pass over the whole die (run R7). The rule is taken off while the
# router runs and put back before the database is written. The clock wires
# stay as they are, and new wires keep the technology's spacing to them.
set unruled {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend unruled $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
puts "Non-default rule taken off [expr {[llength $unruled] / 2}] clock nets for the route"

set released {}
foreach name [split [string trim [read [open $eco_build/eco_nets.txt]]] \n] {
  if {$name ne "" && ![[$block findNet $name] isSpecial]} {
    lappend released $name
  }
}
# The routing stage's last violations are the ECO's to clear too: the nets
# that they name lose their wires and are routed with the repair's nets.
set carried 0
foreach violation [read_violations $reports/route_drc.rpt] {
  foreach source [lindex $violation 1] {
    if {[regsub {^net:} $source {} name]} {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend released $name
        incr carried
      }
    }
  }
}
puts "Nets released for the routing stage's violations: $carried"
puts "Nets without wires before routing: [llength [unrouted_nets]]"

# CELLS THAT THE REPAIR PLACED
set new_cells {}
set new_boxes {}
foreach name [split [string trim [read [open $eco_build/eco_cells.txt]]] \n] {
  if {$name ne ""} {
    dict set new_cells $name 1
    lappend new_boxes [[$block findInst $name] getBBox]
  }
}
set reach [expr {2 * [$block getDbUnitsPerMicron]}]

# A violation is the ECO's when it names a released net or a placed cell, or
# lies within 2 um of a placed cell. The others were in the routing stage's
# result already, and the stage records them in the router's report.
proc eco_violation {violation} {
  global released new_boxes reach new_cells
  foreach source [lindex $violation 1] {
    regsub {^(net|inst):} $source {} name
    if {[lsearch -exact $released $name] >= 0 || [dict exists $new_cells $name]} {
      return 1
    }
  }
  if {![regexp {\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} [lindex $violation 2] \
         -> x_low y_low x_high y_high]} {
    error "Unread violation box: [lindex $violation 2]"
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach box $new_boxes {
    if {$x_high * $units > [$box xMin] - $reach && $x_low * $units < [$box xMax] + $reach &&
        $y_high * $units > [$box yMin] - $reach && $y_low * $units < [$box yMax] + $reach} {
      return 1
    }
  }
  return 0
}

# ROUTE AND STOP RULE
# A round is a detailed route with the router's whole schedule of passes. Its
# first pass routes the nets without wires and keeps the others where they
# are clean, and the later passes work only where markers remain. A round
# that stops at the router's second pass left about 400 markers of 677 new
# cells, where 1.1's 12 cells left none. After a round with violations of the
# ECO, the nets named in them lose their wires and the next round routes
# them. The stage stops after the third round.
# With nothing released, the routed database is kept as it is.
set rounds [expr {[llength [unrouted_nets]] > 0 ? 3 : 0}]
puts "Released nets: [llength $released], rounds allowed: $rounds"
for {set round 1} {$round <= $rounds} {incr round} {
  set file $reports/eco_drc_$round.rpt
  file delete $file
  set started [clock seconds]
  # An untouched net next to a new cell can lose its pin access (DRT-1231).
  # That net is released and the round starts again.
  while {[catch {tee -variable route_log [list detailed_route -output_drc $file -verbose 1]} message]} {
    if {![regexp {Pin (\S+)/(\S+) does not have access point} $route_log -> inst_name pin_name]} {
      error $message
    }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    if {[$net getWire] eq "NULL"} {
      error "$message, on a net without wires"
    }
    puts "Round $round: [$net getName] lost pin access at $inst_name/$pin_name and is released"
    odb::dbWire_destroy [$net getWire]
    lappend released [$net getName]
  }
  set violations [read_violations $file]
  set own {}
  foreach violation $violations {
    if {[eco_violation $violation]} {
      lappend own $violation
    }
  }
  puts "Round $round: [llength $violations] violations, [llength $own] of them the ECO's, [expr {[clock seconds] - $started}] s"
  if {[llength $own] == 0} {
    break
  }
  if {$round == $rounds} {
    error "Detailed route left [llength $own] violations of the ECO after $rounds rounds, see $file"
  }

  set offenders {}
  foreach violation $own {
    foreach source [lindex $violation 1] {
      regsub {^net:} $source {} name
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set offenders $name $net
      }
    }
  }
  foreach {name net} $offenders {
    odb::dbWire_destroy [$net getWire]
    lappend released $name
  }
  puts "Round $round: [dict size $offenders] nets in violations of the ECO released"
}

set released [lsort -unique $released]
set list [open $eco_build/eco_released_nets.txt w]
puts $list [join $released \n]
close $list
if {[unrouted_nets] ne {}} {
  error "Nets left without wires: [lrange [unrouted_nets] 0 9]"
}
report_wire_length -detailed_route -summary
foreach {net rule} $unruled {
  $net setNonDefaultRule $rule
}
write_db $eco_build/eco.odb
