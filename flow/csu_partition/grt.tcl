# ----------------------------------------------------------------------------
# grt.tcl : global route and repair of csu_partition
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common backend.tcl]
source [setting TECH_SETUP build/tech/asap7.tcl]
set build_dir [setting BUILD_DIR build/csu_partition]
set_thread_count [setting NUM_CORES 4]

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_corners {slow fast}
read_db [setting CTS_ODB $build_dir/5_2_cts.odb]
set ::clock_tree_built 1
read_flow_constraints [setting FUNC_SDC constraints/csu_partition_func.sdc]
set_propagated_clock [all_clocks]
set_flow_rc
set_dont_use [lsearch -all -inline -not -regexp $::dont_use_cells {^(SDF|ICG)}]
pad_cells

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals on M2 to M5 and the tree on M4 and M5. M1 serves only for pin
# access, and the top crosses the partition on M6 and M7.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# The engine pins stand two tracks apart on M3 and M5 along the north edge,
# and their escapes overflowed the vertical gcells there by one track at
# 25% (partition 05). The vertical layers keep 15%.
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15

set congestion_report $build_dir/6_1_grt.congestion.rpt
global_route -congestion_report_file $congestion_report -congestion_iterations 100 -verbose

estimate_parasitics -global_routing
report_corner_slack "routed"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Each round reroutes the nets that repair and legalization touched, which
# moves hold at FF by a few ps, so a round that ends short is repeated.
set hold_margin [setting HOLD_MARGIN 10]
set setup_floor [setting SETUP_FLOOR -30]
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin 40 -cap_margin 10
  repair_timing -setup -verbose
  repair_hold $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report \
    -congestion_iterations 100

  estimate_parasitics -global_routing
  report_corner_slack "round $round"
  if {[sta::worst_slack -max] >= $setup_floor && [sta::worst_slack -min] >= 0} {
    break
  }
}

# A last electrical round. The hold buffers, sizing, legalization and
# rerouting of the rounds above left 30 nets under the 40% slew margin on
# partition 13's global route; one, a BUFx5 75 um from its 16 loads, read
# 285 ps here and 362 ps at sign-off. Hold is repaired again after it.
global_route -start_incremental
repair_design -slew_margin 40 -cap_margin 10
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report \
  -congestion_iterations 100
estimate_parasitics -global_routing
report_corner_slack "electrical"

check_placement -verbose
global_connect
check_supply_pins

# ----------------------------------------------------------------------------
# Reports and gates
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_corner_slack "repaired"
report_clock_arrivals core_clk
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_paths slow 10 $build_dir/6_1_grt.paths.json
report_wire_length -global_route -summary
report_design_area
report_cell_usage

# Detailed routing starts only from a database that it can close.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup < $setup_floor || $hold < 0} {
  write_db $build_dir/6_1_grt.failed.odb
  utl::error FLW 320 [format "worst setup %.1f ps (floor %s), worst hold %.1f ps" \
    $setup $setup_floor $hold]
}

write_stage $build_dir/6_1_grt
