set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
source scripts/check_procs.tcl

# Routing level of a layer, by name.
proc layer_level {tech name} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}

# DATABASES
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $flow_build/floorplan.odb
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $flow_build/place_global.odb
set block [[$placed_db getChip] getBlock]
set tech [$placed_db getTech]
set core [$block getCoreArea]
puts "Floorplan check of $flow_build/place_global.odb"

# FLOW SETTINGS
# Make variables from flow/config.mk, and the layer ranges that the stage
# scripts give set_routing_layers.
set settings {}
if {[file exists flow/config.mk]} {
  set config [open flow/config.mk]
  while {[gets $config line] >= 0} {
    if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}
set layer_ranges {}
set stage_dir [expr {[info exists ::env(CHECK_STAGE_DIR)] ? $::env(CHECK_STAGE_DIR) : "flow"}]
foreach script [lsort -unique [glob -nocomplain flow/*.tcl $stage_dir/*.tcl]] {
  set file [open $script]
  while {[gets $file line] >= 0} {
    if {[string match *set_routing_layers* $line]} {
      foreach {match kind low high} [regexp -all -inline -- {-(signal|clock)\s+(\w+)-(\w+)} $line] {
        lappend layer_ranges [list [file tail $script] $kind $high]
      }
    }
  }
  close $file
}

# UTILIZATION
# Cell and macro area over core area, taps and end caps aside, measured on the
# floorplan database after the scan swap and before any buffering. The outline
# is rounded to whole sites and rows, so 52% is held to within 1 point. A
# derivative gives its own figure in CHECK_UTILIZATION (the compact's comes
# from its synthesis of the 1.1 sources) and its die cap in CHECK_DIE_MAX.
set target_utilization [expr {[info exists ::env(CHECK_UTILIZATION)] ? double($::env(CHECK_UTILIZATION)) : 52.0}]
set fp_block [[$floorplan_db getChip] getBlock]
set fp_core [$fp_block getCoreArea]
set used 0.0
foreach inst [$fp_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE BLOCK}} {
    set used [expr {$used + [microns $fp_block [$master getWidth]] * [microns $fp_block [$master getHeight]]}]
  }
}
set core_area [expr {[microns $fp_block [$fp_core dx]] * [microns $fp_block [$fp_core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
report_check utilization [expr {abs($utilization - $target_utilization) <= 1.0}] \
  [format "%.2f%% of %.0f um2 at the floorplan (target %g%% within 1 point)" $utilization $core_area $target_utilization]

# OUTLINE
set core_width [microns $block [$core dx]]
set core_height [microns $block [$core dy]]
set aspect [expr {$core_height / $core_width}]
report_check outline [expr {abs($aspect - 1.8) <= 0.09}] \
  [format "core %.2f x %.2f um, west edge %.2f times the north edge (1.8 within 5%%)" $core_width $core_height $aspect]
if {[info exists ::env(CHECK_DIE_MAX)]} {
  set die [$block getDieArea]
  set die_area [expr {[microns $block [$die dx]] * [microns $block [$die dy]]}]
  report_check die-area [expr {$die_area <= $::env(CHECK_DIE_MAX)}] \
    [format "die %.3f x %.3f um, %.1f um2 (cap %s um2)" [microns $block [$die dx]] [microns $block [$die dy]] \
      $die_area $::env(CHECK_DIE_MAX)]
}

# MACRO KEEP-OUTS
# Rows are cut around every macro, so no cell can be legalized within 2 um of one.
set keepout [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $keepout && [$row_box xMax] > [$box xMin] - $keepout
        && [$row_box yMin] < [$box yMax] + $keepout && [$row_box yMax] > [$box yMin] - $keepout} {
      lappend intruders "[$row getName] at [$macro getName]"
    }
  }
}
report_check keep-outs [expr {[llength $macros] == 20 && $intruders eq {}}] \
  [format "%d macros, %d rows within 2 um of one%s" [llength $macros] [llength $intruders] \
    [expr {$intruders eq {} ? "" : ", first [lindex $intruders 0]"}]]

# MACRO PIN CLEARANCE
# A macro's signal pin needs room to any other macro for M4 spacing and
# access. With abutting rows the router left a marker at every pin 0.048 um
# from the shared edge, while the read-data pins of 1.0's stacked banks, one
# M4 track apart, stand 0.072 um from the other bank and route clean. That
# clearance is the least allowed.
set least [expr {round(0.072 * [$block getDbUnitsPerMicron])}]
set crowded {}
set closest 1e12
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    foreach other $macros {
      if {$other eq $macro} {
        continue
      }
      set box [$other getBBox]
      set dx [expr {max(0, max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax]))}]
      set distance [expr {max($dx, $dy)}]
      set closest [expr {min($closest, $distance)}]
      if {$distance < $least} {
        lappend crowded "[$macro getName]/[[$iterm getMTerm] getName] near [$other getName]"
      }
    }
  }
}
report_check pin-clearance [expr {$crowded eq {}}] \
  [format "closest macro signal pin %.3f um from another macro (at least %.3f), %d closer%s" \
    [microns $block $closest] [microns $block $least] [llength $crowded] \
    [expr {$crowded eq {} ? "" : ", first [lindex $crowded 0]"}]]

# MACRO ORIENTATION
# The side that a macro's pins face is taken from the placed pin shapes. In
# each band the two macros of a copy face each other (pins east, then west),
# lane 0 in the north. Banks face the spine, and their read-data pins lie
# nearer mid height than their centres.
proc pin_side {macro} {
  set box [$macro getBBox]
  set pin_x 0.0
  set pin_count 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pin_count
  }
  expr {$pin_x / $pin_count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}
}
proc read_data_y {macro} {
  set total 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]]} {
      set pin_box [$iterm getBBox]
      set total [expr {$total + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr count
    }
  }
  expr {$total / $count}
}

set wrong {}
set bands {}
set banks {}
foreach macro $macros {
  set name [$macro getName]
  set master_name [[$macro getMaster] getName]
  if {$master_name eq "fakeram_256x128" && [regexp {lane\\?\[(\d)\\?\].*copy\\?\[(\d)\\?\]} $name -> lane copy]} {
    dict lappend bands $lane [list [[$macro getBBox] xMin] [[$macro getBBox] yMin] $copy $macro]
  } elseif {$master_name eq "fakeram7_2048x39"} {
    lappend banks $macro
  } else {
    lappend wrong "$name is not a known macro"
  }
}
set previous_y 1e12
foreach lane [lsort -integer [dict keys $bands]] {
  set row [lsort -integer -index 0 [dict get $bands $lane]]
  set y [lindex $row 0 1]
  if {$y >= $previous_y} {
    lappend wrong "lane $lane band is not south of lane [expr {$lane - 1}]"
  }
  set previous_y $y
  foreach {west east} $row {
    if {[lindex $west 2] ne [lindex $east 2]} {
      lappend wrong "lane $lane: [[lindex $west 3] getName] and [[lindex $east 3] getName] are not one copy"
    }
    if {[pin_side [lindex $west 3]] ne "east" || [pin_side [lindex $east 3]] ne "west"} {
      lappend wrong "lane $lane copy [lindex $west 2] does not face its channel"
    }
  }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set spine [expr {[tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] xMin}]] \
  + [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] xMax}]]}]
foreach bank $banks {
  set box [$bank getBBox]
  set toward [expr {[$box xMin] + [$box xMax] < $spine ? "east" : "west"}]
  if {[pin_side $bank] ne $toward} {
    lappend wrong "[$bank getName] does not face the spine"
  }
  set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {abs([read_data_y $bank] - $middle) > abs($centre - $middle)} {
    lappend wrong "[$bank getName] has its read data away from mid height"
  }
}
report_check orientation [expr {[dict size $bands] == 4 && [llength $banks] == 4 && $wrong eq {}}] \
  [format "%d bands of range-minimum macros, %d banks%s" [dict size $bands] [llength $banks] \
    [expr {$wrong eq {} ? "" : ", [llength $wrong] faults, first: [lindex $wrong 0]"}]]

# PIN SIDES AND WEST PIN ORDER
check_pin_order [check_pin_sides $block]

# SCAN CHAINS
# Each chain is traced back from scan_out through buffers, inverters and
# lockup latches to its scan_in. Chains are balanced when the shortest is
# within 10% of the longest.
set scan_flops 0
set self_tied 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
      incr self_tied
    }
  }
}
if {$scan_flops == 0} {
  report_check scan-chains 0 "no scan flops: the scan swap has not run"
} elseif {$self_tied == $scan_flops} {
  puts [format "SKIP  %-18s %d scan flops, not stitched yet" scan-chains $scan_flops]
} else {
  set lengths {}
  set broken {}
  set lockups 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set start ""
    while {$start eq ""} {
      if {$length > $scan_flops} {
        set start "a loop"
        break
      }
      set driver ""
      foreach source [$net getBTerms] {
        if {[$source getIoType] eq "INPUT"} {
          set start [$source getName]
        }
      }
      if {$start ne ""} {
        break
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        set start "undriven net [$net getName]"
        break
      }
      set master_name [[$driver getMaster] getName]
      switch -regexp -- $master_name {
        {^SDFH} { incr length; set pin SI }
        {^DLL} { incr lockups; set pin D }
        {^(BUF|INV|HB)} { set pin A }
        default { set start "[$driver getName] ($master_name)"; break }
      }
      set net [[$driver findITerm $pin] getNet]
    }
    if {$start ne "scan_in\[$chain\]"} {
      lappend broken "scan_out\[$chain\] traces back to $start"
    }
    lappend lengths $length
  }
  set chained [tcl::mathop::+ 0 {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / max($longest, 1)}]
  report_check scan-chains [expr {[llength $lengths] == 8 && $broken eq {} && $chained == $scan_flops && $spread <= 10.0}] \
    [format "%d chains of %d to %d flops (spread %.1f%%), %d of %d scan flops, %d lockup latches%s" \
      [llength $lengths] $shortest $longest $spread $chained $scan_flops $lockups \
      [expr {$broken eq {} ? "" : ", [lindex $broken 0]"}]]
}

# ROUTING LAYERS
# Signals stay on M7 and below: the flow's layer settings, port pins and any
# signal wiring. M8 and M9 carry only supply nets.
set top_signal [layer_level $tech M7]
set faults {}
foreach setting {MAX_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
  if {[dict exists $settings $setting] && [layer_level $tech [dict get $settings $setting]] > $top_signal} {
    lappend faults "$setting is [dict get $settings $setting]"
  }
}
foreach range $layer_ranges {
  lassign $range script kind high
  if {[layer_level $tech $high] > $top_signal} {
    lappend faults "$script routes $kind nets up to $high"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set supply_above 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  if {!$supply && [$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_signal} {
        lappend faults "net [$net getName] on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getRoutingLevel] <= $top_signal} {
        continue
      }
      if {$supply} {
        incr supply_above
      } else {
        lappend faults "special wire of [$net getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
report_check routing-layers [expr {$faults eq {}}] \
  [format "signals on M7 and below (%d layer settings in flow/), %d supply shapes above M7%s" \
    [llength $layer_ranges] $supply_above \
    [expr {$faults eq {} ? "" : ", [llength $faults] faults, first: [lindex $faults 0]"}]]

if {$failures} {
  puts "Floorplan check failed: $failures of the checks above"
  exit 1
}
puts "Floorplan check passed"
