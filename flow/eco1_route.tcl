# Detailed route of the 1.1 patch. Only the nets whose pins changed lack
# wires, and every other net stays in the database as regular wiring, so the
# router judges the new wires against them as sign-off does.
set eco_build $::env(ECO1_FLOW)
read_db $eco_build/eco1_patch.odb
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

set released [split [string trim [read [open $eco_build/eco1_nets.txt]]] \n]
puts "Nets without wires before routing: [llength [unrouted_nets]]"

# ROUTE AND STOP RULE
# A round is one detailed route, which passes once over the whole die and
# then repairs only where violations remain. Net wires that a round leaves in
# violation are released and routed again in the next round. After the third
# round the stage stops, because an earlier attempt (run R2) no longer
# converged by then.
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  set file $reports/eco1_drc_$round.rpt
  file delete $file
  set started [clock seconds]
  # An untouched net next to a new cell can lose its pin access (DRT-1231).
  # That net is released and the round starts again.
  while {[catch {tee -variable route_log [list detailed_route -output_drc $file -droute_end_iter 20 -verbose 1]} message]} {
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
  puts "Round $round: [llength $violations] violations, [expr {[clock seconds] - $started}] s"
  if {[llength $violations] == 0} {
    break
  }
  if {$round == $rounds} {
    error "Detailed route left [llength $violations] violations after $rounds rounds, see $file"
  }

  set offenders {}
  foreach violation $violations {
    foreach source [lindex $violation 1] {
      regsub {^net:} $source {} name
      if {[$block findNet $name] ne "NULL"} {
        dict set offenders $name 1
      }
    }
  }
  foreach name [dict keys $offenders] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend released $name
    }
  }
  puts "Round $round: [dict size $offenders] nets in violation released"
}

set released [lsort -unique $released]
set list [open $eco_build/eco1_released_nets.txt w]
puts $list [join $released \n]
close $list
if {[unrouted_nets] ne {}} {
  error "Nets left without wires: [lrange [unrouted_nets] 0 9]"
}
report_wire_length -detailed_route -summary
write_db $eco_build/eco1_route.odb
