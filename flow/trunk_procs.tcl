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

# Trunk nets whose global route runs below M6: more lower-layer guides than
# the pin stacks that reach the net's pins.
proc report_trunk_guides {} {
  set low {}
  foreach net [trunk_nets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set guides 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] == 5} {
        incr guides
      }
    }
    if {$guides > $pins} {
      lappend low "[$net getName] ($guides M5 guides, $pins pins)"
    }
  }
  puts "Trunk nets routed below M6: [llength $low]"
  foreach entry $low {
    puts "  $entry"
  }
  return $low
}
