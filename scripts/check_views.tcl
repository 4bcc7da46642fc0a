set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/flow/views"}]
set odb_file [expr {[info exists ::env(VIEWS_ODB)] ? $::env(VIEWS_ODB) : "build/flow/final.odb"}]
set corners {slow typical fast}
set failures 0

proc report_check {name passed detail} {
  global failures
  puts [format "%-4s  %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc first_fault {faults} {
  if {$faults eq {}} {
    return ""
  }
  return ", [llength $faults] faults, first: [lindex $faults 0]"
}

# VIEW FILES
foreach name [list lmla.lef lmla.v {*}[lmap corner $corners {string cat lmla_$corner.lib}]] {
  if {![file exists $views_dir/$name]} {
    error "missing view $views_dir/$name"
  }
}
puts "Check of the views in $views_dir against $odb_file"

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set block_name [$block getName]

# LEF READER
# One statement a line, as the view writer puts them. Any other line stops
# the check. Coordinates are kept in database units.
proc parse_lef {file} {
  set input [open $file]
  set lef [dict create pins {} pin_order {} obstructions {} class "" origin "" size "" name ""]
  set state top
  set dbu 0
  set number 0
  set number_pattern {(-?[0-9]+(?:\.[0-9]+)?)}
  set rect_pattern "^RECT $number_pattern $number_pattern $number_pattern $number_pattern ;\$"
  while {[gets $input line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set understood 1
    switch -- $state {
      top {
        if {[regexp {^(VERSION \S+|BUSBITCHARS "\[\]"|DIVIDERCHAR "/") ;$} $line]} {
        } elseif {$line eq "UNITS"} {
          set state units
        } elseif {[regexp {^MACRO (\S+)$} $line -> name] && $dbu > 0} {
          dict set lef name $name
          set state macro
        } elseif {$line eq "END LIBRARY"} {
          set state done
        } else {
          set understood 0
        }
      }
      units {
        if {[regexp {^DATABASE MICRONS ([0-9]+) ;$} $line -> dbu]} {
        } elseif {$line eq "END UNITS"} {
          set state top
        } else {
          set understood 0
        }
      }
      macro {
        if {[regexp {^CLASS (.+) ;$} $line -> class]} {
          dict set lef class $class
        } elseif {[regexp "^ORIGIN $number_pattern $number_pattern ;\$" $line -> x y]} {
          dict set lef origin [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        } elseif {[regexp "^SIZE $number_pattern BY $number_pattern ;\$" $line -> x y]} {
          dict set lef size [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        } elseif {[regexp {^(FOREIGN \S+ \S+ \S+|SYMMETRY [XYR90 ]+) ;$} $line]} {
        } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
          if {[dict exists $lef pins $pin]} {
            error "$file line $number: pin $pin appears twice"
          }
          dict set lef pins $pin [dict create direction "" use "" shapes {}]
          dict lappend lef pin_order $pin
          set state pin
        } elseif {$line eq "OBS"} {
          set layer ""
          set state obstructions
        } elseif {$line eq "END [dict get $lef name]"} {
          set state top
        } else {
          set understood 0
        }
      }
      pin {
        if {[regexp {^DIRECTION (\S+) ;$} $line -> direction]} {
          dict set lef pins $pin direction $direction
        } elseif {[regexp {^USE (\S+) ;$} $line -> use]} {
          dict set lef pins $pin use $use
        } elseif {[regexp {^SHAPE \S+ ;$} $line]} {
        } elseif {$line eq "PORT"} {
          set layer ""
          set state port
        } elseif {$line eq "END $pin"} {
          set state macro
        } else {
          set understood 0
        }
      }
      port {
        if {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
        } elseif {[regexp $rect_pattern $line -> x_min y_min x_max y_max] && $layer ne ""} {
          set shape [list $layer {*}[lmap value [list $x_min $y_min $x_max $y_max] {expr {round($value * $dbu)}}]]
          dict set lef pins $pin shapes [list {*}[dict get $lef pins $pin shapes] $shape]
        } elseif {$line eq "END"} {
          set state pin
        } else {
          set understood 0
        }
      }
      obstructions {
        if {[regexp "^LAYER (\\S+)(?: DESIGNRULEWIDTH $number_pattern)? ;\$" $line -> layer rule_width]} {
          set rule_width [expr {$rule_width eq "" ? 0 : round($rule_width * $dbu)}]
        } elseif {[regexp $rect_pattern $line -> x_min y_min x_max y_max] && $layer ne ""} {
          dict lappend lef obstructions [list $layer $rule_width \
            {*}[lmap value [list $x_min $y_min $x_max $y_max] {expr {round($value * $dbu)}}]]
        } elseif {$line eq "END"} {
          set state macro
        } else {
          set understood 0
        }
      }
      done {
        set understood 0
      }
    }
    if {!$understood} {
      error "$file line $number not understood: $line"
    }
  }
  close $input
  if {$state ne "done"} {
    error "$file ends before END LIBRARY"
  }
  if {$dbu != $::dbu} {
    error "$file is in $dbu units a micron and the database in $::dbu"
  }
  return $lef
}

set lef_file $views_dir/lmla.lef
set lef [parse_lef $lef_file]
set lef_pins [dict get $lef pins]
set obstructions [dict get $lef obstructions]

# LEF IN OPENROAD
# The abstract is read again by OpenROAD's LEF reader, which must find the
# same pins, obstructions and design-rule widths.
read_lef -library $lef_file
set faults {}
set master [[ord::get_db] findMaster [dict get $lef name]]
if {$master eq "NULL"} {
  lappend faults "no macro [dict get $lef name] after read_lef"
} else {
  if {[llength [$master getMTerms]] != [dict size $lef_pins]} {
    lappend faults "the reader found [llength [$master getMTerms]] pins"
  }
  set reader_boxes [$master getObstructions]
  if {[llength $reader_boxes] != [llength $obstructions]} {
    lappend faults "the reader found [llength $reader_boxes] obstructions"
  }
  set reader_widths [lsort -integer -unique [lmap box $reader_boxes {$box getDesignRuleWidth}]]
  set parsed_widths [lsort -integer -unique [lmap obstruction $obstructions {
    expr {[lindex $obstruction 1] > 0 ? [lindex $obstruction 1] : -1}
  }]]
  if {$reader_widths ne $parsed_widths} {
    lappend faults "design-rule widths $reader_widths, parsed $parsed_widths"
  }
}
report_check lef-reader [expr {$faults eq {}}] \
  [format "%d pins and %d obstruction rectangles, read alike by OpenROAD%s" [dict size $lef_pins] \
    [llength $obstructions] [first_fault $faults]]

# OUTLINE
set faults {}
if {[dict get $lef name] ne $block_name} {
  lappend faults "macro [dict get $lef name]"
}
if {[dict get $lef class] ne "BLOCK"} {
  lappend faults "class [dict get $lef class]"
}
if {[dict get $lef origin] ne {0 0}} {
  lappend faults "origin [dict get $lef origin]"
}
if {[dict get $lef size] ne [list [$die dx] [$die dy]]} {
  lappend faults "size [dict get $lef size], die [$die dx] [$die dy]"
}
report_check outline [expr {$faults eq {}}] \
  [format "%s, class %s, %.3f x %.3f um%s" [dict get $lef name] [dict get $lef class] \
    [expr {double([lindex [dict get $lef size] 0]) / $dbu}] [expr {double([lindex [dict get $lef size] 1]) / $dbu}] \
    [first_fault $faults]]

# PIN SHAPES
# Every port's pin shapes and layers are those of the database, and the
# supply pins are on M9.
set faults {}
set supply_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $lef_pins $name]} {
    lappend faults "no pin $name"
    continue
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $expected] ne [lsort [dict get $lef_pins $name shapes]]} {
    lappend faults "$name differs from the database"
  }
  if {[dict get $lef_pins $name direction] ne [$bterm getIoType]} {
    lappend faults "$name is [dict get $lef_pins $name direction], the port [$bterm getIoType]"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_names $name
    if {[dict get $lef_pins $name use] ne [$bterm getSigType]} {
      lappend faults "$name is USE [dict get $lef_pins $name use]"
    }
    foreach shape [dict get $lef_pins $name shapes] {
      if {[lindex $shape 0] ne "M9"} {
        lappend faults "$name has a shape on [lindex $shape 0]"
        break
      }
    }
  }
}
foreach name [dict keys $lef_pins] {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend faults "pin $name is no port of the database"
  }
}
report_check pin-shapes [expr {$faults eq {} && [llength $supply_names] > 0}] \
  [format "%d pins as in the database, supply pins %s on M9%s" [dict size $lef_pins] [join $supply_names ", "] \
    [first_fault $faults]]

# WEST PIN ORDER
# North to south: lane 0 to 3, each with hypL_data bit 0 to 95, hypL_valid,
# hypL_ready, resL_data bit 0 to 63, resL_valid, resL_ready.
set expected_order {}
for {set lane 0} {$lane < 4} {incr lane} {
  for {set bit 0} {$bit < 96} {incr bit} {
    lappend expected_order "hyp${lane}_data\[$bit\]"
  }
  lappend expected_order hyp${lane}_valid hyp${lane}_ready
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend expected_order "res${lane}_data\[$bit\]"
  }
  lappend expected_order res${lane}_valid res${lane}_ready
}
set west_pins {}
dict for {name pin} $lef_pins {
  foreach shape [dict get $pin shapes] {
    lassign $shape layer x_min y_min x_max y_max
    if {$x_min == [$die xMin]} {
      lappend west_pins [list [expr {($y_min + $y_max) / 2}] $name]
      break
    }
  }
}
set actual_order [lmap entry [lsort -integer -decreasing -index 0 $west_pins] {lindex $entry 1}]
set first_difference -1
for {set index 0} {$index < max([llength $expected_order], [llength $actual_order])} {incr index} {
  if {[lindex $actual_order $index] ne [lindex $expected_order $index]} {
    set first_difference $index
    break
  }
}
report_check pin-order [expr {$first_difference < 0}] \
  [expr {$first_difference < 0 ? "[llength $actual_order] west pins in the plan's order" : \
    "position $first_difference from the north holds [lindex $actual_order $first_difference], expected [lindex $expected_order $first_difference]"}]

# RESERVED TRACKS
# Every fourth M6 and M7 track from the database's track grid, as the rule
# stage derives them. No obstruction may come within minimum spacing of a
# reserved track's wire, and every other track must be covered along the
# whole block by obstructions that carry the layer's minimum width as their
# design-rule width.
set faults {}
set summary {}
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set width [$layer getWidth]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    lassign [$grid getGridPatternY 0] origin count step
    set length_low [$die xMin]
    set length_high [$die xMax]
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set length_low [$die yMin]
    set length_high [$die yMax]
  }
  set period [expr {4 * $step}]
  set last_reserved [expr {($count - 1) / 4}]
  set half_band [expr {$width / 2 + [$layer findV55Spacing $width [expr {$length_high - $length_low}]]}]

  set on_center 0
  set too_close 0
  set full_length {}
  foreach obstruction $obstructions {
    lassign $obstruction obstruction_layer rule_width x_min y_min x_max y_max
    if {$obstruction_layer ne $layer_name} {
      continue
    }
    if {$rule_width != $width} {
      lappend faults "$layer_name obstruction with design-rule width $rule_width"
    }
    if {$horizontal} {
      lassign [list $y_min $y_max $x_min $x_max] low high along_low along_high
    } else {
      lassign [list $x_min $x_max $y_min $y_max] low high along_low along_high
    }
    set first [expr {max(0, int(ceil(double($low - $half_band - $origin) / $period)))}]
    set last [expr {min($last_reserved, int(floor(double($high + $half_band - $origin) / $period)))}]
    for {set track $first} {$track <= $last} {incr track} {
      set center [expr {$origin + $track * $period}]
      if {$low <= $center && $center <= $high} {
        incr on_center
        lappend faults [format "%s obstruction %.3f to %.3f covers the reserved track at %.3f um" \
          $layer_name [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] [expr {double($center) / $dbu}]]
      } elseif {$low < $center + $half_band && $high > $center - $half_band} {
        incr too_close
        lappend faults [format "%s obstruction %.3f to %.3f within spacing of the reserved track at %.3f um" \
          $layer_name [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] [expr {double($center) / $dbu}]]
      }
    }
    if {$along_low <= $length_low && $along_high >= $length_high} {
      lappend full_length [list $low $high]
    }
  }

  set uncovered 0
  set spans [lsort -integer -index 0 $full_length]
  set span_index 0
  set reach -1
  for {set track 0} {$track < $count} {incr track} {
    if {$track % 4 == 0} {
      continue
    }
    set wire_low [expr {$origin + $track * $step - $width / 2}]
    set wire_high [expr {$wire_low + $width}]
    # merge the spans that start at or below this wire
    while {$span_index < [llength $spans] && [lindex $spans $span_index 0] <= $wire_low} {
      set reach [expr {max($reach, [lindex $spans $span_index 1])}]
      incr span_index
    }
    if {$reach < $wire_high} {
      incr uncovered
      if {$uncovered == 1} {
        lappend faults [format "%s track at %.3f um is not covered" $layer_name \
          [expr {double($wire_low + $width / 2) / $dbu}]]
      }
    }
  }
  if {$uncovered > 1} {
    lappend faults "$layer_name has $uncovered tracks not covered"
  }
  lappend summary [format "%s %d reserved free, %d of %d others covered" $layer_name \
    [expr {$last_reserved + 1 - $on_center - $too_close}] [expr {$count - $last_reserved - 1 - $uncovered}] \
    [expr {$count - $last_reserved - 1}]]
}
report_check reserved-tracks [expr {$faults eq {}}] "[join $summary {; }][first_fault $faults]"

# COVERED LAYERS
# M1 to M5 are covered but for each signal pin's wide-metal clearance, no
# obstruction lies on a pin, and the supply straps on M8 and M9 lie under an
# obstruction or a supply pin.
proc layer_sets {shapes} {
  set collected {}
  foreach shape $shapes {
    lassign $shape layer_name x_min y_min x_max y_max
    if {![dict exists $collected $layer_name]} {
      dict set collected $layer_name [odb::Polygon90Sets]
    }
    [dict get $collected $layer_name] push [odb::newSetFromRect $x_min $y_min $x_max $y_max]
  }
  dict map {layer_name sets} $collected {
    odb::orSets $sets
  }
}

set empty [odb::newSetFromRect 0 0 0 0]
set obstruction_sets [layer_sets [lmap obstruction $obstructions {list [lindex $obstruction 0] {*}[lrange $obstruction 2 end]}]]
set pin_shapes {}
set clearances {}
set wide [expr {max([$die dx], [$die dy])}]
dict for {name pin} $lef_pins {
  set supply [expr {[dict get $pin use] in {POWER GROUND}}]
  foreach shape [dict get $pin shapes] {
    lappend pin_shapes $shape
    lassign $shape layer_name x_min y_min x_max y_max
    set layer [$tech findLayer $layer_name]
    set clearance 0
    if {!$supply} {
      set clearance [expr {max([$layer getSpacing], [$layer findV55Spacing $wide [expr {max($x_max - $x_min, $y_max - $y_min)}]])}]
    }
    lappend clearances [list $layer_name [expr {$x_min - $clearance}] [expr {$y_min - $clearance}] \
      [expr {$x_max + $clearance}] [expr {$y_max + $clearance}]]
  }
}
set pin_sets [layer_sets $pin_shapes]
set clearance_sets [layer_sets $clearances]

set faults {}
set die_set [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set lowest_reserved [[$tech findLayer M6] getRoutingLevel]
set highest_reserved [[$tech findLayer M7] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set layer_name [$layer getName]
  set covered [expr {[dict exists $obstruction_sets $layer_name] ? [dict get $obstruction_sets $layer_name] : $empty}]
  if {[dict exists $pin_sets $layer_name]} {
    set overlap [odb::getRectangles [odb::andSet $covered [dict get $pin_sets $layer_name]]]
    if {[llength $overlap] > 0} {
      lappend faults [format "an obstruction on %s lies on a pin at (%.3f, %.3f)" $layer_name \
        [expr {double([[lindex $overlap 0] xMin]) / $dbu}] [expr {double([[lindex $overlap 0] yMin]) / $dbu}]]
    }
  }
  if {[$layer getRoutingLevel] < $lowest_reserved} {
    set open_area [odb::subtractSet $die_set $covered]
    if {[dict exists $clearance_sets $layer_name]} {
      set open_area [odb::subtractSet $open_area [dict get $clearance_sets $layer_name]]
    }
    set open_rects [odb::getRectangles $open_area]
    if {[llength $open_rects] > 0} {
      lappend faults [format "%s is open at (%.3f, %.3f), away from any pin" $layer_name \
        [expr {double([[lindex $open_rects 0] xMin]) / $dbu}] [expr {double([[lindex $open_rects 0] yMin]) / $dbu}]]
    }
  }
}
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $highest_reserved} {
        lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
dict for {layer_name strap_set} [layer_sets $straps] {
  foreach sets [list $obstruction_sets $pin_sets] {
    if {[dict exists $sets $layer_name]} {
      set strap_set [odb::subtractSet $strap_set [dict get $sets $layer_name]]
    }
  }
  set bare [odb::getRectangles $strap_set]
  if {[llength $bare] > 0} {
    lappend faults [format "a %s strap at (%.3f, %.3f) is neither obstruction nor pin" $layer_name \
      [expr {double([[lindex $bare 0] xMin]) / $dbu}] [expr {double([[lindex $bare 0] yMin]) / $dbu}]]
  }
}
report_check covered-layers [expr {$faults eq {}}] \
  [format "M1 to M5 covered but for pin clearances, %d supply straps above M7 covered, no obstruction on a pin%s" \
    [llength $straps] [first_fault $faults]]

# NETLIST PORTS
# The module header and its port declarations, read line by line.
set input [open $views_dir/lmla.v]
set state outside
set header_names {}
set netlist_ports {}
set declared {}
while {[gets $input line] >= 0} {
  if {$state eq "outside"} {
    if {[regexp "^\\s*module\\s+$block_name\\s*\\((.*)\$" $line -> rest]} {
      set line $rest
      set state header
    } else {
      continue
    }
  }
  if {$state eq "header"} {
    set closing [string first ")" $line]
    if {$closing >= 0} {
      set line [string range $line 0 [expr {$closing - 1}]]
      set state body
    }
    lappend header_names {*}[regexp -all -inline {[^\s,]+} $line]
  } elseif {[regexp {^\s*endmodule\M} $line]} {
    set state ended
    break
  } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
    lappend declared $name
    if {$msb eq ""} {
      lappend netlist_ports $name
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend netlist_ports "$name\[$bit\]"
      }
    }
  }
}
close $input
if {$state ne "ended"} {
  error "no complete module $block_name in $views_dir/lmla.v"
}
set faults {}
if {[lsort $header_names] ne [lsort $declared]} {
  lappend faults "the port list and the port declarations of lmla.v differ"
}
set netlist_ports [lsort -unique $netlist_ports]
set lef_signal_pins {}
dict for {name pin} $lef_pins {
  if {[dict get $pin use] ni {POWER GROUND}} {
    lappend lef_signal_pins $name
  }
}
set lef_signal_pins [lsort $lef_signal_pins]
foreach name $netlist_ports {
  if {[lsearch -sorted -exact $lef_signal_pins $name] < 0} {
    lappend faults "$name is not in the LEF"
  }
}
foreach name $lef_signal_pins {
  if {[lsearch -sorted -exact $netlist_ports $name] < 0} {
    lappend faults "LEF pin $name is not in the netlist"
  }
}
report_check netlist-ports [expr {$faults eq {} && [llength $netlist_ports] > 0}] \
  [format "%d ports in lmla.v, %d signal pins in the LEF%s" [llength $netlist_ports] [llength $lef_signal_pins] \
    [first_fault $faults]]

# LIBERTY
# Each corner's model loads in OpenSTA and has exactly the netlist's ports,
# with the supplies as pg pins.
set clock_to_output {}
foreach corner $corners {
  set liberty_file $views_dir/lmla_$corner.lib
  set faults {}
  if {[catch {read_liberty $liberty_file} message]} {
    report_check liberty-$corner 0 "OpenSTA does not load it: $message"
    continue
  }
  set cell [get_lib_cells -quiet lmla_$corner/$block_name]
  if {$cell eq ""} {
    report_check liberty-$corner 0 "no cell lmla_$corner/$block_name"
    continue
  }
  set liberty_ports {}
  set pg_pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      lappend pg_pins [$port name]
    } elseif {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend liberty_ports [[$members next] name]
      }
      $members finish
    } else {
      lappend liberty_ports [$port name]
    }
  }
  $ports finish
  set liberty_ports [lsort -unique $liberty_ports]
  foreach name $netlist_ports {
    if {[lsearch -sorted -exact $liberty_ports $name] < 0} {
      lappend faults "$name is missing"
    }
  }
  foreach name $liberty_ports {
    if {[lsearch -sorted -exact $netlist_ports $name] < 0} {
      lappend faults "$name is no port of the netlist"
    }
  }
  if {[lsort $pg_pins] ne [lsort $supply_names]} {
    lappend faults "pg pins [lsort $pg_pins], supply pins [lsort $supply_names]"
  }

  # mean clock-to-output at the smallest load, from the file itself
  set input [open $liberty_file]
  set text [read $input]
  close $input
  set delays [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\([^)]*\) \{\s*index_1\([^)]*\);\s*values\("([0-9.]+)} $text]
  set delays [lmap {match value} $delays {set value}]
  if {[llength $delays] == 0} {
    lappend faults "no clock-to-output arc"
  } else {
    dict set clock_to_output $corner [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
  report_check liberty-$corner [expr {$faults eq {}}] \
    [format "%d ports, pg pins %s, %d clock-to-output arcs%s" [llength $liberty_ports] [join [lsort $pg_pins] ", "] \
      [llength $delays] [first_fault $faults]]
}

# CORNER ORDER
# A view written with another corner's Liberty loaded shows up here as
# clock-to-output out of order.
set ordered [expr {[dict size $clock_to_output] == 3}]
if {$ordered} {
  set ordered [expr {[dict get $clock_to_output slow] > [dict get $clock_to_output typical] \
    && [dict get $clock_to_output typical] > [dict get $clock_to_output fast]}]
}
report_check corner-order $ordered \
  "mean rising clock-to-output [join [lmap {corner value} $clock_to_output {format "%s %.1f ps" $corner $value}] {, }]"

if {$failures} {
  puts "View check failed: $failures of the checks above"
  exit 1
}
puts "View check passed"
