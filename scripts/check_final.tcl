source scripts/check_procs.tcl

set odb_file [input_file FINAL_ODB build/flow/final.odb]
set floorplan_file [input_file FLOORPLAN_ODB build/flow/floorplan.odb]
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $odb_file
set block [[$final_db getChip] getBlock]
set core [$block getCoreArea]
puts "Final check of $odb_file"

proc area {block master} {
  expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}
}

# CELLS BY VT
# Standard cells are every instance but macros, fill and decap cells (CORE
# SPACER), taps and end caps. The Vt is the suffix of the master's name.
set vt_names {L LVT R RVT SL SLVT SRAM SRAM}
set by_vt {}
set unknown {}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cell_count
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> suffix] && [dict exists $vt_names $suffix]} {
    dict incr by_vt [dict get $vt_names $suffix]
  } else {
    lappend unknown [$master getName]
  }
}
set slvt [expr {[dict exists $by_vt SLVT] ? [dict get $by_vt SLVT] : 0}]
set share [expr {$cell_count ? 100.0 * $slvt / $cell_count : 0.0}]
report_check slvt-share [expr {$cell_count > 0 && $unknown eq {} && $share <= 35.0}] \
  [format "%.1f%% of %d standard cells are SLVT (limit 35%%); %s%s" $share $cell_count \
    [join [lmap vt [lsort [dict keys $by_vt]] {format "%s %d" $vt [dict get $by_vt $vt]}] {, }] \
    [expr {$unknown eq {} ? "" : ", [llength $unknown] without a Vt, first [lindex $unknown 0]"}]]

# UTILIZATION
# Standard cells, taps and macros over the core, fill and decap aside. The
# floorplan starts at 52% (CHECK_UTILIZATION gives a derivative's own start),
# and buffering, hold repair and the clock tree add to that, so the final
# figure is only held to 18 points over the start: 70% for lmla.
set start_utilization [expr {[info exists ::env(CHECK_UTILIZATION)] ? double($::env(CHECK_UTILIZATION)) : 52.0}]
set utilization_limit [expr {$start_utilization + 18.0}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $block $master]}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    set tap_area [expr {$tap_area + [area $block $master]}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [area $block $master]}]
  }
}
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
report_check utilization [expr {$utilization <= $utilization_limit}] \
  [format "%.1f%% of %.0f um2 (cells %.0f um2, taps %.0f um2, macros %.0f um2), %g%% at the floorplan, limit %g%%" \
    $utilization $core_area $cell_area $tap_area $macro_area $start_utilization $utilization_limit]

# OUTLINE
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan_core [[[$floorplan_db getChip] getBlock] getCoreArea]
set same_core [expr {[$core xMin] == [$floorplan_core xMin] && [$core yMin] == [$floorplan_core yMin]
  && [$core xMax] == [$floorplan_core xMax] && [$core yMax] == [$floorplan_core yMax]}]
proc outline {block box} {
  format "(%.3f, %.3f) to (%.3f, %.3f) um" [microns $block [$box xMin]] [microns $block [$box yMin]] \
    [microns $block [$box xMax]] [microns $block [$box yMax]]
}
report_check outline $same_core \
  [expr {$same_core ? "core [outline $block $core] as in $floorplan_file" : \
    "core [outline $block $core] differs from [outline $block $floorplan_core] in $floorplan_file"}]

# PINS
check_pin_order [check_pin_sides $block]

# PLACEMENT
set unplaced {}
set fixed 0
set instances 0
foreach inst [$block getInsts] {
  incr instances
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  } elseif {[$inst isFixed]} {
    incr fixed
  }
}
report_check placement [expr {$instances > 0 && $unplaced eq {}}] \
  [format "%d of %d instances unplaced, %d fixed%s" [llength $unplaced] $instances $fixed \
    [expr {$unplaced eq {} ? "" : ", first [lindex $unplaced 0]"}]]

if {$failures} {
  puts "Final check failed: $failures of the checks above"
  exit 1
}
puts "Final check passed"
