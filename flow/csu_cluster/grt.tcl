# ----------------------------------------------------------------------------
# grt.tcl : global route and repair of csu_cluster
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common backend.tcl]
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] notch.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [setting TECH_SETUP build/tech/asap7.tcl]
set build_dir [setting BUILD_DIR build/csu_cluster]
set views [setting PARTITION_VIEWS build/csu_partition/views]
set_thread_count [setting NUM_CORES 4]

# ============================================================================
# Design and constraints
# ============================================================================
read_corners {slow fast}
read_liberty -corner slow $views/csu_partition_slow.lib
read_liberty -corner fast $views/csu_partition_fast.lib
read_db [setting CTS_ODB $build_dir/5_2_cts.odb]
set ::clock_tree_built 1
read_flow_constraints [setting FUNC_SDC constraints/csu_cluster_func.sdc]
set_propagated_clock [all_clocks]
set_cluster_rc
set_dont_use [lsearch -all -inline -not -regexp $::dont_use_cells {^(SDF|ICG)}]
pad_cells
notch_geometry

# ============================================================================
# Global route
# ============================================================================
# Signals on M2 to M7 and the trees on M4 to M7. The partitions' abstracts
# obstruct M1 to M5, so over them the top has M6 and M7 alone. M1 serves
# only for pin access, and M8 and M9 carry power. M6 and M7 keep every
# track, since the east column's buses must cross the east partitions on
# them to pass the notch; with 15% below that and none above, the first
# route's overflow fell from 64,910 to 44,256 (cluster 09).
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 [setting GRT_ADJUSTMENT 0.15]
set_global_routing_layer_adjustment M6-M7 [setting GRT_UPPER_ADJUSTMENT 0.0]

# A route with overflow is an error unless GRT_ALLOW_CONGESTION is set,
# which serves only to carry a trial on to detailed routing.
set congestion_flags {}
if {[setting GRT_ALLOW_CONGESTION 0]} {
  lappend congestion_flags -allow_congestion
}
set congestion_report $build_dir/6_1_grt.congestion.rpt
global_route -congestion_report_file $congestion_report \
  -congestion_iterations [setting GRT_ITERATIONS 100] -verbose {*}$congestion_flags

estimate_parasitics -global_routing
report_corner_slack "routed"

# ============================================================================
# Repair
# ============================================================================
# Repair reroutes every net that it touches as it goes. A buffer that it
# puts over a partition or over a hard blockage beside the notch has no
# layer below M6 for its pins, so while the router must remove overflow,
# each later reroute ran its rip-up rounds and then the router's own
# legalization, which cannot reach that far and stopped on the buffer
# (DPL-0036 after about 50 minutes in repair_design, cluster 12). Repair
# therefore runs with congestion allowed, its cells are legalized here after
# each step, and the closing incremental route removes the overflow.
proc legalize_repairs {} {
  # Repair buffers long wires where they run over a partition, up to 54 um
  # from the nearest row.
  clear_notch_sides
  detailed_placement -max_displacement {150 60}
}

# Hold that repair leaves
# At signoff-12's global route, repair left cluster_request_ready's paths
# into read_pointer[0] and write_pointer[0] and [1] at -5.4 to -3.5 ps at
# FF with 41.6 to 79.1 ps of setup (RSZ-0064), and the stage stopped on
# its hold gate. A scratch repair of that database at a margin of 0 did no
# better (RSZ-0066). Each endpoint still short gets the smallest of a
# BUFx2 and the HB cells at its pin that meets hold and keeps setup met, a
# BUFx2 there gave +6.1 to +8.2 ps. Endpoints with under 40 ps of setup,
# about what a BUFx2 and its wire cost at SS, are left.
proc mend_short_hold {} {
  set cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set paths [sta::find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0]
  set names [lmap path $paths {get_full_name [$path pin]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach name $names {
    set pin [get_pins $name]
    if {[get_property $pin slack_min] >= 0 || [get_property $pin slack_max] < 40} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set inst [insert_buffer -buffer_cell [lindex [get_lib_cells [lindex $cells 0]] 0] \
      -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_short_$count -net_name hold_short_net_$count]
    set kept [lindex $cells 0]
    foreach cell [lrange $cells 1 end] {
      if {[get_property $pin slack_min] >= 0} {
        break
      }
      replace_cell $inst [lindex [get_lib_cells $cell] 0]
      if {[get_property $pin slack_max] < 0} {
        replace_cell $inst [lindex [get_lib_cells $kept] 0]
        break
      }
      set kept $cell
    }
    utl::info FLW 533 [format "%s: %s, hold %.1f ps, setup %.1f ps" $name $kept \
      [get_property $pin slack_min] [get_property $pin slack_max]]
    incr count
  }
  return $count
}

# Each round reroutes the nets that repair and legalization touched, which
# moves hold at FF by a few ps, so a round that ends short is repeated once.
# A third round's incremental route stopped on an edge usage of 65,535
# (GRT-0229, cluster 10), so there are two rounds at most.
set hold_margin [setting HOLD_MARGIN 10]

# Column 3's partition clock runs past the notch and came out 11 ps (SS)
# and 16 ps (FF) later once routed than at global route, against 5 and 10
# ps for the other columns, which left hold at FF -11.7 ps on partition 3's
# save inputs (cluster 14). Those partitions' inputs get 15 ps more hold
# margin while the repair runs.
set east_pins [get_pins {u_partition_3/core_clk u_partition_7/core_clk}]
set east_margin [setting EAST_HOLD_MARGIN 15]
set_clock_uncertainty -hold [expr {8 + $east_margin}] $east_pins
set setup_floor [setting SETUP_FLOOR -30]
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental -allow_congestion
  repair_design
  legalize_repairs

  repair_timing -setup -verbose
  repair_hold $hold_margin
  if {[sta::worst_slack -min] < 0} {
    utl::info FLW 534 "[mend_short_hold] endpoints given a buffer for the hold that repair left"
  }
  legalize_repairs

  global_route -end_incremental -congestion_report_file $congestion_report \
    -congestion_iterations [setting GRT_ITERATIONS 100] {*}$congestion_flags

  estimate_parasitics -global_routing
  report_corner_slack "round $round"
  if {[sta::worst_slack -max] >= $setup_floor && [sta::worst_slack -min] >= 0} {
    break
  }
}

unset_clock_uncertainty -hold $east_pins

check_placement -verbose
global_connect
check_supply_pins

# ============================================================================
# Reports and gates
# ============================================================================
estimate_parasitics -global_routing
report_corner_slack "repaired"
report_cluster_slack
report_clock_arrivals core_clk
report_clock_arrivals apb_pclk
report_check_types -max_slew -max_capacitance -max_fanout
report_partition_budgets
report_request_ready $build_dir/6_1_grt.request_ready.rpt
report_worst_paths slow 10 $build_dir/6_1_grt.paths.json
report_wire_length -global_route -summary
report_design_area
report_cell_usage

# Detailed routing starts only from a database that it can close.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup < $setup_floor || $hold < 0} {
  write_db $build_dir/6_1_grt.failed.odb
  utl::error FLW 530 [format "worst setup %.1f ps (floor %s), worst hold %.1f ps" \
    $setup $setup_floor $hold]
}

write_stage $build_dir/6_1_grt
