# ----------------------------------------------------------------------------
# vt_swap.tcl : setup repair by Vt swaps on a routed database
# ----------------------------------------------------------------------------

# Every LVT or RVT cell on the worst path that is not held (dont_touch) is
# swapped for its SLVT twin of the same width, then the next worst path is
# taken, until setup is met or a failing path has nothing left to swap. Pins and outline stay, so the
# routed wires and their parasitics stand. The resizer's own Vt move fails
# here: once it has run, its global router hook crashes on the first swap
# (signal 11 in addDirtyNet), and inside an incremental global route it
# drops the detailed wires of every net that it touches.
proc swap_vt_on_worst_paths {max_rounds} {
  set block [ord::get_db_block]
  set swaps 0
  for {set round 0} {$round < $max_rounds} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq "" || [get_property $path slack] >= 0} {
      break
    }
    set changed 0
    foreach point [get_property $path points] {
      set pin_name [get_full_name [get_property $point pin]]
      if {[string first / $pin_name] < 0} {
        continue
      }
      set inst [$block findInst [file dirname $pin_name]]
      if {$inst eq "NULL"} {
        continue
      }
      set master [$inst getMaster]
      if {[$inst isDoNotTouch]} {
        continue
      }
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
        continue
      }
      set twin [[ord::get_db] findMaster ${stem}SL]
      if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
        continue
      }
      $inst swapMaster $twin
      incr changed
    }
    if {$changed == 0} {
      break
    }
    incr swaps $changed
  }
  return $swaps
}
