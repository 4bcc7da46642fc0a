# Flops and every cell with five or more signal pins take one site of padding
# on each side. Clock gates and latches count as flops here.
proc padded_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock] || [$master isEndCap] || [$master isFiller]} {
        continue
      }
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {[$master isSequential] || $signal_pins >= 5} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

proc pad_cells {} {
  set_placement_padding -masters [padded_masters] -left 1 -right 1
}
