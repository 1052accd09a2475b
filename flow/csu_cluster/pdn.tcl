# ----------------------------------------------------------------------------
# pdn.tcl : cluster power grid and supply points
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common stage.tcl]
source [setting TECH_SETUP build/tech/asap7.tcl]
set build_dir [setting BUILD_DIR build/csu_cluster]
set_thread_count [setting NUM_CORES 4]

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Cluster grid
# ============================================================================
# Rails and M5 straps feed the cells in the spine and strips. M6 crosses the
# partitions' M5 straps, which are their supply pins. The M8 and M9 mesh is
# sized for the SRAM bands at the partitions' outer edges, which draw about
# 2.2 W/mm2, so that the top's share of the drop stays within 1.6%.

define_pdn_grid -name cluster -voltage_domains CORE -pins M9
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12  -pitch 5.4  -offset 1.35
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -pitch 5.4  -offset 1.35
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid cluster -layer M8 -width 1.6   -pitch 10.8 -offset 2.7
add_pdn_stripe -grid cluster -layer M9 -width 1.6   -pitch 10.8 -offset 2.7

add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M7 M8}

# Default via arrays break the V6 and V8 cut spacing of the sign-off deck.
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partitions
# ============================================================================
# The halo keeps the cluster grid's M5 straps 4 sites clear of the
# partitions' sides. Above and below a partition it is 0: the rows already
# keep one row's clearance, and pdngen cuts a strap short of the halo by more
# than the halo, so with 0.27 um there the straps ended at the second rail
# of the spine, and its first and last rails, at 113.94 and 162.0 um, were
# fed only at the channels between the columns, 135 um apart. In signoff-07
# a clock buffer in the middle of such a span read 1.80% of static VDD drop
# against 1.6% (stray_clock_buffer_18 above partition 5). With 0 the straps
# end 0.247 um from the abstract's edge, at the via to that rail.

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells csu_partition \
  -orient {R0 MX} -halo {0.216 0.0 0.216 0.0}
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen

check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build_dir/3_pdn.odb

# ============================================================================
# Supply points
# ============================================================================
# Until the chip's bump map is fixed, bumps stand in rows 50 um apart, placed
# symmetrically about the die's middle so that both SRAM bands, at the outer
# edges, have a row of each rail over them. Along a row the rails alternate
# every 25 um, and the order swaps from row to row, so each rail has a 50 um
# pitch in both axes and a bump within 25 um of either end of the die. With
# bumps on the square lattices of the shorter die, the static estimate gave
# 2.5% on both rails against the top's 1.6% share, worst at the corners. A
# bump counts only with its 16 um pad wholly on the die and clear of the
# notch, and it feeds every M9 strap of its net under the pad, at the pad's
# centre line.

set die [$block getDieArea]
set notch {}
set corners [[$block getDieAreaPolygon] getPoints]
for {set k 0} {$k < [$corners size]} {incr k} {
  set point [$corners get $k]
  if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax]} {
    lappend notch [list [$point getX] [$point getY]]
  }
}
set notch_x   [lindex $notch 0 0]
set notch_y   [tcl::mathfunc::min [lindex $notch 0 1] [lindex $notch 1 1]]
set notch_top [tcl::mathfunc::max [lindex $notch 0 1] [lindex $notch 1 1]]

set bump_pitch [ord::microns_to_dbu 50.0]
set pad        [ord::microns_to_dbu 16.0]
set middle_x   [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y   [expr {([$die yMin] + [$die yMax]) / 2}]

# Positions from the middle outwards that keep a whole pad on the die
proc bump_positions {first low high pitch pad} {
  set start [expr {$first - int(floor(double($first - $low - $pad / 2) / $pitch)) * $pitch}]
  set positions {}
  for {set value $start} {$value + $pad / 2 <= $high} {incr value $pitch} {
    lappend positions $value
  }
  return $positions
}

set rows [bump_positions [expr {$middle_y + $bump_pitch / 2}] [$die yMin] [$die yMax] $bump_pitch $pad]
set sources [open $build_dir/3_pdn_sources.toml w]
puts $sources "# Supply points of csu_cluster, written by flow/csu_cluster/pdn.tcl"
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  set points {}
  set bumps 0
  foreach y $rows {
    set row [lsearch $rows $y]
    set shift [expr {($net eq "VDD") == ($row % 2 == 0) ? -$bump_pitch / 4 : $bump_pitch / 4}]
    foreach x [bump_positions [expr {$middle_x + $shift}] [$die xMin] [$die xMax] $bump_pitch $pad] {
      set left [expr {$x - $pad / 2}]
      set right [expr {$x + $pad / 2}]
      set bottom [expr {$y - $pad / 2}]
      set top [expr {$y + $pad / 2}]
      if {$right > $notch_x && $top > $notch_y && $bottom < $notch_top} {
        continue
      }
      incr bumps
      foreach strap $straps {
        lassign $strap centre strap_left strap_right strap_bottom strap_top
        if {$strap_left >= $left && $strap_right <= $right && $strap_bottom <= $y && $strap_top >= $y} {
          lappend points [list $y $centre]
        }
      }
    }
  }
  set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
  set entries {}
  foreach point $points {
    lassign $point y x
    lappend entries [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts $sources "sources.$net = \[\n  [join $entries ",\n  "],\n\]"
  puts "pdn: $net fed by $bumps bumps at [llength $points] points"
}
close $sources
