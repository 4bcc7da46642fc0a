set eco_build $::env(ECO1_FLOW)
set label $::env(TIMING_LABEL)
read_db $::env(TIMING_ODB)
source flow/corners.tcl
set reports $eco_build/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# EXTRACTION
set_via_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_build/${label}.spef
read_spef -corner slow $eco_build/${label}.spef
read_spef -corner fast $eco_build/${label}.spef
report_corner_slack "$label, extracted"

# SLACK THROUGH THE ROUTED NETS
# Worst setup and hold through each net that the ECO routed again, in this
# database. The ECO database is then held to the start's figures.
set routed [split [string trim [read [open $eco_build/eco1_released_nets.txt]]] \n]
set figures [open $eco_build/${label}_net_slack.txt w]
set slack {}
foreach name $routed {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  foreach corner {slow fast} {
    foreach {side delay} {setup max hold min} {
      # One path end comes back for each path group that the net reaches.
      set paths [find_timing_paths -path_delay $delay -through $net -scenes $corner]
      if {$paths ne ""} {
        set value {}
        foreach path $paths {
          set each [get_property $path slack]
          if {$value eq {} || $each < $value} {
            set value $each
          }
        }
        dict set slack "$corner $side $name" $value
        puts $figures [format "%s %s %s %.1f" $corner $side $name $value]
      }
    }
  }
}
close $figures
report_checks -path_delay min -through [get_nets -quiet $routed] -scenes fast -digits 1 > $reports/${label}_hold_fast.txt
report_checks -path_delay max -through [get_nets -quiet $routed] -scenes slow -digits 1 > $reports/${label}_setup_slow.txt

# HOLD MARGIN
# A path through a routed net keeps the 12 ps hold margin of the 1.0 repair,
# or, where the start was already below it, the start's slack.
if {[info exists ::env(TIMING_START)]} {
  set hold_margin 12.0
  set start {}
  set figures [open $::env(TIMING_START)]
  while {[gets $figures line] >= 0} {
    lassign $line corner side name value
    dict set start "$corner $side $name" $value
  }
  close $figures
  set short {}
  dict for {key value} $slack {
    lassign $key corner side name
    if {$side ne "hold"} {
      continue
    }
    set floor $hold_margin
    if {[dict exists $start $key]} {
      set floor [expr {min($hold_margin, [dict get $start $key] - 0.5)}]
    }
    if {$value < $floor} {
      lappend short [format "%s hold through %s: %.1f ps, floor %.1f ps" $corner $name $value $floor]
    }
  }
  if {$short ne {}} {
    puts [join $short \n]
    error "[llength $short] hold paths through the routed nets are under their floor"
  }
  puts "Hold through every routed net is at the 12 ps margin or at the start's slack"
}
