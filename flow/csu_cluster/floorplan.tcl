# ----------------------------------------------------------------------------
# floorplan.tcl : cluster die, partitions, rows and ports
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] ports.tcl]
source [setting TECH_SETUP build/tech/asap7.tcl]
set build_dir [setting BUILD_DIR build/csu_cluster]
set_thread_count [setting NUM_CORES 4]

# Libraries and netlist
read_technology
read_lef [setting PARTITION_VIEWS build/csu_partition/views]/csu_partition.lef
read_verilog [setting NETLIST $build_dir/1_synth.v]
link_design csu_cluster

set block [ord::get_db_block]

# ============================================================================
# Sizes
# ============================================================================
# Every size is in database units and derived from the partition's abstract.

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 8} {
  utl::error FLW 400 "[llength $partitions] partitions in the netlist, 8 expected"
}
set master [[lindex $partitions 0] getMaster]
set partition_width  [$master getWidth]
set partition_height [$master getHeight]

foreach library [[ord::get_db] getLibs] {
  set site_master [$library findSite $::site]
  if {$site_master ne "NULL"} {
    break
  }
}
set row [$site_master getHeight]

# Partition origins and the column pitch (partition plus channel) are
# multiples of 1.728 um, the least common multiple of the 0.054 um site and
# the vertical pitches of M3, M5 and M7, so one abstract sits on the same
# tracks in every column and in both orientations. The channel is the one
# nearest to 10 um.
set grid [ord::microns_to_dbu 1.728]
set column_pitch [expr {round(($partition_width + [ord::microns_to_dbu 10.0]) / double($grid)) * $grid}]
set channel [expr {$column_pitch - $partition_width}]
if {$channel > [ord::microns_to_dbu 12.0]} {
  utl::error FLW 401 "channel [ord::dbu_to_microns $channel] um is wider than 12 um"
}

# Columns
# The west strip is the grid step count nearest to 5.4 um. The east strip is
# wide enough that the notch, one partition plus that strip, is at least its
# planned 135.4 um.
set west_strip [expr {round(5.4 * 1000 / $grid) * $grid}]
set notch_width_min [ord::microns_to_dbu 135.4]
set east_strip [expr {int(ceil(double($notch_width_min - $partition_width) / $grid)) * $grid}]
set die_width [expr {$west_strip + 4 * $partition_width + 3 * $channel + $east_strip}]

# Rows
# The notch is half the spine's height and centred on it, both on whole
# rows, so the spine takes a multiple of four rows. Each half of the spine
# beside the notch must carry the 711 inner-edge nets of its east partition
# on M2, M4 and M6 (about 57 tracks a micron after the router's adjustment),
# which takes 12 um, so the spine is 48.6 um rather than 24 (cluster 10).
if {$partition_height % $row != 0} {
  utl::error FLW 402 "partition height [ord::dbu_to_microns $partition_height] um is not on whole rows"
}
set partition_rows [expr {$partition_height / $row}]
set strip_rows     [expr {round(5.4 * 1000 / $row)}]
set spine_rows     [expr {round([setting SPINE_HEIGHT 48.6] * 1000 / $row / 4) * 4}]
set notch_rows     [expr {$spine_rows / 2}]
if {$notch_rows * $row < [ord::microns_to_dbu 12.0]} {
  utl::error FLW 406 "notch [ord::dbu_to_microns [expr {$notch_rows * $row}]] um is below its 12 um"
}
set die_rows [expr {2 * $strip_rows + 2 * $partition_rows + $spine_rows}]
set die_height [expr {$die_rows * $row}]

set lower_y   [expr {$strip_rows * $row}]
set spine_y   [expr {$lower_y + $partition_height}]
set upper_y   [expr {$spine_y + $spine_rows * $row}]
set notch_x   [expr {$west_strip + 3 * $column_pitch}]
set notch_y   [expr {$spine_y + ($spine_rows - $notch_rows) / 2 * $row}]
set notch_top [expr {$notch_y + $notch_rows * $row}]

puts [format "floorplan: partition %.3f x %.3f um, %d rows" \
  [ord::dbu_to_microns $partition_width] [ord::dbu_to_microns $partition_height] $partition_rows]
puts [format "floorplan: column pitch %.3f um, channel %.3f um, strips west %.3f east %.3f um" \
  [ord::dbu_to_microns $column_pitch] [ord::dbu_to_microns $channel] \
  [ord::dbu_to_microns $west_strip] [ord::dbu_to_microns $east_strip]]
puts [format "floorplan: spine %d rows, notch %.3f x %.3f um at y %.3f to %.3f" \
  $spine_rows [ord::dbu_to_microns [expr {$die_width - $notch_x}]] \
  [ord::dbu_to_microns [expr {$notch_top - $notch_y}]] \
  [ord::dbu_to_microns $notch_y] [ord::dbu_to_microns $notch_top]]
puts [format "floorplan: die %.3f x %.3f um, %d rows" \
  [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height] $die_rows]

# ============================================================================
# Die
# ============================================================================
# The die is a polygon with the notch cut into the east edge, so rows, pins
# and routing keep out of it. The core leaves one row empty along every
# horizontal edge of the die and the notch, because a rail on the edge itself
# gets no vias from the grid, and a few sites empty before the notch's west
# face. Rows keep the same clearance from the partitions below.

set clearance_x [expr {4 * [$site_master getWidth]}]
set clearance_y $row

proc outline {die_width die_height notch_x notch_y notch_top inset_x inset_y} {
  set points {}
  foreach {x y} [list 0 $inset_y $die_width $inset_y \
                   $die_width [expr {$notch_y - $inset_y}] \
                   [expr {$notch_x - $inset_x}] [expr {$notch_y - $inset_y}] \
                   [expr {$notch_x - $inset_x}] [expr {$notch_top + $inset_y}] \
                   $die_width [expr {$notch_top + $inset_y}] \
                   $die_width [expr {$die_height - $inset_y}] 0 [expr {$die_height - $inset_y}]] {
    lappend points [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
  }
  return $points
}
initialize_floorplan -site $::site \
  -die_area  [outline $die_width $die_height $notch_x $notch_y $notch_top 0 0] \
  -core_area [outline $die_width $die_height $notch_x $notch_y $notch_top $clearance_x $clearance_y]
source [file dirname [file dirname $::tech_lef]]/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Partitions
# ============================================================================
# Partitions 0 to 3 are the upper row, west to east, with the engine edge
# north. Partitions 4 to 7 are mirrored about the x axis below them.

foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> index
  set column [expr {$index % 4}]
  set x [expr {$west_strip + $column * $column_pitch}]
  if {$index < 4} {
    set y $upper_y
    set orientation R0
  } else {
    set y $lower_y
    set orientation MX
  }
  place_macro -macro_name [$inst getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -orientation $orientation
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    utl::error FLW 403 "[$inst getName] was moved off its grid origin"
  }
}

# Partition pins on tracks
# Every signal pin of every partition must fall on a track of its layer,
# in the direction across the edge that it stands on.
set off_track 0
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "VERTICAL"} {
      lassign [$tracks getGridPatternX 0] origin count step
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      lassign [$tracks getGridPatternY 0] origin count step
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {($centre - $origin) % $step != 0} {
      incr off_track
    }
  }
}
if {$off_track > 0} {
  utl::error FLW 405 "$off_track partition pins are off their layer's tracks"
}

# ============================================================================
# Rows
# ============================================================================
# Rows remain in the spine and in the strips along every die edge. Segments
# left between two partitions are channel rows and are removed. The abstract
# obstructs M1 to M5 up to its edge, so rails and cells keep the core's
# clearance from it.

cut_rows -halo_width_x [ord::dbu_to_microns $clearance_x] -halo_width_y [ord::dbu_to_microns $clearance_y]
foreach segment [$block getRows] {
  set box [$segment getBBox]
  if {[$box xMin] > 0 && [$box xMax] < $die_width} {
    odb::dbRow_destroy $segment
  }
}
tapcell -distance 25 -tapcell_master $::tapcell -endcap_master $::tapcell \
  -halo_width_x [ord::dbu_to_microns $clearance_x] -halo_width_y [ord::dbu_to_microns $clearance_y]

# Spine beside the notch
# No wire crosses the notch, so logic that serves both partitions of the
# east column must stand west of it, and the two halves of the spine beside
# it are left to the east partitions' wires. Hard blockages keep every cell
# out of them, except for a gap at the partition's clock pin that takes the
# leaf buffer of the partitions' own tree, and a repeater lane along the
# notch's edge. The gap is a soft blockage, so the placer leaves it to that
# buffer.
#
# Repeater lane
# With no cell beside the notch, the nets into partitions 3 and 7 crossed up
# to 130 um of half-spine unbuffered from the notch's face, and 127 pins read
# over the 320 ps slew limit at SS, up to 654.8 ps, where the wire's own
# resistance set the edge (207 um and 63.7 fF behind a BUFx6f, signoff-06).
# LANE_ROWS rows of each half-spine, along the notch's edge, are a soft
# blockage: the global placer keeps logic out of them, and repair and the
# ECO put their repeaters there, at the x where the wire needs them. The
# other rows of the half-spine keep their horizontal tracks for the trunks
# of design review L1; cells in the lane take only their own M1 and M2 pin
# access. The lane is on the notch's side, so the partition pins' vertical
# drops stay clear of it.
set clock_pin [[lindex $partitions 0] findITerm core_clk]
set clock_offset [expr {[[$clock_pin getBBox] xMin] - [[[lindex $partitions 0] getBBox] xMin]}]
set clock_x [expr {$notch_x + $clock_offset}]
set gap [ord::microns_to_dbu 2.0]
set lane_rows [setting LANE_ROWS 8]
set lane [expr {$lane_rows * $row}]
if {$lane_rows < 0 || $lane >= $notch_y - $spine_y} {
  utl::error FLW 407 "repeater lane of $lane_rows rows does not fit the half-spine"
}
set keepouts {}
foreach {bottom top lane_bottom lane_top} [list \
    $spine_y [expr {$notch_y - $lane}] [expr {$notch_y - $lane}] $notch_y \
    [expr {$notch_top + $lane}] $upper_y $notch_top [expr {$notch_top + $lane}]] {
  foreach {left right} [list $notch_x [expr {$clock_x - $gap}] [expr {$clock_x + $gap}] $die_width] {
    create_blockage -region [lmap value [list $left $bottom $right $top] {ord::dbu_to_microns $value}]
    lappend keepouts [list $left $bottom $right $top]
  }
  create_blockage -soft -region [lmap value [list [expr {$clock_x - $gap}] $bottom [expr {$clock_x + $gap}] $top] \
    {ord::dbu_to_microns $value}]
  if {$lane > 0} {
    create_blockage -soft -region [lmap value [list $notch_x $lane_bottom $die_width $lane_top] \
      {ord::dbu_to_microns $value}]
  }
}
puts [format "floorplan: repeater lanes of %d rows beside the notch, y %.3f to %.3f and %.3f to %.3f" \
  $lane_rows [ord::dbu_to_microns [expr {$notch_y - $lane}]] [ord::dbu_to_microns $notch_y] \
  [ord::dbu_to_microns $notch_top] [ord::dbu_to_microns [expr {$notch_top + $lane}]]]

# The strip along the east edge beside partitions 3 and 7 holds no port, and
# the placer put column 3's spill merge there, 135 um from its register.
set east_x [expr {$notch_x + $partition_width}]
create_blockage -region [lmap value [list $east_x 0 $die_width $die_height] {ord::dbu_to_microns $value}]
lappend keepouts [list $east_x 0 $die_width $die_height]

# Taps and end caps under the blockages are removed, since the legalizer's
# check counts a cell over a hard blockage as off its row, and no cell there
# needs them.
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP CORE}} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}

# Every inner row of the clock pin's gap gets a tap of its own, because the
# nearest ones are west of the notch's face. The rows on the partitions'
# edges have no rail to join.
set tap_master [[ord::get_db] findMaster $::tapcell]
set site_width [$site_master getWidth]
set kept {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP CORE}
      && [$box xMax] > $clock_x - $gap && [$box xMin] < $clock_x + $gap} {
    lappend kept [$box yMin]
  }
}
set added 0
foreach segment [$block getRows] {
  set box [$segment getBBox]
  if {[$box xMax] < $clock_x || [$box yMax] > $upper_y - $row || [$box yMin] < $spine_y + $row
      || ([$box yMin] >= $notch_y && [$box yMax] <= $notch_top) || [$box yMin] in $kept} {
    continue
  }
  set x [expr {[$box xMin] + ($clock_x - [$box xMin]) / $site_width * $site_width}]
  set tap [odb::dbInst_create $block $tap_master TAP_NOTCH_GAP_$added]
  $tap setOrient [$segment getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus FIRM
  incr added
}
puts "floorplan: $removed taps and end caps removed beside the notch, $added added in the clock gap"

# Row ends at the blockages
# tapcell ends each row with an end cap, and those under the hard blockages
# are removed above, so a row that now ends at a blockage can reach further
# than the tap distance past its last tap. In signoff-07 a filler in the
# upper lane's top row, at x = 553.7 um beside the east strip's blockage,
# stood 30.888 um from the nearest tap against the 30 um rule. Each stretch
# of a row clear of the hard blockages therefore gets a tap at either end
# that lies more than the tap distance from the stretch's nearest tap.
set tap_distance [ord::microns_to_dbu 25.0]
set tap_width [$tap_master getWidth]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set ended 0
foreach segment [$block getRows] {
  set box [$segment getBBox]
  set stretches [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if {$top <= [$box yMin] || $bottom >= [$box yMax]} {
      continue
    }
    set cut {}
    foreach stretch $stretches {
      lassign $stretch x0 x1
      if {$right <= $x0 || $left >= $x1} {
        lappend cut $stretch
        continue
      }
      if {$left > $x0} {
        lappend cut [list $x0 $left]
      }
      if {$right < $x1} {
        lappend cut [list $right $x1]
      }
    }
    set stretches $cut
  }
  set taps {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    set taps [dict get $taps_by_row [$box yMin]]
  }
  foreach stretch $stretches {
    lassign $stretch x0 x1
    if {$x1 - $x0 < 2 * $tap_width} {
      continue
    }
    set inside [lmap tap $taps {
      if {[lindex $tap 0] >= $x0 && [lindex $tap 1] <= $x1} { set tap } else { continue }
    }]
    # Sites count from the row's origin.
    set first [expr {[$box xMin] + ($x0 - [$box xMin] + $site_width - 1) / $site_width * $site_width}]
    set last [expr {[$box xMin] + ($x1 - $tap_width - [$box xMin]) / $site_width * $site_width}]
    foreach {end x} [list $x0 $first $x1 $last] {
      set near 0
      foreach tap $inside {
        if {abs([lindex $tap 0] - $end) <= $tap_distance || abs([lindex $tap 1] - $end) <= $tap_distance} {
          set near 1
          break
        }
      }
      if {$near} {
        continue
      }
      set tap [odb::dbInst_create $block $tap_master TAP_ROW_END_$ended]
      $tap setOrient [$segment getOrient]
      $tap setLocation $x [$box yMin]
      $tap setPlacementStatus FIRM
      lappend inside [list $x [expr {$x + $tap_width}]]
      incr ended
    }
  }
}
puts "floorplan: $ended taps added at row ends beside the blockages"

# ============================================================================
# Ports
# ============================================================================
# Ports sit on every second track of two layers. Each engine's ports are on
# the outer edge above its partition's engine pins, in the order of those
# pins, so that the wires through the strip do not cross.

foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> index
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[string match engine_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set box [$iterm getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$iterm getNet]]
    }
  }
  set ports {}
  set centre 0
  foreach pin [lsort -integer -index 0 $pins] {
    foreach bterm [[lindex $pin 1] getBTerms] {
      lappend ports [$bterm getName]
    }
    incr centre [lindex $pin 0]
  }
  set centre [expr {$centre / [llength $pins]}]
  if {$index < 4} {
    place_ports $ports north $die_height {M5 M7} $centre 0 $die_width
  } else {
    place_ports $ports south 0 {M5 M7} $centre 0 $die_width
  }
}

# Hints enter on the notch's west face, facing the hint input register.
set hint_ports [port_names hint*]
place_ports $hint_ports notch $notch_x {M4 M6} [expr {($notch_y + $notch_top) / 2}] $notch_y $notch_top

# West edge, centred on the spine from south to north: scan, cluster memory
# responses, clock and reset, cluster memory requests, APB.
set west_ports {}
foreach pattern {scan_* cluster_response_* core_clk core_rst_n cluster_request_* apb_*} {
  lappend west_ports {*}[port_names $pattern]
}
place_ports $west_ports west 0 {M4 M6} [expr {$spine_y + $spine_rows * $row / 2}] 0 $die_height

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 404 "no edge is assigned to [llength $unplaced] ports, first [lindex $unplaced 0]"
}

write_db $build_dir/2_floorplan.odb
