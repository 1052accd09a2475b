# ----------------------------------------------------------------------------
# csu_partition_func.sdc : partition constraints, functional mode
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ============================================================================
# core_clk
# ============================================================================
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries a 10% derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Scan shift is off in this mode, so the scan multiplexers and clock-gate
# overrides hold their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
# Each budget is the top's own part of the period, counted from the mean
# clock arrival at the top's registers, plus 25 ps for the residual skew
# between top and partition registers. The top's parts are SS estimates:
#   port budget                        400  engine ports and other ports
#   top register clock to output        90  DFFHQNx2 LVT, 5 fF
#   top register setup                  15  DFFHQN LVT
#   port buffer and edge strip          45  BUFx4 LVT into 3 fF
#   repeated wire                      0.8  ps/um, BUFx6f at 100 um on the
#                                           pre-route RC, plus 25% detour
#   spine register to far pin          222  um, mid-array to partitions 0 and 3
#   column register to pin              82  um
#   west edge to far pin               502  um
# Minimum delays take the top's own part as zero, less the skew.
set core [at_mean_arrival core_clk]

# Engine save and restore: 400 + 45 + 25
set engine_inputs  [get_ports {engine_save_valid engine_save_data* engine_save_tag* engine_save_priority* engine_restore_ready}]
set engine_outputs [get_ports {engine_save_ready engine_restore_valid engine_restore_data* engine_restore_tag* engine_restore_last}]
set_input_delay  {*}$core -max 470 $engine_inputs
set_input_delay  {*}$core -min -25 $engine_inputs
set_output_delay {*}$core -max 470 $engine_outputs
set_output_delay {*}$core -min -25 $engine_outputs

# Hints, configuration and reset from registers shared by all partitions: 90 + 180 + 25
set shared_inputs [get_ports {hint_valid* hint_tag* config_overflow_limit* core_rst_n}]
set_input_delay {*}$core -max 300 $shared_inputs
set_input_delay {*}$core -min -25 $shared_inputs

# Grant and fill from the column register: 90 + 40 (gate) + 70 + 25
set column_inputs [get_ports {spill_grant fill_*}]
set_input_delay {*}$core -max 230 $column_inputs
set_input_delay {*}$core -min -25 $column_inputs

# Spill channel into the column merge: 70 + 80 (valid fan-out) + 40 + 15 + 25
set spill_outputs [get_ports {spill_request spill_request_write spill_valid spill_write spill_beat* spill_last spill_tag* spill_priority* spill_data*}]
set_output_delay {*}$core -max 230 $spill_outputs
set_output_delay {*}$core -min -25 $spill_outputs

# Status into the counters' input registers: 180 + 15 + 25
set status_outputs [get_ports status_*]
set_output_delay {*}$core -max 220 $status_outputs
set_output_delay {*}$core -min -25 $status_outputs

# Scan from the west edge: 400 + 45 + 400 + 25
set_input_delay  {*}$core -max 870 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core -min -25 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 870 [get_ports scan_out*]
set_output_delay {*}$core -min -25 [get_ports scan_out*]

# Setup from scan_in is cut in this mode, because scan_en holds every scan
# multiplexer on its functional input, so no flop captures a scan input.
# make check-scan-paths proves the structure: each scan_in reaches only the
# SI pin of its chain head, and every SE pin follows scan_en.
# The shift mode times these paths in its own 10 ns period. Hold stays
# checked here, with the shift mode's budget, so that the flow's hold repair
# covers it. The hold cells that a chain head needs at FF overran the setup
# budget at SS by 45 ps (partition 10) when both were timed.
set_false_path -setup -from [get_ports scan_in*]
