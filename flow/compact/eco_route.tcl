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

# TRUNK JOGS
# The requirements allow no trunk wire below M6 beyond 10 um of a pin, and the
# rule report checks it. The detailed route can leave a core_clk trunk net
# with a jog on M5 where its M6 wire changes track, outside the net's guides,
# and a net routed again from the same surroundings gets the same jog. Such a
# jog is drawn again on M7 after the route (TRUNK JOG MEND, below). A trunk
# net has a jog when it has routed wire or a via below M6 more than 10 um from
# each of its pins.
set trunk_reach [expr {10.0 * [$block getDbUnitsPerMicron]}]
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_path_shape [odb::dbWirePathShape]

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Distance from a point to the nearest pin box, in database units.
proc pin_distance {x y boxes} {
  set nearest 1e12
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    set nearest [expr {min($nearest, hypot(max($x_min - $x, 0, $x - $x_max), max($y_min - $y, 0, $y - $y_max)))}]
  }
  return $nearest
}

# Wire segments and vias of a trunk net below M6 that end more than 10 um
# from every pin of the net.
proc trunk_strays {net} {
  global path_iterator wire_path wire_path_shape trunk_reach
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set boxes [pin_boxes $net]
  set strays 0
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $wire_path]} {
    while {[$path_iterator getNextShape $wire_path_shape]} {
      set shape [$wire_path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via ne "NULL" ? [$via getBottomLayer] : [[$shape getVia] getBottomLayer]}]
        set point [$wire_path_shape cget -point]
        set ends [list [list [$point x] [$point y]]]
      } else {
        set layer [$shape getTechLayer]
        set ends [list [list [$shape xMin] [$shape yMin]] [list [$shape xMax] [$shape yMax]]]
      }
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 5} {
        continue
      }
      foreach end $ends {
        if {[pin_distance {*}$end $boxes] > $trunk_reach} {
          incr strays
          break
        }
      }
    }
  }
  return $strays
}

proc trunk_jogs {} {
  set jogged {}
  foreach net [trunk_nets] {
    set strays [trunk_strays $net]
    if {$strays > 0} {
      lappend jogged [list $net $strays]
    }
  }
  return $jogged
}

set jogged [trunk_jogs]
puts "Trunk nets with wire below M6 beyond 10 um of a pin after the routing stage: [llength $jogged]"
foreach entry $jogged {
  puts "  [[lindex $entry 0] getName]: [lindex $entry 1] wires and vias"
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
# Nets that lost their pin access in an earlier session of this stage
# (ECO_ROUTE_ACCESS, one name a line, from make) lose their wires too.
set access_nets {}
if {[info exists ::env(ECO_ROUTE_ACCESS)]} {
  foreach name [split [string trim $::env(ECO_ROUTE_ACCESS)] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "No net $name, named for lost pin access"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend released $name
    lappend access_nets $name
  }
}
puts "Nets released for lost pin access in an earlier session: [llength $access_nets] $access_nets"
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
  # A second route in the same session then ends each round with the same
  # markers, so the net is named in eco_access_nets.txt and the stage ends
  # with status 3, which make takes to start it again in a new session.
  if {[catch {tee -variable route_log [list detailed_route -output_drc $file -verbose 1]} message]} {
    if {![regexp {Pin (\S+)/(\S+) does not have access point} $route_log -> inst_name pin_name]} {
      error $message
    }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    if {[$net getWire] eq "NULL"} {
      error "$message, on a net without wires"
    }
    set list [open $eco_build/eco_access_nets.txt w]
    puts $list [join [concat $access_nets [list [$net getName]]] \n]
    close $list
    puts "Round $round: [$net getName] lost pin access at $inst_name/$pin_name, the stage starts again with it released"
    exit 3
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
# TRUNK JOG MEND
# The detailed route can leave a trunk net with a jog on M5 where its M6 wire
# changes track: a V5 via down, a short M5 wire across, a V5 via up. Routing
# the net again brings the same jog back, so the jog is drawn again here, on
# M7: the M5 wire and its vias are taken out, and the two M6 ends are joined
# by an M7 wire on an unreserved M7 track, with a VIA67 at each end and the
# M6 wires extended to that track where needed. Each jog takes the nearest
# track first. The router's checker then judges a box around each jog, once
# on the database before the mend and once with every jog drawn on M7; a jog
# whose box gained a marker goes back to the router's wire plus the next
# track, and the boxes are judged again, up to eight times. A jog that no
# track takes stays as it is, and the rule report fails on it.
# The checker reads the design when it is first called in a session and
# does not see later wire edits, so each judgement runs in an OpenROAD
# session of its own on a database written for it.
set mend_decoder [odb::dbWireDecoder]
set mend_encoder [odb::dbWireEncoder]
set mend_reach [expr {3 * [$block getDbUnitsPerMicron]}]
set mend_margin [expr {1 * [$block getDbUnitsPerMicron]}]

# A wire as a list of elements, each written as a path of its own when the
# wire is written again:
#   seg LAYER X1 Y1 X2 Y2 EXT1 EXT2 RULE TYPE   (EXT and RULE empty if none)
#   via VIA X Y LAYER TYPE KIND                  (LAYER: the layer it is entered from)
#   rect LAYER X Y DX1 DY1 DX2 DY2 TYPE
#   iterm ITERM LAYER X Y TYPE, bterm BTERM LAYER X Y TYPE
proc wire_elements {wire} {
  global mend_decoder
  set decoder $mend_decoder
  $decoder begin $wire
  set elements {}
  set points {}
  set layer ""
  set x ""
  set y ""
  set ext ""
  set rule ""
  set type ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      set type [$decoder getWireType]
      set rule ""
      set x ""
      set y ""
      set ext ""
    } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
      set junction [$decoder getJunctionValue]
      if {![dict exists $points $junction]} {
        error "Junction $junction before its point"
      }
      lassign [dict get $points $junction] x y
      set layer [$decoder getLayer]
      set type [$decoder getWireType]
      set rule ""
      set ext ""
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      if {$op == $::odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] next_x next_y
        set next_ext ""
      } else {
        lassign [$decoder getPoint_ext] next_x next_y next_ext
      }
      # A point at the current one (the first of a path from a junction)
      # only starts the next wire.
      if {$x ne "" && ($next_x != $x || $next_y != $y)} {
        lappend elements [list seg $layer $x $y $next_x $next_y $ext $next_ext $rule $type]
      }
      set x $next_x
      set y $next_y
      set ext $next_ext
      dict set points [$decoder getJunctionId] [list $x $y]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      if {$op == $::odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        set kind tech
      } else {
        set via [$decoder getVia]
        set kind block
      }
      lappend elements [list via $via $x $y $layer $type $kind]
      set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
      set ext ""
      set rule ""
      dict set points [$decoder getJunctionId] [list $x $y]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      # The patch's offsets from the point are the four data words from its
      # opcode on (getRect takes output arguments, which Tcl cannot pass).
      set id [$decoder getJunctionId]
      lappend elements [list rect $layer $x $y [$wire getData $id] [$wire getData [expr {$id + 1}]] \
        [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]] $type]
    } elseif {$op == $::odb::dbWireDecoder_ITERM} {
      lappend elements [list iterm [$decoder getITerm] $layer $x $y $type]
    } elseif {$op == $::odb::dbWireDecoder_BTERM} {
      lappend elements [list bterm [$decoder getBTerm] $layer $x $y $type]
    } elseif {$op == $::odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
    } else {
      error "Wire opcode $op is not handled"
    }
  }
  return $elements
}

proc write_elements {wire elements} {
  global mend_encoder
  set encoder $mend_encoder
  $encoder begin $wire
  foreach element $elements {
    switch -- [lindex $element 0] {
      seg {
        lassign $element - layer x1 y1 x2 y2 ext1 ext2 rule type
        if {$rule ne ""} {
          $encoder newPath $layer $type $rule
        } else {
          $encoder newPath $layer $type
        }
        if {$ext1 ne ""} {
          $encoder addPoint $x1 $y1 $ext1
        } else {
          $encoder addPoint $x1 $y1
        }
        if {$ext2 ne ""} {
          $encoder addPoint $x2 $y2 $ext2
        } else {
          $encoder addPoint $x2 $y2
        }
      }
      via {
        lassign $element - via x y layer type kind
        $encoder newPath $layer $type
        $encoder addPoint $x $y
        if {$kind eq "tech"} {
          $encoder addTechVia $via
        } else {
          $encoder addVia $via
        }
      }
      rect {
        lassign $element - layer x y dx1 dy1 dx2 dy2 type
        $encoder newPath $layer $type
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
      iterm - bterm {
        lassign $element kind term layer x y type
        $encoder newPath $layer $type
        $encoder addPoint $x $y
        if {$kind eq "iterm"} {
          $encoder addITerm $term
        } else {
          $encoder addBTerm $term
        }
      }
    }
  }
  $encoder end
}

# The shapes of a wire, sorted: layer and box of each wire and via part.
proc wire_shape_list {wire} {
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] [$point x] [$point y]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort -unique $shapes]
}

# The router's markers in each box of a database, judged in an OpenROAD
# session of its own. Returns one sorted list of markers for each box.
proc session_markers {odb boxes tag} {
  global reports
  set script $reports/trunk_mend_check.tcl
  set file [open $script w]
  puts $file {read_db $::env(MEND_ODB)
set index 0
foreach box $::env(MEND_BOXES) {
  drt::check_drc -box $box -output_file $::env(MEND_PREFIX)_$index.rpt
  incr index
}}
  close $file
  set prefix $reports/trunk_mend_${tag}
  foreach old [glob -nocomplain ${prefix}_*.rpt] {
    file delete $old
  }
  set ::env(MEND_ODB) $odb
  set ::env(MEND_BOXES) $boxes
  set ::env(MEND_PREFIX) $prefix
  if {[catch {exec openroad -exit -no_init -threads $::env(FLOW_THREADS) $script > $reports/trunk_mend_${tag}.log 2>@1} message]} {
    error "The router's check of $odb stopped: $message (see $reports/trunk_mend_${tag}.log)"
  }
  set markers {}
  for {set index 0} {$index < [llength $boxes]} {incr index} {
    lappend markers [read_markers ${prefix}_$index.rpt]
    file delete ${prefix}_$index.rpt
  }
  return $markers
}

proc read_markers {file} {
  if {![file exists $file]} {
    error "The router's checker wrote no report $file"
  }
  set markers {}
  set report [open $file]
  while {[gets $report line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    } elseif {[regexp {^violation type: (.+)$} $line -> type]} {
      set marker $type
    } elseif {[regexp {^srcs: (.*)$} $line -> sources]} {
      append marker " | $sources"
    } elseif {[regexp {^bbox = (.+)$} $line -> place]} {
      lappend markers "$marker | $place"
    } else {
      close $report
      error "Unread line in $file: $line"
    }
  }
  close $report
  return [lsort $markers]
}

# The jogs of a trunk net: its stray elements (wires, vias and patches with
# a part below M6 that lie more than 10 um from every pin of the net), joined
# where they share a point. Returns a list with one entry per group, either
# {jog STRAYS ENDS}, where the group is M5 wire between two V5 vias whose top
# points ENDS are on M6, or {other STRAYS} for any other group.
proc jogs_of {net elements} {
  global trunk_reach
  set boxes [pin_boxes $net]
  set strays {}
  foreach element $elements {
    switch -- [lindex $element 0] {
      seg {
        lassign $element - layer x1 y1 x2 y2
        set far [expr {[pin_distance $x1 $y1 $boxes] > $trunk_reach || [pin_distance $x2 $y2 $boxes] > $trunk_reach}]
        set level [$layer getRoutingLevel]
      }
      via {
        lassign $element - via x y
        set far [expr {[pin_distance $x $y $boxes] > $trunk_reach}]
        set level [[$via getBottomLayer] getRoutingLevel]
      }
      rect {
        lassign $element - layer x y
        set far [expr {[pin_distance $x $y $boxes] > $trunk_reach}]
        set level [$layer getRoutingLevel]
      }
      default {
        continue
      }
    }
    if {$far && $level <= 5} {
      lappend strays $element
    }
  }
  # Groups of strays that share a point: a via's or patch's point, or a point
  # on a wire.
  set groups {}
  foreach element $strays {
    set joined {}
    set rest {}
    foreach group $groups {
      set touches 0
      foreach other $group {
        if {[elements_touch $element $other]} {
          set touches 1
          break
        }
      }
      if {$touches} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [linsert $rest end [linsert $joined end $element]]
  }
  set result {}
  foreach group $groups {
    set ends {}
    set simple 1
    foreach element $group {
      switch -- [lindex $element 0] {
        via {
          set via [lindex $element 1]
          if {[[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6"} {
            lappend ends [lrange $element 2 3]
          } else {
            set simple 0
          }
        }
        seg - rect {
          if {[[lindex $element 1] getName] ne "M5"} {
            set simple 0
          }
        }
      }
    }
    if {$simple && [llength $ends] == 2} {
      lappend result [list jog $group $ends]
    } else {
      lappend result [list other $group]
    }
  }
  return $result
}

# The points of an element: a wire's two ends, a via's or patch's point.
proc element_points {element} {
  if {[lindex $element 0] eq "seg"} {
    return [list [lrange $element 2 3] [lrange $element 4 5]]
  }
  return [list [lrange $element 2 3]]
}

# Whether a point lies on an element: on a wire's centre line, or at a via's
# or patch's point.
proc on_element {point element} {
  lassign $point x y
  if {[lindex $element 0] eq "seg"} {
    lassign $element - - x1 y1 x2 y2
    return [expr {min($x1, $x2) <= $x && $x <= max($x1, $x2) && min($y1, $y2) <= $y && $y <= max($y1, $y2)}]
  }
  lassign $element - - element_x element_y
  return [expr {$x == $element_x && $y == $element_y}]
}

proc elements_touch {a b} {
  foreach point [element_points $a] {
    if {[on_element $point $b]} {
      return 1
    }
  }
  foreach point [element_points $b] {
    if {[on_element $point $a]} {
      return 1
    }
  }
  return 0
}

# The M7 tracks within reach of x, nearest first, without the reserved ones
# (every fourth track from the first, as the rule report counts them).
proc m7_candidates {x} {
  global mend_reach block
  set layer [[ord::get_db_tech] findLayer M7]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] origin count step
  set first [expr {max(0, int(ceil(double($x - $mend_reach - $origin) / $step)))}]
  set last [expr {min($count - 1, int(floor(double($x + $mend_reach - $origin) / $step)))}]
  set candidates {}
  for {set index $first} {$index <= $last} {incr index} {
    if {$index % 4 != 0} {
      set track [expr {$origin + $index * $step}]
      lappend candidates [list [expr {abs($track - $x)}] $track]
    }
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] {lindex $entry 1}]
}

# The elements that join the two M6 ends on M7 at track x.
proc m7_bridge {ends x rule type} {
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set via [$tech findVia VIA67]
  set added {}
  lassign $ends end_a end_b
  foreach end $ends {
    lassign $end end_x end_y
    if {$end_x != $x} {
      lappend added [list seg $m6 [expr {min($end_x, $x)}] $end_y [expr {max($end_x, $x)}] $end_y {} {} $rule $type]
    }
    lappend added [list via $via $x $end_y $m6 $type tech]
  }
  set y_a [lindex $end_a 1]
  set y_b [lindex $end_b 1]
  lappend added [list seg $m7 $x [expr {min($y_a, $y_b)}] $x [expr {max($y_a, $y_b)}] {} {} {} $type]
  return $added
}

# A net's wire: the router's elements without the strays of its jogs that
# have a track, with an M7 bridge on that track for each.
proc mended_elements {net} {
  global mend_jobs mend_original
  set name [$net getName]
  set elements [dict get $mend_original $name]
  set bridges {}
  foreach job $mend_jobs {
    lassign $job job_name strays ends rule type tracks choice
    if {$job_name ne $name || $choice < 0} {
      continue
    }
    set elements [lmap element $elements {expr {$element in $strays ? [continue] : $element}}]
    lappend bridges {*}[m7_bridge $ends [lindex $tracks $choice] $rule $type]
  }
  return [concat $elements $bridges]
}

proc mend_box {ends} {
  global mend_reach mend_margin
  lassign $ends end_a end_b
  return [list [expr {min([lindex $end_a 0], [lindex $end_b 0]) - $mend_reach - $mend_margin}] \
               [expr {min([lindex $end_a 1], [lindex $end_b 1]) - $mend_margin}] \
               [expr {max([lindex $end_a 0], [lindex $end_b 0]) + $mend_reach + $mend_margin}] \
               [expr {max([lindex $end_a 1], [lindex $end_b 1]) + $mend_margin}]]
}

# The wire's type and rule where a jog meets M6, for the M6 extensions.
proc jog_rule {elements ends} {
  set type ROUTED
  set rule ""
  foreach element $elements {
    if {[lindex $element 0] eq "seg" && [[lindex $element 1] getName] eq "M6"} {
      lassign $element - - x1 y1 x2 y2 - - seg_rule seg_type
      foreach end $ends {
        lassign $end end_x end_y
        if {$y1 == $end_y && $y2 == $end_y && min($x1, $x2) <= $end_x && $end_x <= max($x1, $x2)} {
          set rule $seg_rule
          set type $seg_type
        }
      }
    }
  }
  return [list $rule $type]
}

# Mends the jogs of the given trunk nets. Returns the number mended.
proc mend_jogs {nets} {
  global mend_jobs mend_original eco_build
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set mend_jobs {}
  set mend_original {}
  foreach net $nets {
    set wire [$net getWire]
    set elements [wire_elements $wire]
    set shapes [wire_shape_list $wire]
    # The wire written again element by element must give the same shapes
    # and decode to the same elements.
    write_elements $wire $elements
    if {[wire_shape_list $wire] ne $shapes || [wire_elements $wire] ne $elements} {
      error "[$net getName]: the wire written again differs from the router's"
    }
    dict set mend_original [$net getName] $elements
    foreach group [jogs_of $net $elements] {
      if {[lindex $group 0] eq "other"} {
        puts "  [$net getName]: [llength [lindex $group 1]] elements below M6 that are not an M5 jog between two M6 points, left as they are"
        continue
      }
      lassign $group - strays ends
      lappend mend_jobs [list [$net getName] $strays $ends {*}[jog_rule $elements $ends] \
        [m7_candidates [lindex $ends 0 0]] 0]
      puts [format "  %s: jog of %d elements from (%.3f, %.3f) to (%.3f, %.3f) um" [$net getName] [llength $strays] \
        {*}[lmap value [concat {*}$ends] {expr {double($value) / $units}}]]
    }
  }
  if {$mend_jobs eq {}} {
    return 0
  }
  set boxes [lmap job $mend_jobs {mend_box [lindex $job 2]}]
  write_db $eco_build/eco_unmended.odb
  set before [session_markers $eco_build/eco_unmended.odb $boxes before]
  file delete $eco_build/eco_unmended.odb
  for {set trial 1} {$trial <= 8} {incr trial} {
    foreach name [lsort -unique [lmap job $mend_jobs {lindex $job 0}]] {
      set net [[ord::get_db_block] findNet $name]
      write_elements [$net getWire] [mended_elements $net]
    }
    if {[lsearch -exact -index 6 -not $mend_jobs -1] < 0} {
      break
    }
    write_db $eco_build/eco_mend_trial.odb
    set after [session_markers $eco_build/eco_mend_trial.odb $boxes trial$trial]
    file delete $eco_build/eco_mend_trial.odb
    set moved 0
    for {set index 0} {$index < [llength $mend_jobs]} {incr index} {
      lassign [lindex $mend_jobs $index] name - - - - tracks choice
      if {$choice < 0} {
        continue
      }
      set added {}
      foreach marker [lindex $after $index] {
        if {[lsearch -exact -sorted [lindex $before $index] $marker] < 0} {
          lappend added $marker
        }
      }
      set track [format %.3f [expr {double([lindex $tracks $choice]) / $units}]]
      if {$added eq {}} {
        puts "  $name: trial $trial, M7 track at x $track um, [llength [lindex $before $index]] markers in the box before and after"
        continue
      }
      puts "  $name: trial $trial, M7 track at x $track um adds [llength $added] markers, such as [lindex $added 0]"
      incr choice
      if {$choice >= [llength $tracks] || $trial == 8} {
        puts "  $name: no track tried takes the jog, left as it is"
        set choice -1
      }
      lset mend_jobs $index 6 $choice
      incr moved
    }
    if {$moved == 0} {
      break
    }
  }
  # The wires as judged last: a jog without a track has the router's wire.
  foreach name [lsort -unique [lmap job $mend_jobs {lindex $job 0}]] {
    set net [[ord::get_db_block] findNet $name]
    write_elements [$net getWire] [mended_elements $net]
  }
  return [llength [lsearch -all -exact -index 6 -not $mend_jobs -1]]
}

set jogged [trunk_jogs]
puts "Trunk nets with wire below M6 beyond 10 um of a pin after the route: [llength $jogged]"
foreach entry $jogged {
  puts "  [[lindex $entry 0] getName]: [lindex $entry 1] wires and vias"
}
set mended [mend_jogs [lmap entry $jogged {lindex $entry 0}]]
set jogged [trunk_jogs]
puts "Trunk jogs mended on M7: $mended; trunk nets with wire below M6 beyond 10 um of a pin left: [llength $jogged]"
foreach entry $jogged {
  puts "  [[lindex $entry 0] getName]: [lindex $entry 1] wires and vias"
}
report_wire_length -detailed_route -summary
foreach {net rule} $unruled {
  $net setNonDefaultRule $rule
}
write_db $eco_build/eco.odb
