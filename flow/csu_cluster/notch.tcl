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
}

# Placement and repair can put cells over the hard blockages beside the
# notch (173 in cluster 10), up to 130 um from its face and beyond the
# legalizer's reach, so they are moved to the face before each legalization.
proc clear_notch_sides {} {
  set block [ord::get_db_block]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend keepouts [$blockage getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
      if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax]
          && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
        $inst setLocation [expr {$::face_x - [$box getDX]}] [$box yMin]
        incr moved
        break
      }
    }
  }
  utl::info FLW 423 "$moved cells moved off the spine beside the notch"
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
