# ----------------------------------------------------------------------------
# route.tcl : detailed route and extraction of csu_cluster
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common backend.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] port_budgets.tcl]
source [setting TECH_SETUP build/tech/asap7.tcl]
set build_dir [setting BUILD_DIR build/csu_cluster]
set views [setting PARTITION_VIEWS build/csu_partition/views]

# Detailed routing takes a thread count of its own, eleven (the Makefile's
# stage count) unless ROUTE_THREADS says otherwise, whatever make passes,
# so that a route repeats exactly.
set_thread_count [setting ROUTE_THREADS 11]

# ============================================================================
# Design and constraints
# ============================================================================
read_corners {slow fast}
read_liberty -corner slow $views/csu_partition_slow.lib
read_liberty -corner fast $views/csu_partition_fast.lib
read_db [setting GRT_ODB $build_dir/6_1_grt.odb]
# Read with ideal clocks here, and again on the extracted parasitics, on
# which the SDC chooses the port budgets' register (port_budgets.tcl).
set func_sdc [setting FUNC_SDC constraints/csu_cluster_func.sdc]
read_flow_constraints $func_sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Detailed route
# ============================================================================
# The router's own limit of 64 passes stands: its late passes, which clear
# the last few violations, take a small share of its time.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $build_dir/6_2_route.drc.rpt \
  -drc_report_iter_step 4 \
  -droute_end_iter [setting ROUTE_ITERATIONS 64] \
  -verbose 1

# Extraction drops the router's patches, so the database goes first.
write_stage $build_dir/6_2_route
write_def $build_dir/6_2_route.def

report_wire_length -detailed_route -summary
report_design_area

# ============================================================================
# Extracted timing
# ============================================================================
# The kit has one set of rules, so both corners read the same SPEF, each
# with its own read_spef.
set spef $build_dir/6_2_route.spef
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_flow_constraints $func_sdc
set_propagated_clock [all_clocks]
report_port_references

report_corner_slack "extracted"
report_cluster_slack
report_clock_arrivals core_clk
report_clock_arrivals apb_pclk
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_paths slow 10 $build_dir/6_2_route.paths.json
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
