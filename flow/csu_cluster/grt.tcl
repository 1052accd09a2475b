# ----------------------------------------------------------------------------
# grt.tcl : global route and repair of csu_cluster
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common backend.tcl]
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] notch.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] .. common hold_cells.tcl]
source [file join [file dirname [info script]] port_budgets.tcl]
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
# The SDC is read here with ideal clocks, so that it sets no port budget
# register, and again once global routing has given the parasitics on which
# it chooses that register (port_budgets.tcl).
set func_sdc [setting FUNC_SDC constraints/csu_cluster_func.sdc]
read_flow_constraints $func_sdc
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
# them to pass the notch; 15% is kept free below them for the router's
# repairs.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 [setting GRT_ADJUSTMENT 0.15]
set_global_routing_layer_adjustment M6-M7 [setting GRT_UPPER_ADJUSTMENT 0.0]

# A route with overflow is an error unless GRT_ALLOW_CONGESTION is set,
# which serves only to carry an experiment on to detailed routing.
set congestion_flags {}
if {[setting GRT_ALLOW_CONGESTION 0]} {
  lappend congestion_flags -allow_congestion
}
set congestion_report $build_dir/6_1_grt.congestion.rpt
global_route -congestion_report_file $congestion_report \
  -congestion_iterations [setting GRT_ITERATIONS 100] -verbose {*}$congestion_flags

estimate_parasitics -global_routing
set ::clock_tree_built 1
read_flow_constraints $func_sdc
set_propagated_clock [all_clocks]
report_port_references
report_corner_slack "routed"

# ============================================================================
# Repair
# ============================================================================
# Repair reroutes every net that it touches as it goes. A buffer that it
# puts over a partition or over a hard blockage beside the notch has no
# layer below M6 for its pins, so while the router must remove overflow,
# each later reroute runs its rip-up rounds and then the router's own
# legalization, which cannot reach that far and stops on the buffer
# (DPL-0036). Repair therefore runs with congestion allowed, its cells are legalized here after
# each step, and the closing incremental route removes the overflow.
proc legalize_repairs {} {
  # Repair buffers long wires where they run over a partition, up to 54 um
  # from the nearest row.
  clear_notch_sides
  detailed_placement -max_displacement {150 60}
}

# Each round reroutes the nets that repair and legalization touched, which
# moves hold at FF by a few ps, so a round that ends short is repeated once.
# A third round's incremental route can stop on an edge usage of 65,535
# (GRT-0229), so there are two rounds at most.
set hold_margin [setting HOLD_MARGIN 10]

# Column 3's partition clock runs past the notch and comes out about 6 ps
# (SS) and 6 ps (FF) later once routed, relative to global route, than the
# other columns' clocks, which takes hold from partition 3's and 7's save
# inputs. Those partitions' inputs get 15 ps more hold margin while the
# repair runs.
set east_pins [get_pins {u_partition_3/core_clk u_partition_7/core_clk}]
set east_margin [setting EAST_HOLD_MARGIN 15]
set_clock_uncertainty -hold [expr {8 + $east_margin}] $east_pins
set setup_floor [setting SETUP_FLOOR -30]
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental -allow_congestion
  set held_delays [hold_hold_cells]
  repair_design
  legalize_repairs

  repair_timing -setup -verbose
  release_hold_cells $held_delays
  repair_hold $hold_margin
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

# Detailed routing starts only from a database that it can close. Hold
# within HOLD_FLOOR is left to the ECO, which repairs it on the extracted
# wires: repair can leave a few endpoints a few ps short where it finds no
# buffer that keeps their setup (RSZ-0064, RSZ-0066).
set hold_floor [setting HOLD_FLOOR -10]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup < $setup_floor || $hold < $hold_floor} {
  write_db $build_dir/6_1_grt.failed.odb
  utl::error FLW 530 [format "worst setup %.1f ps (floor %s), worst hold %.1f ps (floor %s)" \
    $setup $setup_floor $hold $hold_floor]
}

write_stage $build_dir/6_1_grt
