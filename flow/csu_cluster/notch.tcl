# ----------------------------------------------------------------------------
# notch.tcl : notch geometry and its keep-out for csu_cluster
# ----------------------------------------------------------------------------

# The notch's west face and height, from the die polygon, and the spine's
# middle. The spine is twice the notch's height.
proc notch_geometry {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set corners {}
  set outline [[$block getDieAreaPolygon] getPoints]
  for {set k 0} {$k < [$outline size]} {incr k} {
    set point [$outline get $k]
    if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax]} {
      lappend corners [list [$point getX] [$point getY]]
    }
  }
  set ::notch_x      [lindex $corners 0 0]
  set ::notch_bottom [tcl::mathfunc::min [lindex $corners 0 1] [lindex $corners 1 1]]
  set ::notch_top    [tcl::mathfunc::max [lindex $corners 0 1] [lindex $corners 1 1]]
  set ::spine_middle [expr {($::notch_bottom + $::notch_top) / 2}]
  set ::half_height  [expr {$::notch_top - $::spine_middle}]
  set ::face_x       [expr {$::notch_x - [ord::microns_to_dbu 3.0]}]

  # The repeater lanes are the soft blockages that start at the notch's
  # face, one a side. They end where the east strip's full-height keep-out
  # starts.
  set ::lanes {}
  set ::lane_right [$die xMax]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] == $::notch_x} {
      lappend ::lanes [list [$box yMin] [$box yMax]]
    } elseif {![$blockage isSoft] && [$box xMin] > $::notch_x && [$box yMin] == [$die yMin]} {
      set ::lane_right [expr {min($::lane_right, [$box xMin])}]
    }
  }
}

# The lane for a cell at y beside the notch: the one on its side of the
# spine's middle, as {bottom top}, or empty without lanes.
proc lane_at {y} {
  foreach lane $::lanes {
    lassign $lane bottom top
    if {($bottom > $::spine_middle) == ($y > $::spine_middle)} {
      return $lane
    }
  }
  return {}
}

# Placement and repair can put cells over the hard blockages beside the
# notch (173 in cluster 10), up to 130 um from its face and beyond the
# legalizer's reach, so they are moved before each legalization: a
# repeater beside the notch into the lane on its side at its own x, where
# the wire that it buffers passes, and logic, a repeater that serves both
# sides or any other cell to the notch's face.
proc clear_notch_sides {} {
  set block [ord::get_db_block]
  pull_repeaters_onto_nets
  set keepouts {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend keepouts [$blockage getBBox]
    }
  }
  # Repair computes its repeaters on the straight line from driver to load,
  # which can cross the notch itself.
  set die [$block getDieArea]
  set notch_box [odb::Rect]
  $notch_box init $::notch_x [expr {$::spine_middle - $::half_height}] \
    [$die xMax] [expr {$::spine_middle + $::half_height}]
  lappend keepouts $notch_box
  set moved 0
  set laned 0
  set spine_low  [expr {$::spine_middle - 2 * $::half_height}]
  set spine_high [expr {$::spine_middle + 2 * $::half_height}]
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    # Logic in a lane whose output goes west stands at the face. Placement
    # left column 3's spill merges (AO222) in the upper lane, 37 um east of
    # the face, so that partition 7's outputs ran round the face and back
    # and then 140 um west to their stage registers (signoff-08, -334.8 ps).
    # Logic that drives the partitions' pins, such as the return path's
    # tag registers, stays: at the face, a tag register missed its fill_tag
    # budget by 66 ps at global route (run cluster-24).
    if {[$box xMax] > $::notch_x && ![is_repeater $inst] && [drives_west $inst]} {
      set in_lane 0
      foreach lane $::lanes {
        lassign $lane bottom top
        if {[$box yMax] > $bottom && [$box yMin] < $top} {
          set in_lane 1
          break
        }
      }
      if {$in_lane} {
        $inst setLocation [expr {$::face_x - [$box getDX]}] [$box yMin]
        incr moved
        continue
      }
    }
    foreach keepout $keepouts {
      if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax]
          && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
        set lane [lane_at [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$lane ne {} && [$box xMax] > $::notch_x
            && [$box yMax] > $spine_low && [$box yMin] < $spine_high
            && [is_repeater $inst] && ![serves_both_sides $inst]} {
          lassign $lane bottom top
          set x [expr {max($::notch_x, min([$box xMin], $::lane_right - [$box getDX]))}]
          set y [expr {max($bottom, min([$box yMin], $top - [$box getDY]))}]
          $inst setLocation $x $y
          incr laned
        } else {
          $inst setLocation [expr {$::face_x - [$box getDX]}] [$box yMin]
          incr moved
        }
        break
      }
    }
  }
  utl::info FLW 423 "$moved cells moved off the spine beside the notch to its face, $laned into the repeater lanes"
}

# Repeaters off their nets
# A repeater that stands outside the box of its driver and loads sends its
# net out and back. Two causes made such repeaters, both on column 3's
# nets to the east partitions. A repair buffer beside the notch whose only
# load lay west of the face went into the lane at its own x (place12694 at
# x = 517 um, driving notch_lower_10714725 at 388 um). Repair's long-wire
# buffers over partitions 3 and 7 went to the face at the die's edge
# (wire18805 at y = 270.8 um for a pin at 162.3 um). In signoff-11, 10
# connections ran more than 100 um longer than the straight distance from
# their driver after placement and 36 after the ECO, whose buffers followed
# them: -356.8 ps on fill_data[150]. Each
# placed repeater more than 5 um outside its box goes to the box's nearest
# point before legalization. Repeaters are taken in the order of their
# depth behind the first driver that is not a repeater, so that a chain is
# straightened from its driver: pulled the other way, notch_lower_10714725
# followed place12694 to x = 517 um. Clock nets are left to the trees.
proc pull_repeaters_onto_nets {} {
  set block [ord::get_db_block]
  set tolerance [ord::microns_to_dbu 5.0]
  set repeaters {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [string match CORE* [[$inst getMaster] getType]]
        && [is_repeater $inst]} {
      lappend repeaters [list [repeater_depth $inst] $inst]
    }
  }
  set pulled 0
  foreach entry [lsort -integer -index 0 $repeaters] {
    set inst [lindex $entry 1]
    set xs {}
    set ys {}
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        set clock 1
      }
      # The input's driver and the output's loads
      set input [$iterm isInputSignal]
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && ($input ? [$other isOutputSignal] : [$other isInputSignal])} {
          lassign [$other getAvgXY] found x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq ($input ? "INPUT" : "OUTPUT")} {
          set pin [$bterm getBBox]
          lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
          lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
        }
      }
    }
    if {$clock || [llength $xs] < 2} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set to_x [expr {max([tcl::mathfunc::min {*}$xs], min($x, [tcl::mathfunc::max {*}$xs]))}]
    set to_y [expr {max([tcl::mathfunc::min {*}$ys], min($y, [tcl::mathfunc::max {*}$ys]))}]
    if {abs($to_x - $x) + abs($to_y - $y) > $tolerance} {
      $inst setLocation [expr {$to_x - [$box getDX] / 2}] [expr {$to_y - [$box getDY] / 2}]
      incr pulled
    }
  }
  utl::info FLW 425 "$pulled repeaters moved onto the box of their driver and loads"
}

# Repeaters between a repeater and the first driver before it that is not
# one, up to 16
proc repeater_depth {inst} {
  set depth 0
  while {$depth < 16} {
    set driver ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      break
    }
    set inst $driver
    incr depth
  }
  return $depth
}

# A cell whose outputs have loads and all of them lie west of the notch's
# face. A repeater east of the face is looked through to its own loads, up
# to four stages, since repair buffers a merge's output in the lane.
proc drives_west {inst {depth 0}} {
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      if {[[$other getBBox] xMax] > $::notch_x} {
        set load [$other getInst]
        if {$depth >= 4 || ![is_repeater $load] || ![drives_west $load [expr {$depth + 1}]]} {
          return 0
        }
      }
      incr loads
    }
    foreach bterm [$net getBTerms] {
      if {[[$bterm getBBox] xMax] > $::notch_x} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

# Buffers, inverters and delay cells, one input and one output
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# A cell whose nets reach pins east of the notch's face on the other side
# of the spine's middle serves both east partitions, so it must stand west
# of the face. Nets of more than 64 pins (reset, scan enable) are left out.
proc serves_both_sides {inst} {
  set upper [expr {[[$inst getBBox] yMin] > $::spine_middle}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
      continue
    }
    foreach other [$net getITerms] {
      set box [$other getBBox]
      if {[$box xMax] > $::notch_x && (([$box yMin] + [$box yMax]) / 2 > $::spine_middle) != $upper} {
        return 1
      }
    }
  }
  return 0
}

# Cells in the repeater lanes.
proc count_in_lanes {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {![string match CORE* [[$inst getMaster] getType]] || [$inst getPlacementStatus] ne "PLACED"
        || [[$inst getMaster] getType] eq "CORE_WELLTAP" || [$box xMin] < $::notch_x} {
      continue
    }
    foreach lane $::lanes {
      lassign $lane bottom top
      if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
        incr count
        break
      }
    }
  }
  return $count
}

# Cells east of the notch's face, the partitions' clock leaf buffers
# excepted. Only the gap at the clock pin can hold any.
proc count_beside_notch {} {
  set beside 0
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[string match CORE* [[$inst getMaster] getType]] && [$inst getPlacementStatus] eq "PLACED"
        && [$box xMax] > $::notch_x
        && ![string match partition_clock_leaf_* [$inst getName]]
        && [$box yMax] > $::spine_middle - 2 * $::half_height
        && [$box yMin] < $::spine_middle + 2 * $::half_height} {
      incr beside
    }
  }
  return $beside
}
