# Clock trunk: the nets from each clock port, through buffers and inverters,
# to the inputs of the clock gates. Returns the odb nets.
proc trunk_nets {} {
  set block [ord::get_db_block]
  set trunks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL"} {
        lappend trunks {*}[trunk_below [$bterm getNet]]
      }
    }
  }
  return [lsort -unique $trunks]
}

# A clock gate is told by its clock input: a clock pin of a sequential cell
# that clocks no register of its own. The leaf buffer of a clock without
# gates (*_trunk_ungated, with the number that insert_buffer appends) ends the trunk in the same way.
proc trunk_below {net} {
  set found {}
  set feeds_gate 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq "" || [$master isBlock]} {
      continue
    }
    if {[regexp {_trunk_ungated\d*$} [$inst getName]]} {
      set feeds_gate 1
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set below [trunk_below [$output getNet]]
          if {$below ne {}} {
            lappend found {*}$below
            set feeds_gate 1
          }
        }
      }
    } elseif {[$master isSequential]} {
      set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
      if {$lib_pin ne "" && [get_property $lib_pin is_clock] && ![get_property $lib_pin is_register_clock]} {
        set feeds_gate 1
      }
    }
  }
  if {$feeds_gate} {
    lappend found $net
  }
  return $found
}

# The global router gives the clock layer range to clock nets that clock no
# register directly. Trunk nets are marked as clock and the nets below the
# gates as signal, so that only the trunk is held to M6 and M7.
proc apply_trunk_layers {} {
  set trunks [trunk_nets]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && $net ni $trunks} {
      $net setSigType SIGNAL
    }
  }
  foreach net $trunks {
    $net setSigType CLOCK
  }
  set_routing_layers -clock M6-M7
  return $trunks
}

# A guide that runs along its layer over two grid cells or more, as against
# the one-cell guides of a via stack. Returns 1 for vertical, 0 for
# horizontal, or {} for no run.
proc guide_run {guide} {
  if {[$guide getViaLayer] ne [$guide getLayer]} {
    return {}
  }
  set box [$guide getBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  if {max($width, $height) < 2 * min($width, $height)} {
    return {}
  }
  return [expr {$height > $width}]
}

# Trunk nets whose global route runs on M5 or below.
proc report_trunk_guides {} {
  set low {}
  foreach net [trunk_nets] {
    set runs 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] <= 5 && [guide_run $guide] ne {}} {
        incr runs
      }
    }
    if {$runs > 0} {
      lappend low "[$net getName] ($runs runs)"
    }
  }
  puts "Trunk nets routed below M6: [llength $low]"
  foreach entry $low {
    puts "  $entry"
  }
  return $low
}

# The global router ran some trunk segments on M5 despite the clock layer
# range (five nets in R3, up to 41 um each, at congestion of 1% on M7). Each
# such run moves to the layer above in its direction (M6 or M7), widened by
# two grid cells on each side, and its end cells get a via stack up to it,
# so that the detailed router keeps the trunk on M6 and M7.
proc lift_trunk_guides {} {
  set tech [ord::get_db_tech]
  set lifted 0
  foreach net [trunk_nets] {
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set level [$layer getRoutingLevel]
      set vertical [guide_run $guide]
      if {$level > 5 || $vertical eq {}} {
        continue
      }
      set box [$guide getBox]
      set x_min [$box xMin]
      set y_min [$box yMin]
      set x_max [$box xMax]
      set y_max [$box yMax]
      set cell [expr {min($x_max - $x_min, $y_max - $y_min)}]
      set target [$tech findRoutingLayer [expr {$vertical ? 7 : 6}]]
      if {$vertical} {
        set run [odb::new_Rect [expr {$x_min - 2 * $cell}] $y_min [expr {$x_max + 2 * $cell}] $y_max]
        set ends [list [odb::new_Rect $x_min $y_min $x_max [expr {$y_min + $cell}]] \
                       [odb::new_Rect $x_min [expr {$y_max - $cell}] $x_max $y_max]]
      } else {
        set run [odb::new_Rect $x_min [expr {$y_min - 2 * $cell}] $x_max [expr {$y_max + 2 * $cell}]]
        set ends [list [odb::new_Rect $x_min $y_min [expr {$x_min + $cell}] $y_max] \
                       [odb::new_Rect [expr {$x_max - $cell}] $y_min $x_max $y_max]]
      }
      odb::dbGuide_create $net $target $target $run 0
      foreach end $ends {
        for {set step $level} {$step < [$target getRoutingLevel]} {incr step} {
          odb::dbGuide_create $net [$tech findRoutingLayer $step] [$tech findRoutingLayer [expr {$step + 1}]] $end 0
        }
      }
      odb::dbGuide_destroy $guide
      incr lifted
    }
  }
  puts "Trunk guide runs lifted to M6 and M7: $lifted"
}
