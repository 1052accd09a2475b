# ----------------------------------------------------------------------------
# place.tcl : placement and timing repair of csu_partition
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
read_db $build_dir/3_pdn.odb
read_constraints [setting FUNC_SDC constraints/csu_partition_func.sdc]
set_flow_rc

# The last routed build's clock arrivals as ideal latencies, so that
# placement sees the tree's skew (apply_clock_latencies in backend.tcl)
set latency_pins [apply_clock_latencies [setting CLOCK_LATENCIES flow/csu_partition/clock_latencies.txt]]

# Synthesis bars the scan flops and clock gates, which are in place by now,
# so repair may size them.
set_dont_use [lsearch -all -inline -not -regexp $::dont_use_cells {^(SDF|ICG)}]
pad_cells

check_macros
check_constraints

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
buffer_ports
global_placement -timing_driven -routability_driven -density 0.60 \
  -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The func SDC holds scan_en at 0, and repair_design leaves a constant net
# alone, so the scan enable of every flop and clock gate would keep the one
# port buffer as its driver. The case is lifted while the net is buffered.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]

# Extracted edges on long nets of wide fanout came out up to 1.6 times the
# estimate (435 ps against 275 ps at global route, partition 10), while no
# net estimated under 200 ps passed the 320 ps limit. Every stage before
# routing therefore repairs to 40% under the limit.
repair_design -slew_margin 40 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Setup only. Hold is repaired once the clock tree is built.
repair_timing -setup -verbose

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring_repeatable $build_dir
check_placement -verbose
check_macros

global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constraints

report_worst_slack -max
report_wns -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_paths slow 10 $build_dir/4_place.paths.json
report_design_area
report_cell_usage

# The stage's SDC is the committed one, without the latencies
unset_clock_latency $latency_pins
write_stage $build_dir/4_place
