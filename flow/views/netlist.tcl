set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
# Taps, end caps, fill and any other cell without a signal pin are left out,
# as in the kit flow's final netlist. Supply pins are left out as well.
set physical_types {COVER* RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    set physical_only [expr {$signal_pins == 0}]
    foreach pattern $physical_types {
      if {[string match $pattern [$master getType]]} {
        set physical_only 1
      }
    }
    if {$physical_only} {
      lappend physical [$master getName]
    }
  }
}

set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $physical} {
    incr kept
  }
}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}

set netlist_file $views_dir/[$block getName].v
write_verilog -remove_cells $physical $netlist_file.tmp
file rename -force $netlist_file.tmp $netlist_file
report_view $netlist_file "$kept instances, $ports ports, [llength $physical] physical-only masters left out"
