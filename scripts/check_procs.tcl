set failures 0

proc report_check {name passed detail} {
  global failures
  puts [format "%-4s  %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc microns {block value} {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}

# A file named by an environment variable, or its default. A missing file
# ends the run with a failure rather than an error deep in a reader.
proc input_file {variable default} {
  set path [expr {[info exists ::env($variable)] && $::env($variable) ne "" ? $::env($variable) : $default}]
  if {![file readable $path]} {
    report_check input 0 "cannot read $path ($variable)"
    exit 1
  }
  return $path
}

# LIBRARIES
# Liberty of one corner (SS, TT or FF) for every Vt whose LEF is in the
# database, and the macros' own views, which are typical only. The kit has
# two dated SIMPLE_RVT_FF files, and the older one is read because the other
# corners have only that release.
proc read_corner_libraries {corner_tag} {
  if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
  } else {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
  }
  suppress_message STA 1212
  set files {}
  foreach lib [[ord::get_db] getLibs] {
    set lib_name [$lib getName]
    if {[regexp {^asap7sc7p5t_28_([A-Z]+)_} $lib_name -> vt]} {
      set groups {}
      foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner_tag}_nldm_2*]] {
        regexp {^asap7sc7p5t_([A-Z0-9]+)_} [file tail $file] -> group
        if {![dict exists $groups $group]} {
          dict set groups $group $file
        }
      }
      lappend files {*}[dict values $groups]
    } elseif {[string match fakeram* $lib_name]} {
      lappend files $platform_dir/lib/NLDM/$lib_name.lib
    } else {
      error "no Liberty for library $lib_name"
    }
  }
  foreach file $files {
    read_liberty $file
  }
}

# CLOCK NETWORK
# What an input pin on a clock net does: buffer, inverter, gate (the clock
# input of a clock gate), register (a register's clock) or other.
proc clock_pin_kind {master pin_name} {
  global clock_pin_kinds
  set key [$master getName]/$pin_name
  if {[info exists clock_pin_kinds($key)]} {
    return $clock_pin_kinds($key)
  }
  set kind other
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
  if {$cell eq "" || $lib_pin eq ""} {
    error "no Liberty for $key"
  }
  if {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } elseif {[get_property $lib_pin is_register_clock]} {
    set kind register
  } elseif {[$master isSequential] && [get_property $lib_pin is_clock]} {
    set kind gate
  }
  set clock_pin_kinds($key) $kind
  return $kind
}

# The network below a clock root net, through buffers, inverters and clock
# gates. Returns a dict with
#   nets       net -> {parent net, inverted}
#   gates      clock gate input iterms
#   registers  {iterm inverted} for every register clock pin
#   others     input iterms of any other cell on a clock net
# Macro clock pins are left out.
proc clock_network {root} {
  set nets [dict create $root [list {} 0]]
  set gates {}
  set registers {}
  set others {}
  set pending [list $root]
  while {$pending ne {}} {
    set pending [lassign $pending net]
    set inverted [lindex [dict get $nets $net] 1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set kind [clock_pin_kind $master [[$iterm getMTerm] getName]]
      switch $kind {
        register {
          lappend registers [list $iterm $inverted]
          continue
        }
        other {
          lappend others $iterm
          continue
        }
        gate {
          lappend gates $iterm
        }
      }
      set below [expr {$inverted ^ ($kind eq "inverter")}]
      foreach output [$inst getITerms] {
        set output_net [$output getNet]
        if {[$output isOutputSignal] && $output_net ne "NULL" && ![dict exists $nets $output_net]} {
          dict set nets $output_net [list $net $below]
          lappend pending $output_net
        }
      }
    }
  }
  return [dict create nets $nets gates $gates registers $registers others $others]
}

# PIN SIDES
# Lane ports on the west edge, every other signal port on the north edge.
# Returns the west pins as {y name}.
proc check_pin_sides {block} {
  set die [$block getDieArea]
  set west_pins {}
  set misplaced {}
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_ports
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {$bpins eq {}} {
      lappend misplaced "$name has no pin"
      continue
    }
    set box [[lindex $bpins 0] getBBox]
    if {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box yMax] == [$die yMax]} {
      set side north
    } else {
      set side other
    }
    set expected [expr {[regexp {^(hyp|res)\d_} $name] ? "west" : "north"}]
    if {$side ne $expected} {
      lappend misplaced "$name on the $side edge"
    }
    if {$side eq "west"} {
      lappend west_pins [list [expr {([$box yMin] + [$box yMax]) / 2}] $name]
    }
  }
  report_check pin-sides [expr {$misplaced eq {}}] \
    [format "%d signal ports, %d on the west edge, %d misplaced%s" $signal_ports [llength $west_pins] \
      [llength $misplaced] [expr {$misplaced eq {} ? "" : ", first: [lindex $misplaced 0]"}]]
  return $west_pins
}

# WEST PIN ORDER
# North to south: lane 0 to 3, each with hypL_data bit 0 to 95, hypL_valid,
# hypL_ready, resL_data bit 0 to 63, resL_valid, resL_ready.
proc check_pin_order {west_pins} {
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
  set actual_order [lmap entry [lsort -integer -decreasing -index 0 $west_pins] {lindex $entry 1}]
  set first_difference -1
  for {set index 0} {$index < [llength $expected_order]} {incr index} {
    if {[lindex $actual_order $index] ne [lindex $expected_order $index]} {
      set first_difference $index
      break
    }
  }
  report_check pin-order [expr {$first_difference < 0 && [llength $actual_order] == [llength $expected_order]}] \
    [expr {$first_difference < 0 ? "[llength $actual_order] lane pins in order" : \
      "position $first_difference from the north holds [lindex $actual_order $first_difference], expected [lindex $expected_order $first_difference]"}]
}
