set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

# CORNERS
# Setup is repaired at the slow corner and hold at the fast one, each with
# its own Liberty. The fakerams have a typical view only, which serves both.
define_corners slow fast
set corner_tags {slow SS fast FF}

# A group with two dated files in one corner takes the older, which the
# other corners also have.
proc corner_liberty {platform_dir vt tag} {
  set chosen {}
  foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_2*]] {
    regexp {asap7sc7p5t_([A-Z0-9]+)_} [file tail $file] -> group
    if {![dict exists $chosen $group]} {
      dict set chosen $group $file
    }
  }
  return [dict values $chosen]
}

foreach lib [[ord::get_db] getLibs] {
  set lib_name [$lib getName]
  foreach {corner tag} $corner_tags {
    if {[regexp {^asap7sc7p5t_28_([A-Z]+)_} $lib_name -> vt]} {
      foreach file [corner_liberty $platform_dir $vt $tag] {
        read_liberty -corner $corner $file
      }
    } elseif {[string match fakeram* $lib_name]} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$lib_name.lib
    }
  }
}
set_dont_use $::env(FLOW_DONT_USE)

# PARASITICS
source $platform_dir/setRC.tcl

# The technology LEF gives the cut layers no resistance, so extraction takes
# the platform's via values (kilohms there, ohms in the database).
proc set_via_resistance {} {
  global platform_dir
  set rc [open $platform_dir/setRC.tcl]
  while {[gets $rc line] >= 0} {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $rc
}

# DERATES AND CONSTRAINTS
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
read_sdc $::env(FLOW_SDC)

# SLACK BY CORNER
proc report_corner_slack {label} {
  puts "$label:"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts [format "  %-4s setup %8.1f ps (TNS %10.1f)  hold %8.1f ps (TNS %10.1f)" $corner {*}$figures]
  }
}
