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

# Setup only, at the slow corner that binds it.
repair_timing -setup -verbose

# Input hold
# Each input's minimum budget is -25 ps from the reference register, and at
# FF the tree launches that register early and captures a port register
# late, 40.6 ps apart in signoff-11 (149.4 and 190.0 ps at
# move_data[225]). Every input path therefore needs about 55 ps of hold
# delay at FF, which costs three times as much at SS. Left to the tree's
# repair, three HB4 cells put 340 ps at SS on each engine_save_data path,
# and the 54 such endpoints among the 200 worst read 365 ps worse extracted
# than here. The input paths take their hold cells now, on the ideal
# latencies with a margin for that spread, so that placement sees them.
# Paths that a register or an SRAM launches wait for the tree.
set launched [concat [all_registers -clock_pins] [get_pins -hierarchical */u_ram/clk]]
set_false_path -hold -from $launched
repair_hold [setting INPUT_HOLD_MARGIN 40]
unset_path_exceptions -hold -from $launched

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
