# ----------------------------------------------------------------------------
# hold_cells.tcl : hold repair's delay cells kept through setup repair
# ----------------------------------------------------------------------------

# The resizer sizes a hold repair's delay cells and swaps their Vt like any
# other buffer, and a Vt swap takes them too, so a setup repair that runs
# after hold repair can take back the delay that hold needs wherever setup
# is short. Every HB cell is therefore held (dont_touch) while setup and the
# electrical limits are repaired, and hold is judged again after that
# repair. Returns the cells that this call held, for release_hold_cells.
proc hold_hold_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match HB* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held [list $inst [[$inst getMaster] getName]]
    }
  }
  return $held
}

# Frees the cells again and reports how many kept their master.
proc release_hold_cells {held} {
  set changed 0
  foreach pair $held {
    lassign $pair inst master
    $inst setDoNotTouch 0
    if {[[$inst getMaster] getName] ne $master} {
      incr changed
    }
  }
  utl::info FLW 580 "[llength $held] hold delay cells held through setup repair, $changed of them changed"
}
