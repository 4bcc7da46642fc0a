source scripts/check_procs.tcl

set corner_tags {slow SS typical TT fast FF}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {![dict exists $corner_tags $corner]} {
  report_check input 0 "CORNER is '$corner', not one of slow, typical or fast"
  exit 1
}
set odb_file [input_file FINAL_ODB build/flow/final.odb]
set spef_file [input_file FINAL_SPEF build/flow/final.spef]
set sdc_file [input_file FLOW_SDC constraints/func.sdc]

# TIMING SETUP
# The SPEF is read after the SDC, because a port load set after the SPEF is
# not timed until the SPEF is read again.
read_db $odb_file
read_corner_libraries [dict get $corner_tags $corner]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file
set block [ord::get_db_block]
puts "Port skew at the $corner corner of $odb_file with $spef_file"

# REGISTERS BY CLOCK
# Every register must be reached from a clock port through buffers,
# inverters and clock gates, or it would be missing from the mean.
set registers {}
set clock_nets {}
set other_loads 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set network [clock_network [$bterm getNet]]
    foreach entry [dict get $network registers] {
      lassign $entry iterm inverted
      dict set registers [$iterm getInst] [list $clock_name $iterm $inverted]
    }
    lappend clock_nets {*}[dict keys [dict get $network nets]]
    incr other_loads [llength [dict get $network others]]
  }
}
set unclocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [dict exists $registers $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [clock_pin_kind $master [[$iterm getMTerm] getName]] eq "register"} {
      lappend unclocked [$inst getName]
    }
  }
}
report_check clock-tree [expr {$registers ne {} && $unclocked eq {}}] \
  [format "%d registers reached from the clock ports, %d not reached%s; %d other cells on clock nets" \
    [dict size $registers] [llength $unclocked] [expr {$unclocked eq {} ? "" : ", first [lindex $unclocked 0]"}] \
    $other_loads]

# Every clock net must carry parasitics from the SPEF. The report lists each
# driver after one space and, for a partly annotated net, its missing
# loads after two. It also lists dangling outputs of dummy loads and unused
# macro outputs, which are not on clock nets.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set listed {}
set expected {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set expected $section $count
    dict set listed $section {}
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> pin]} {
    dict lappend listed $section $pin
  } elseif {$section eq "partially unannotated" && [regexp {^  \S+$} $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    error "unexpected line in the annotation report: $line"
  }
}
if {[dict size $expected] != 2} {
  error "cannot read the parasitic annotation report"
}
set unannotated {}
dict for {section count} $expected {
  if {[llength [dict get $listed $section]] != $count} {
    error "the annotation report lists [llength [dict get $listed $section]] $section drivers, not $count"
  }
  foreach pin [dict get $listed $section] {
    dict set unannotated $pin $section
  }
}
set bare_clock_nets {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal] && [dict exists $unannotated $driver]} {
      lappend bare_clock_nets "[$net getName] ([dict get $unannotated $driver])"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[dict exists $unannotated [$bterm getName]]} {
      lappend bare_clock_nets "[$net getName] ([dict get $unannotated [$bterm getName]])"
    }
  }
}
report_check clock-parasitics [expr {$clock_nets ne {} && $bare_clock_nets eq {}}] \
  [format "%d of %d clock nets without full parasitics%s" [llength $bare_clock_nets] [llength $clock_nets] \
    [expr {$bare_clock_nets eq {} ? "" : ", first [lindex $bare_clock_nets 0]"}]]

# PORT REGISTERS
# Registers whose data inputs an input port reaches, or whose output reaches
# an output port, through combinational cells only. Clock, reset, scan and
# test ports are left out. A reset synchronizer whose output gates a port
# handshake is a port register like any other.
set skipped_ports {^(core_clk|ahb_hclk|core_rst_n|ahb_hresetn|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$}
set port_registers {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [regexp $skipped_ports $port] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set pending [list [$bterm getNet]]
  set seen {}
  while {$pending ne {}} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        if {[dict exists $registers $inst] && $iterm ne [lindex [dict get $registers $inst] 1]} {
          dict lappend port_registers $inst $port
        }
        continue
      }
      foreach next [$inst getITerms] {
        if {($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
          lappend pending [$next getNet]
        }
      }
    }
  }
}

# CLOCK ARRIVALS
# The arrival of the clock's rising edge at each register's clock pin, which
# is a falling transition where the tree inverts. It is taken midway between
# the early and late arrival, which the 5% derates pull apart.
proc rising_edge_arrival {iterm inverted} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set edge [expr {$inverted ? "fall" : "rise"}]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  if {[info exists ::env(PORT_SKEW_LIMIT)]} {
    set limit $::env(PORT_SKEW_LIMIT)
    if {![string is double -strict $limit] || $limit <= 0} {
      error "PORT_SKEW_LIMIT is '$limit', not a time in ps"
    }
  } else {
    set limit [expr {max(0.05 * $period, 30.0)}]
  }
  set arrivals {}
  dict for {inst entry} $registers {
    lassign $entry register_clock iterm inverted
    if {$register_clock eq $clock_name} {
      dict set arrivals $inst [rising_edge_arrival $iterm $inverted]
    }
  }
  if {[dict size $arrivals] == 0} {
    report_check $clock_name 0 "no registers on this clock"
    continue
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set offsets {}
  dict for {inst ports} $port_registers {
    if {[dict exists $arrivals $inst]} {
      lappend offsets [list [expr {[dict get $arrivals $inst] - $mean}] [$inst getName] [lindex $ports 0]]
    }
  }
  if {$offsets eq {}} {
    report_check $clock_name 0 [format "mean %.1f ps over %d registers, but no port registers" $mean [llength $values]]
    continue
  }
  set ranked [lsort -real -index 0 $offsets]
  set low [lindex $ranked 0 0]
  set high [lindex $ranked end 0]
  set outside 0
  foreach entry $offsets {
    if {abs([lindex $entry 0]) > $limit} {
      incr outside
    }
  }
  report_check $clock_name [expr {$outside == 0}] \
    [format "mean %.1f ps over %d registers (%.1f to %.1f ps); %d port registers from %+.1f to %+.1f ps of the mean, %d beyond %.1f ps" \
      $mean [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [llength $offsets] $low $high $outside $limit]
  set worst [lsort -real -decreasing -index 0 [lmap entry $offsets {list [expr {abs([lindex $entry 0])}] {*}$entry}]]
  foreach entry [lrange $worst 0 4] {
    lassign $entry distance offset name port
    puts [format "      %+7.1f ps  %-60s port %s" $offset $name $port]
  }
}

if {$failures} {
  puts "Port skew at the $corner corner failed: $failures of the checks above"
  exit 1
}
puts "Port skew at the $corner corner passed"
