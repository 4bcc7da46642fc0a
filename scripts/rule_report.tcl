source scripts/check_procs.tcl

set odb_file [input_file FINAL_ODB build/flow/final.odb]
set sdc_file [input_file FLOW_SDC constraints/func.sdc]
read_db $odb_file
read_corner_libraries SS
read_sdc $sdc_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "Rule report of $odb_file"

# The boxes of a via placed at (x, y), as {layer xMin yMin xMax yMax}.
proc via_parts {via x y} {
  global via_cache
  if {![info exists via_cache($via)]} {
    set via_cache($via) [lmap part [$via getBoxes] {
      list [$part getTechLayer] [$part xMin] [$part yMin] [$part xMax] [$part yMax]
    }]
  }
  lmap part $via_cache($via) {
    lassign $part layer x_min y_min x_max y_max
    list $layer [expr {$x + $x_min}] [expr {$y + $y_min}] [expr {$x + $x_max}] [expr {$y + $y_max}]
  }
}

# Every routed shape of a net, wire and special wire, as
# {layer xMin yMin xMax yMax via}, where via numbers the vias of the net from
# 1 and is 0 for wire. The wire path iterator is made once and reused, because
# making and deleting one for each net crashed OpenROAD with a double free.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc net_shapes {net} {
  global path_iterator path path_shape
  set shapes {}
  set vias 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [$path_shape cget -point]
          incr vias
          foreach part [via_parts $via [$point x] [$point y]] {
            lappend shapes [list {*}$part $vias]
          }
        } else {
          lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        incr vias
        foreach part [via_parts $via $x $y] {
          lappend shapes [list {*}$part $vias]
        }
      } else {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
      }
    }
  }
  return $shapes
}

# TRUNK NETS
# The nets from each clock port through buffers and inverters to the clock
# inputs of the clock gates. A leaf buffer named *_trunk_ungated ends a trunk
# in the same way, for the registers that no gate drives.
set trunks {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set roots 0
  set gates 0
  set leaves 0
  set found {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    incr roots
    set network [clock_network [$bterm getNet]]
    set nets [dict get $network nets]
    set ends [dict get $network gates]
    incr gates [llength $ends]
    dict for {net entry} $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {_trunk_ungated\d*$} [[$iterm getInst] getName]]} {
          lappend ends $iterm
          incr leaves
        }
      }
    }
    foreach end $ends {
      set net [$end getNet]
      while {$net ne {} && ![dict exists $found $net]} {
        dict set found $net $clock_name
        set net [lindex [dict get $nets $net] 0]
      }
    }
  }
  set trunks [dict merge $trunks $found]
  report_check trunk-nets [expr {$roots > 0 && [dict size $found] > 0}] \
    [format "%s: %d nets from %d clock port to %d clock gates and %d ungated leaves" \
      $clock_name [dict size $found] $roots $gates $leaves]
}

# TRUNK WIRE
# Wire of a trunk net on M1 to M5 counts where its centre line lies more than
# 10 um from every pin of the net. A via with a part on those layers counts
# when its centre is that far from every pin.
set reach [expr {10.0 * $dbu}]
set top_level [[$tech findLayer M5] getRoutingLevel]

# Length of the line from (low, at) to (high, at) along one axis that lies
# farther than the reach from every box, given as {along_min across_min
# along_max across_max}.
proc length_beyond {low high at boxes reach} {
  set covered {}
  foreach box $boxes {
    lassign $box along_min across_min along_max across_max
    set off [expr {max($across_min - $at, 0, $at - $across_max)}]
    if {$off > $reach} {
      continue
    }
    set half [expr {sqrt($reach * $reach - $off * $off)}]
    set start [expr {max($along_min - $half, $low)}]
    set end [expr {min($along_max + $half, $high)}]
    if {$start < $end} {
      lappend covered [list $start $end]
    }
  }
  set beyond 0.0
  set position $low
  foreach span [lsort -real -index 0 $covered] {
    lassign $span start end
    if {$start > $position} {
      set beyond [expr {$beyond + $start - $position}]
    }
    set position [expr {max($position, $end)}]
  }
  return [expr {$beyond + max($high - $position, 0)}]
}

set stray_total 0.0
set stray_vias 0
set stray_nets {}
dict for {net clock_name} $trunks {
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
  set swapped [lmap box $boxes {lassign $box x_min y_min x_max y_max; list $y_min $x_min $y_max $x_max}]

  set length 0.0
  set vias {}
  set layers {}
  foreach shape [net_shapes $net] {
    lassign $shape layer x_min y_min x_max y_max via
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
      continue
    }
    set x [expr {($x_min + $x_max) / 2.0}]
    set y [expr {($y_min + $y_max) / 2.0}]
    if {$via} {
      set near 0
      foreach box $boxes {
        lassign $box pin_x_min pin_y_min pin_x_max pin_y_max
        if {hypot(max($pin_x_min - $x, 0, $x - $pin_x_max), max($pin_y_min - $y, 0, $y - $pin_y_max)) <= $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        dict set vias $via 1
        dict set layers [$layer getName] 1
      }
      continue
    }
    if {$x_max - $x_min >= $y_max - $y_min} {
      set beyond [length_beyond $x_min $x_max $y $boxes $reach]
    } else {
      set beyond [length_beyond $y_min $y_max $x $swapped $reach]
    }
    if {$beyond > 0} {
      set length [expr {$length + $beyond}]
      dict set layers [$layer getName] 1
    }
  }
  if {$length > 0 || $vias ne {}} {
    lappend stray_nets [list [expr {$length / $dbu}] [dict size $vias] [$net getName] $clock_name \
      [lsort [dict keys $layers]]]
    set stray_total [expr {$stray_total + $length / $dbu}]
    incr stray_vias [dict size $vias]
  }
}
report_check trunk-wire [expr {[dict size $trunks] > 0 && $stray_nets eq {}}] \
  [format "%.1f um of M1-M5 wire and %d vias farther than 10 um from a pin, on %d of %d trunk nets" \
    $stray_total $stray_vias [llength $stray_nets] [dict size $trunks]]
foreach entry [lrange [lsort -real -decreasing -index 0 $stray_nets] 0 9] {
  lassign $entry length vias name clock_name layers
  puts [format "      %-50s %-8s %8.1f um, %d vias on %s" $name $clock_name $length $vias [join $layers ,]]
}

# PADDING
# Flops, latches, clock gates and cells with five or more signal pins need a
# free site on each side in their row. Filler and decap cells (LEF class CORE
# SPACER) fill free sites after placement and are not neighbours; tap cells
# are. A side at a row end counts as free. Rows stop 2 um short of every
# macro, so a cell beside a macro is at a row end.
set sites {}
foreach row [$block getRows] {
  dict set sites [[$row getSite] getWidth] 1
}
if {[dict size $sites] != 1} {
  error "rows use [dict size $sites] site widths"
}
set site_width [dict keys $sites]

set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {![$master isBlock] && ([$master isSequential] || $signal_pins >= 5)} {
      dict set padded_masters [$master getName] 1
    }
  }
}

set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set padded_count 0
set crowded {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set last [expr {[llength $cells] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $cells $index] x_min x_max inst
    if {![dict exists $padded_masters [[$inst getMaster] getName]]} {
      continue
    }
    incr padded_count
    set sides {}
    if {$index > 0 && $x_min - [lindex $cells $index-1 1] < $site_width} {
      lappend sides "west [[lindex $cells $index-1 2] getName]"
    }
    if {$index < $last && [lindex $cells $index+1 0] - $x_max < $site_width} {
      lappend sides "east [[lindex $cells $index+1 2] getName]"
    }
    if {$sides ne {}} {
      lappend crowded [list [$inst getName] [[$inst getMaster] getName] [expr {double($x_min) / $dbu}] \
        [expr {double($y) / $dbu}] [join $sides {, }]]
    }
  }
}
report_check padding [expr {$padded_count > 0 && $crowded eq {}}] \
  [format "%d of %d flops and cells with 5 or more signal pins lack a free site beside them" \
    [llength $crowded] $padded_count]
foreach entry [lrange $crowded 0 9] {
  lassign $entry name master x y sides
  puts [format "      %-50s %-24s at (%.3f, %.3f) um, touches %s" $name $master $x $y $sides]
}

# RESERVED TRACKS
# Every fourth M6 and M7 track from the first one of the block's grid. A shape
# is on a track when it overlaps the track's centre line widened to the
# layer's minimum width.
set reserved {}
set track_notes {}
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no track grid on $layer_name"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set patterns [$grid getNumGridPatternsY]
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    set patterns [$grid getNumGridPatternsX]
    lassign [$grid getGridPatternX 0] origin count step
  }
  if {$patterns != 1 || $step != [$layer getPitch]} {
    error "$layer_name has $patterns track patterns across its direction, step $step against pitch [$layer getPitch]"
  }
  set tracks [expr {($count + 3) / 4}]
  dict set reserved $layer [list [expr {[$layer getDirection] eq "HORIZONTAL"}] $origin [expr {4 * $step}] \
    $tracks [$layer getWidth]]
  lappend track_notes [format "%s %d tracks from %.3f um every %.3f um" $layer_name $tracks \
    [expr {double($origin) / $dbu}] [expr {4.0 * $step / $dbu}]]
}

# The position of the reserved track that a shape overlaps, or an empty
# string. Shapes on M6 and M7 are counted as they are checked.
set checked 0
proc reserved_track {layer x_min y_min x_max y_max} {
  global reserved checked
  if {![dict exists $reserved $layer]} {
    return ""
  }
  incr checked
  lassign [dict get $reserved $layer] horizontal origin period tracks width
  if {$horizontal} {
    set low $y_min
    set high $y_max
  } else {
    set low $x_min
    set high $x_max
  }
  set half [expr {$width / 2.0}]
  set track [expr {max(int(floor(($low - $half - $origin) / double($period))) + 1, 0)}]
  set centre [expr {$origin + $track * $period}]
  if {$track < $tracks && $centre - $half < $high} {
    return $centre
  }
  return ""
}

set on_track {}
set shape_count 0
foreach net [$block getNets] {
  set kind [string tolower [$net getSigType]]
  set hits 0
  set first ""
  foreach shape [net_shapes $net] {
    lassign $shape layer x_min y_min x_max y_max
    set centre [reserved_track $layer $x_min $y_min $x_max $y_max]
    if {$centre ne ""} {
      incr hits
      if {$first eq ""} {
        set first [format "%s track at %.3f um" [$layer getName] [expr {double($centre) / $dbu}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set centre [reserved_track [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$centre ne ""} {
          incr hits
          if {$first eq ""} {
            set first [format "pin %s on the %s track at %.3f um" [$bterm getName] \
              [[$box getTechLayer] getName] [expr {double($centre) / $dbu}]]
          }
        }
      }
    }
  }
  if {$hits} {
    lappend on_track [list $hits [$net getName] $kind $first]
    incr shape_count $hits
  }
}
set fill_hits 0
set first ""
foreach fill [$block getFills] {
  set rect [$fill getRect]
  set centre [reserved_track [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  if {$centre ne ""} {
    incr fill_hits
    if {$first eq ""} {
      set first [format "%s track at %.3f um" [[$fill getTechLayer] getName] [expr {double($centre) / $dbu}]]
    }
  }
}
if {$fill_hits} {
  lappend on_track [list $fill_hits "metal fill" fill $first]
  incr shape_count $fill_hits
}
report_check reserved-tracks [expr {$checked > 0 && $on_track eq {}}] \
  [format "%d of %d M6 and M7 shapes on reserved tracks (%s)" $shape_count $checked [join $track_notes {, }]]
foreach entry [lrange [lsort -integer -decreasing -index 0 $on_track] 0 9] {
  lassign $entry hits name kind first
  puts [format "      %-50s %-7s %5d shapes, first %s" $name $kind $hits $first]
}

if {$failures} {
  puts "Rule report failed: $failures of the checks above"
  exit 1
}
puts "Rule report passed"
