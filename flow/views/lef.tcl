set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set digits [expr {int(round(log10($dbu)))}]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "the die does not start at the origin"
}

proc microns {value} {
  format "%.*f" $::digits [expr {double($value) / $::dbu}]
}

proc rect_line {box} {
  return "        RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
}

proc box_set {box} {
  odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Shapes are gathered per layer and merged once, because merging one shape at
# a time grows quadratically with tens of thousands of via pads.
proc add_shape {collection_name layer_name shape} {
  upvar $collection_name collection
  if {![dict exists $collection $layer_name]} {
    dict set collection $layer_name [odb::Polygon90Sets]
  }
  [dict get $collection $layer_name] push $shape
}

proc merge_shapes {collection} {
  dict map {layer_name shapes} $collection {
    odb::orSets $shapes
  }
}

proc pin_lines {bterm} {
  set use [$bterm getSigType]
  if {$use ni {SIGNAL ANALOG POWER GROUND CLOCK}} {
    set use SIGNAL
  }
  set lines [list "  PIN [$bterm getName]" "    DIRECTION [$bterm getIoType] ;" "    USE $use ;"]
  foreach bpin [$bterm getBPins] {
    lappend lines "    PORT"
    set current ""
    foreach box [$bpin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name ne $current} {
        lappend lines "      LAYER $layer_name ;"
        set current $layer_name
      }
      lappend lines [rect_line $box]
    }
    lappend lines "    END"
  }
  lappend lines "  END [$bterm getName]"
  return $lines
}

# PIN ORDER
# Pins go by edge: west from north to south, then north from west to east.
# Supply pins come last.
set edges {west {} north {} east {} south {}}
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $bterm
    continue
  }
  if {[$bterm getBPins] eq {}} {
    error "port [$bterm getName] has no pin shape"
  }
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    dict lappend edges west [list [expr {-[$box yMax]}] $bterm]
  } elseif {[$box yMax] == [$die yMax]} {
    dict lappend edges north [list [$box xMin] $bterm]
  } elseif {[$box xMax] == [$die xMax]} {
    dict lappend edges east [list [expr {-[$box yMax]}] $bterm]
  } elseif {[$box yMin] == [$die yMin]} {
    dict lappend edges south [list [$box xMin] $bterm]
  } else {
    error "port [$bterm getName] is not on the die edge"
  }
}
if {[llength $supplies] == 0} {
  error "the block has no supply pins"
}

set lines [list "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" "" "UNITS" \
  "  DATABASE MICRONS $dbu ;" "END UNITS" "" "MACRO [$block getName]" "  CLASS BLOCK ;" "  ORIGIN 0 0 ;" \
  "  FOREIGN [$block getName] 0 0 ;" "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"]
set signal_pins 0
dict for {edge entries} $edges {
  foreach entry [lsort -integer -index 0 $entries] {
    lappend lines {*}[pin_lines [lindex $entry 1]]
    incr signal_pins
  }
}
foreach bterm $supplies {
  lappend lines {*}[pin_lines $bterm]
}

# PIN CLEARANCES
# Signal pins are cut out of the obstructions with the wide-metal spacing
# around them, so that a chip wire can reach each pin along its own track.
# Supply pins are cut out at their own size.
set wide [expr {max([$die dx], [$die dy])}]
set pin_cuts {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set clearance 0
      if {!$supply} {
        set clearance [expr {max([$layer getSpacing], [$layer findV55Spacing $wide [expr {max([$box getDX], [$box getDY])}]])}]
      }
      add_shape pin_cuts [$layer getName] [odb::bloatSet [box_set $box] $clearance]
    }
  }
}
set pin_cuts [merge_shapes $pin_cuts]

# RESERVED CHIP TRACKS
# Every fourth M6 and M7 track is left free, derived from the block's track
# grid as the rule stage does. The free band is the track's wire with minimum
# spacing on each side. The obstruction between two bands stands for the
# block's three minimum-width tracks, so it carries a design-rule width of one
# wire. Without it the chip router would take the band for wide metal and keep
# 0.072 um from it, and no chip wire would fit on the reserved track.
set die_set [box_set $die]
set free_bands {}
set rule_widths {}
set reserved_count {}
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set width [$layer getWidth]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
    set length [$die dx]
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set length [$die dy]
  }
  if {$step != [$layer getPitch]} {
    error "$layer_name track step $step differs from the LEF pitch [$layer getPitch]"
  }
  set half_band [expr {$width / 2 + [$layer findV55Spacing $width $length]}]
  set reserved 0
  for {set track 0} {$track < $count} {incr track 4} {
    set center [expr {$origin + $track * $step}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set band [odb::newSetFromRect [$die xMin] [expr {$center - $half_band}] [$die xMax] [expr {$center + $half_band}]]
    } else {
      set band [odb::newSetFromRect [expr {$center - $half_band}] [$die yMin] [expr {$center + $half_band}] [$die yMax]]
    }
    add_shape free_bands $layer_name $band
    incr reserved
  }
  dict set rule_widths $layer_name $width
  dict set reserved_count $layer_name $reserved
}
set free_bands [merge_shapes $free_bands]

# SUPPLY METAL
# Supply shapes on M6 and up, from the grid's wires and via stacks. Those on
# M6 and M7 must keep out of the free bands, and those on M8 and M9 are the
# block's metal there.
set supply_metal {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shapes {}
      if {![$box isVia]} {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          lappend shapes [list [$part getTechLayer] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
      }
      foreach shape $shapes {
        lassign $shape layer x_min y_min x_max y_max
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < [[$tech findLayer M6] getRoutingLevel]} {
          continue
        }
        add_shape supply_metal [$layer getName] [odb::newSetFromRect $x_min $y_min $x_max $y_max]
      }
    }
  }
}
set supply_metal [merge_shapes $supply_metal]
dict for {layer_name bands} $free_bands {
  if {[dict exists $supply_metal $layer_name]} {
    set inside [odb::getRectangles [odb::andSet [dict get $supply_metal $layer_name] $bands]]
    if {[llength $inside] > 0} {
      set box [lindex $inside 0]
      error "supply metal on $layer_name lies in a reserved track's free band at ([microns [$box xMin]], [microns [$box yMin]])"
    }
  }
}

# SIGNAL METAL ABOVE M7
# The abstract takes M8 and M9 as supply only. Any signal wire there stops it.
set top_signal [[$tech findLayer M7] getRoutingLevel]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      if {[[$decoder getLayer] getRoutingLevel] > $top_signal} {
        error "net [$net getName] is routed on [[$decoder getLayer] getName]"
      }
    }
  }
}

# OBSTRUCTIONS
# M1 to M5 are covered over the whole block, M6 and M7 outside the free bands,
# and M8 and M9 where the block has metal.
lappend lines "  OBS"
set obstruction_count 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set layer_name [$layer getName]
  set level [$layer getRoutingLevel]
  if {[dict exists $free_bands $layer_name]} {
    set cover [odb::subtractSet $die_set [dict get $free_bands $layer_name]]
  } elseif {$level < [[$tech findLayer M6] getRoutingLevel]} {
    set cover $die_set
  } elseif {[dict exists $supply_metal $layer_name]} {
    set cover [dict get $supply_metal $layer_name]
  } else {
    continue
  }
  if {[dict exists $pin_cuts $layer_name]} {
    set cover [odb::subtractSet $cover [dict get $pin_cuts $layer_name]]
  }
  set rects [odb::getRectangles $cover]
  if {[llength $rects] == 0} {
    continue
  }
  if {[dict exists $rule_widths $layer_name]} {
    lappend lines "    LAYER $layer_name DESIGNRULEWIDTH [microns [dict get $rule_widths $layer_name]] ;"
  } else {
    lappend lines "    LAYER $layer_name ;"
  }
  foreach box $rects {
    lappend lines [rect_line $box]
  }
  incr obstruction_count [llength $rects]
}
lappend lines "  END" "END [$block getName]" "" "END LIBRARY"

set lef_file $views_dir/[$block getName].lef
set output [open $lef_file.tmp w]
puts $output [join $lines \n]
close $output
file rename -force $lef_file.tmp $lef_file
report_view $lef_file [format "%d signal pins (%d west), %d supply pins, %d obstruction rectangles, %d and %d reserved tracks on M6 and M7" \
  $signal_pins [llength [dict get $edges west]] [llength $supplies] $obstruction_count \
  [dict get $reserved_count M6] [dict get $reserved_count M7]]
