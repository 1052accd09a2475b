# ----------------------------------------------------------------------------
# csu_cluster_func.sdc : cluster constraints, functional mode
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================
create_clock -name core_clk -period 1111  [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Scan shift is off in this mode, so the scan multiplexers and clock-gate
# overrides hold their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core [at_mean_arrival core_clk]
set apb  [at_mean_arrival apb_pclk]

# ============================================================================
# core_clk interfaces
# ============================================================================
# Engine save and restore
set engine_inputs  [get_ports {engine*_save_valid engine*_save_data* engine*_save_tag* engine*_save_priority* engine*_restore_ready}]
set engine_outputs [get_ports {engine*_save_ready engine*_restore_valid engine*_restore_data* engine*_restore_tag* engine*_restore_last}]
set_input_delay  {*}$core -max 400 $engine_inputs
set_input_delay  {*}$core -min 0   $engine_inputs
set_output_delay {*}$core -max 400 $engine_outputs
set_output_delay {*}$core -min 0   $engine_outputs

# Lookup hints
set_input_delay {*}$core -max 450 [get_ports hint*]
set_input_delay {*}$core -min 0   [get_ports hint*]

# Cluster memory
set memory_inputs  [get_ports {cluster_request_ready cluster_response_valid cluster_response_engine* cluster_response_tag* cluster_response_beat* cluster_response_priority* cluster_response_error cluster_response_data*}]
set memory_outputs [get_ports {cluster_request_valid cluster_request_write cluster_request_engine* cluster_request_tag* cluster_request_beat* cluster_request_priority* cluster_request_data* cluster_response_ready}]
set_input_delay  {*}$core -max 600 $memory_inputs
set_input_delay  {*}$core -min 0   $memory_inputs
set_output_delay {*}$core -max 600 $memory_outputs
set_output_delay {*}$core -min 0   $memory_outputs

# Reset and scan: chains 0 to 35 are the partitions' and the top's core chains
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 400 [get_ports {core_rst_n scan_en}]
set_input_delay  {*}$core -min 0   [get_ports {core_rst_n scan_en}]
set_input_delay  {*}$core -max 400 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# Setup from scan_in is cut in this mode, because scan_en holds every scan
# multiplexer, the partitions' included, on its functional input, so no flop
# captures a scan input. The shift mode times these paths in its own 10 ns
# period, and hold stays checked here. The wire from the west edge to the
# east partitions' scan_in pins alone would miss their 870 ps budget.
# The structure is proved by make check-scan-paths, which finds that scan_in
# reaches only the SI pins of chain heads and the partitions' scan_in pins,
# and that every SE pin and partition scan_en pin follows scan_en.
set_false_path -setup -from [get_ports scan_in*]

# Setup to scan_out is cut in this mode for the same reason: scan_out is
# sampled only while shifting. A partition's chain end in the east column
# reaches the west edge 30 ps after the 400 ps budget once the partition's
# views carry its clock insertion.
# make check-scan-paths proves that each scan_out is driven through buffers
# and inverters only, from the last flop of a chain or from a partition's
# scan_out pin.
set_false_path -setup -to [get_ports scan_out*]

# ============================================================================
# apb_pclk interfaces
# ============================================================================
# APB
set apb_inputs  [get_ports {apb_presetn apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 4000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# Scan chain 36 is the top's APB chain
set_input_delay  {*}$apb -max 400 [get_ports {scan_in[36]}]
set_input_delay  {*}$apb -min 0   [get_ports {scan_in[36]}]
set_output_delay {*}$apb -max 400 [get_ports {scan_out[36]}]
set_output_delay {*}$apb -min 0   [get_ports {scan_out[36]}]

# ============================================================================
# Crossings
# ============================================================================
# Every path between the clocks ends on the first stage of a csu_synchronizer
# or on a held bus that a synchronized handshake qualifies. One core period
# bounds the skew between bits of a held bus, and hold is cut because the
# clocks have no phase relation.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
