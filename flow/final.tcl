set flow_build $::env(FLOW_BUILD)
set input $flow_build/route.odb
if {[info exists ::env(FINAL_INPUT)] && $::env(FINAL_INPUT) ne ""} {
  set input $::env(FINAL_INPUT)
}
puts "Input database: $input"
read_db $input
set_thread_count $::env(FLOW_THREADS)

set block [ord::get_db_block]

# NET NAMES
# A net that shares its name with an instance can't be written as Verilog.
# insert_buffer gives both the same numbered name when their base names are
# equal, as the clock stage asked for, so such nets take a suffix here.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set suffix 0
    while {[$block findNet ${name}_net$suffix] ne "NULL"} {
      incr suffix
    }
    $net rename ${name}_net$suffix
    incr renamed
  }
}
puts "Nets renamed apart from instances: $renamed"
set reports $flow_build/reports
file mkdir $reports

# ROUTER CHECK
# A check of the whole die at once takes over 40 GB, so the router's checker
# runs on strips of the die. It also reports a few false markers at the edges
# of its own tiles, which is why fill is judged by the markers it adds.
set strip_height [expr {10 * [$block getDbUnitsPerMicron]}]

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
  return $markers
}

proc check_strips {name} {
  global strip_height reports
  set die [[ord::get_db_block] getDieArea]
  set markers {}
  for {set y [$die yMin]} {$y < [$die yMax]} {incr y $strip_height} {
    set top [expr {min($y + $strip_height, [$die yMax])}]
    set file $reports/final_${name}_drc.rpt
    file delete $file
    drt::check_drc -box [list [$die xMin] $y [$die xMax] $top] -output_file $file
    lappend markers {*}[read_markers $file]
  }
  file delete $reports/final_${name}_drc.rpt
  return [lsort $markers]
}

set started [clock seconds]
set before [check_strips routed]
puts "Router check before fill: [llength $before] markers, [expr {[clock seconds] - $started}] s"

# FILL
# The cell list is the platform's FILL_CELLS, passed in by make.
set fill_cells $::env(FINAL_FILL_CELLS)
if {[llength $fill_cells] == 0} {
  error "No fill cells given"
}
foreach cell $fill_cells {
  if {[[ord::get_db] findMaster $cell] eq "NULL"} {
    error "Fill cell $cell is in no library of the database"
  }
}
filler_placement -prefix FILLER_ $fill_cells
check_placement -verbose
global_connect

# Every site of every row must hold a cell, so that each n-well run reaches a tap.
set site_area 0
foreach row [$block getRows] {
  set site [$row getSite]
  incr site_area [expr {[$row getSiteCount] * [$site getWidth] * [$site getHeight]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
if {$cell_area != $site_area} {
  error "Rows are not filled: cells cover $cell_area of $site_area square database units"
}
puts "Rows filled: $site_area square database units"

set started [clock seconds]
set after [check_strips filled]
puts "Router check after fill: [llength $after] markers, [expr {[clock seconds] - $started}] s"

set added {}
foreach marker $after {
  set at [lsearch -exact -sorted $before $marker]
  if {$at < 0} {
    lappend added $marker
  } else {
    set before [lreplace $before $at $at]
  }
}
set added_file [open $reports/final_fill_drc.rpt w]
puts $added_file [join $added \n]
close $added_file
if {[llength $added] > 0} {
  puts [join [lrange $added 0 9] \n]
  error "Fill added [llength $added] router markers, see $reports/final_fill_drc.rpt"
}
puts "Fill added no router marker"

# OUTPUTS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $flow_build/final.odb
write_def $flow_build/final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $flow_build/final.v

# EXTRACTION
# The technology LEF gives the cut layers no resistance. The database holds
# the platform's via values from synthesis on, and they are set again here
# from setRC.tcl (kilohms there, ohms in the database), so that the hand-off
# SPEF does not rest on that. This stage does not load flow/corners.tcl.
set vias_set 0
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
while {[gets $rc line] >= 0} {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    incr vias_set
  }
}
close $rc
if {$vias_set == 0} {
  error "No via resistance read from $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "Via resistances set for extraction: $vias_set cut layers"
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_build/final.spef
