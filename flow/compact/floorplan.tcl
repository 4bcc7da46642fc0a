read_db $::env(FLOW_BUILD)/results/1_synth.odb
source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AND MACRO AREA
# Flops are counted at the size of their scan twin, since they are swapped to
# SDFHx1 after this stage.
set flop_masters {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set flop_masters [get_property $cell ref_name] 1
}
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[dict exists $flop_masters [$master getName]]} {
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The die is derived from its area cap, not from a utilization: the core
# keeps 1.0's margin of four rows on each side and the ratio of west to north
# edge, and both core edges are rounded down to the site and row grid, so
# that rounding can only shrink the die. The utilization follows and is
# reported.
set die_cap [expr {double($::env(COMPACT_DIE_CAP))}]
set aspect [expr {double($::env(COMPACT_ASPECT))}]
set variant $::env(COMPACT_VARIANT)
if {$variant ni {paired middle channels}} {
  error "COMPACT_VARIANT must be paired, middle or channels, not $variant"
}
set site [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin [expr {4 * $row_height}]
# (w + 2m)(a w + 2m) = cap, solved for the core width w
set b [expr {2 * $margin * (1 + $aspect)}]
set c [expr {4 * $margin * $margin - $die_cap}]
set exact_width [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set core_width [expr {$site_width * floor($exact_width / $site_width + 1e-9)}]
set core_height [expr {$row_height * floor($aspect * $core_width / $row_height + 1e-9)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
if {$die_width * $die_height > $die_cap} {
  error [format "die %.3f x %.3f um is over the cap of %.0f um2" $die_width $die_height $die_cap]
}

puts [format "Flops counted as SDFHx1: %d" $flop_count]
puts [format "Cell area: %.0f um2, macro area: %.0f um2" $cell_area $macro_area]
puts [format "Die cap %.0f um2, core edges rounded down from %.3f um" $die_cap $exact_width]
puts [format "Core: %.3f x %.3f um (%.0f um2), utilization %.1f%%" $core_width $core_height \
  [expr {$core_width * $core_height}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "Die: %.3f x %.3f um (%.0f um2), west edge %.3f times the north edge" $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$core_height / $core_width}]]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS BY ROLE
# Banks are told apart by their index in the hierarchy. A lane's four
# range-minimum macros are sorted by name, so that the first two form the
# low-end copy and the last two the high-end copy.
set bank_master fakeram7_2048x39
set table_master fakeram_256x128
set banks {}
set tables {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $bank_master} {
    regexp {bank\D*(\d+)} $name -> bank
    dict set banks $bank $name
  } elseif {$master_name eq $table_master} {
    regexp {lane\D*(\d+)} $name -> lane
    dict lappend tables $lane $name
  }
}
if {[dict size $banks] != 4 || [dict size $tables] != 4} {
  error "expected 4 banks and 4 lanes of range-minimum macros, found [dict size $banks] and [dict size $tables]"
}
set bank_width [expr {double([[$db findMaster $bank_master] getWidth]) / $dbu}]
set bank_height [expr {double([[$db findMaster $bank_master] getHeight]) / $dbu}]
set table_width [expr {double([[$db findMaster $table_master] getWidth]) / $dbu}]
set table_height [expr {double([[$db findMaster $table_master] getHeight]) / $dbu}]

# COLUMNS
# From west to east: lane column, range-minimum column, bank column, as in
# 1.0. The variant "channels" widens the channel between the two macros of a
# copy to hold the lane logic that the blocked streets no longer take.
set channel [expr {$variant eq "channels" ? 16.0 : 12.0}]
set spine 20.0
set bank_column [expr {2 * $bank_width + $spine}]
set table_column [expr {4 * $table_width + 2 * $channel}]
set lane_column [expr {$core_width - $table_column - $bank_column}]
puts [format "Variant %s: lane column %.2f um, range-minimum column %.2f um, bank column %.2f um, channel %.2f um" \
  $variant $lane_column $table_column $bank_column $channel]
if {$lane_column < 40.0} {
  error "outline too small: the lane column must be at least 40 um"
}

# place_macro puts the M4 pins on track, rounding to the nearest track, so
# every macro origin is first taken down to the M4 pitch to keep the top
# row inside the core.
set pin_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set x0 $margin
set y0 $margin
set top [expr {$y0 + $core_height}]
set table_x [expr {$x0 + $lane_column}]
set bank_x [expr {$table_x + $table_column}]
set middle [expr {$y0 + $core_height / 2}]
proc on_pitch {y} {
  global pin_pitch
  expr {$pin_pitch * floor($y / $pin_pitch + 1e-9)}
}

# ROWS OF RANGE-MINIMUM MACROS
# Lane 0 is in the north row. The lower edge of each lane's row:
#   paired:   rows 0 and 1 face one street, rows 2 and 3 another, and rows 1
#             and 2 abut at mid height;
#   middle:   rows 0 and 1 abut in the north half, rows 2 and 3 in the south
#             half, and one street at mid height takes every lane's buses;
#   channels: one row at the top of each quarter as in 1.0, with the street
#             under it kept for routing (see the row cut below).
#
# Rows that would abut keep a gap of 20 M4 tracks. The lowest read-data pin
# of a macro lies 0.048 um above its lower edge, and against the M4
# obstruction of a macro abutting below it the router leaves a spacing
# marker at every such pin (8 in the compact's first route).
set gap [expr {20 * $pin_pitch}]
set rows {}
switch $variant {
  paired {
    set row0 [on_pitch [expr {$top - $table_height}]]
    set row1 [expr {[on_pitch $middle] + $pin_pitch + $gap / 2}]
    set row2 [on_pitch [expr {$row1 - $table_height - $gap}]]
    set row3 [expr {$pin_pitch * ceil($y0 / $pin_pitch)}]
    set rows [list $row0 $row1 $row2 $row3]
  }
  middle {
    set row0 [on_pitch [expr {$top - $table_height}]]
    set row1 [on_pitch [expr {$row0 - $table_height - $gap}]]
    set row3 [expr {$pin_pitch * ceil($y0 / $pin_pitch)}]
    set row2 [expr {$pin_pitch * ceil(($row3 + $table_height + $gap) / $pin_pitch)}]
    set rows [list $row0 $row1 $row2 $row3]
  }
  channels {
    set band [expr {$core_height / 4}]
    for {set lane 0} {$lane < 4} {incr lane} {
      lappend rows [on_pitch [expr {$top - $lane * $band - $table_height}]]
    }
  }
}
set streets {}
for {set lane 0} {$lane < 3} {incr lane} {
  set gap [expr {[lindex $rows $lane] - [lindex $rows $lane+1] - $table_height}]
  if {$gap < -1e-6} {
    error "rows of lanes $lane and [expr {$lane + 1}] overlap"
  }
  lappend streets [format %.2f $gap]
}
if {[lindex $rows 0] + $table_height > $top + 1e-6 || [lindex $rows 3] < $y0 - 1e-6} {
  error "a row of range-minimum macros leaves the core"
}
puts [format "Rows of range-minimum macros at y %s um; gaps between rows, north to south: %s um; north strip over the banks %.2f um" \
  [join [lmap y $rows {format %.3f $y}] " "] [join $streets " "] \
  [expr {$top - [on_pitch $middle] - $bank_height}]]

foreach lane [lsort -integer [dict keys $tables]] {
  set y [lindex $rows $lane]
  set x $table_x
  foreach {west east} [lsort -dictionary [dict get $tables $lane]] {
    place_macro -macro_name $west -location [list $x $y] -orientation MY
    set x [expr {$x + $table_width + $channel}]
    place_macro -macro_name $east -location [list $x $y] -orientation R0
    set x [expr {$x + $table_width}]
  }
}

# REACHABILITY BANKS
# Two columns of two, centred on mid height with the spine between them. Pins
# face the spine, and the lower banks are flipped in y so that every bank has
# its read-data pins at mid height.
set west_x $bank_x
set east_x [expr {$bank_x + $bank_width + $spine}]
set upper_y [expr {$pin_pitch * floor($middle / $pin_pitch)}]
set lower_y [expr {$pin_pitch * floor(($upper_y - $bank_height) / $pin_pitch) - $pin_pitch}]
set bank_sites [list \
  [list $west_x $upper_y MY] \
  [list $east_x $upper_y R0] \
  [list $west_x $lower_y R180] \
  [list $east_x $lower_y MX]]
foreach bank [lsort -integer [dict keys $banks]] {
  lassign [lindex $bank_sites $bank] x y orientation
  place_macro -macro_name [dict get $banks $bank] -location [list $x $y] -orientation $orientation
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "%-60s %-5s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}

# ROWS AND TAPS
# Rows are cut 2 um around every macro. In the variant "channels" the rows are
# cut 3.3 um above and below the macros, which takes every row out of the
# 6.45 um streets, so that they carry wires and no cells.
set halo 2.0
set halo_y [expr {$variant eq "channels" ? 3.3 : $halo}]
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo_y

# every row segment, however short, must hold a tap
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set untapped 0
set short 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < 14 * $dbu} {
    incr short
  }
  set tapped 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    incr untapped
  }
}
puts "Rows: [llength [$block getRows]], of which $short under 14 um, $untapped without a tap"
if {$untapped > 0} {
  error "$untapped rows have no tap"
}

# SCAN FLOPS
if {[file exists flow/scan_swap.tcl]} {
  source flow/scan_swap.tcl
}

write_db $::env(FLOW_BUILD)/floorplan.odb
