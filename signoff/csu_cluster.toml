# ----------------------------------------------------------------------------
# csu_cluster.toml : sign-off configuration of the top
# ----------------------------------------------------------------------------
include  = "signoff/csu_cluster.limits.toml"
design   = "designs/csu_cluster.json"
patience = 4

# ============================================================================
# Files
# ============================================================================
# A partial run on an earlier stage names its database with -D odb=PATH,
# and the partition views that it was built with by -D partition_views=DIR.
# A run on another build names its GDS with -D gds=PATH.
[vars]
odb             = "build/csu_cluster/6_final.odb"
gds             = "build/csu_cluster/6_final.gds"
partition_views = "build/csu_partition/views"

[files]
synth = "build/csu_cluster/1_synth.v"
odb   = "$odb"
gds   = "$gds"

[[macro]]
name = "fakeram_256x64"

# The partition's views are written from its routed database. Its power at
# the top is that of its own sign-off run under build/signoff/csu_partition.
[[macro]]
name = "csu_partition"
lef  = "$partition_views/csu_partition.lef"
gds  = "build/csu_partition/6_final.gds"
lib  = { slow = "$partition_views/csu_partition_slow.lib", fast = "$partition_views/csu_partition_fast.lib", typical = "$partition_views/csu_partition_typical.lib" }

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/csu_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csu_cluster_shift.sdc"]

# ============================================================================
# Crossings between apb_pclk and core_clk
# ============================================================================
# Every crossing is a level of a four-phase handshake or a bus held under
# one, each through a csu_synchronizer. No reset crosses: core_rst_n and
# apb_presetn are synchronous to their own clocks and timed as inputs.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_registers.config_request", "u_apb_registers.read_request",
          "u_config_sync.config_acknowledge", "u_status_sync.read_acknowledge"]
reason = "requests and acknowledges of the configuration and status handshakes, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_registers.config_value", "u_apb_registers.read_index", "u_status_sync.read_word"]
reason = "buses held from before their request or acknowledge rises until it falls, and taken one cycle after it is seen, when every bit has settled"

[[crossing]]
scheme = "synchroniser"
from   = ["u_status_sync.core_active", "u_config_sync.config_ask"]
reason = "core-domain levels that change only at a core reset, read by the APB side to fail a waiting read and to resend the configuration"

# Setup from scan_in is cut in func, which makes the ports asynchronous
# there. scan_en is 0 in that mode, so no scan flop samples them.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_partition_*.scan_in"]
modes  = ["func"]
reason = "scan inputs are sampled only in shift mode, and in func scan_en holds every partition's scan flops on their functional inputs"

# ============================================================================
# Logic
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after synthesis"

[[allow]]
what   = "unread_input"
names  = ["cluster_response_priority"]
reason = "cluster memory returns the priority with every beat, but a fetched context goes to its engine's restore port, which has no priority, so the top does not forward it"

[[allow]]
what   = "unread_input"
names  = ["hint*_data[24]", "hint*_data[25]", "hint*_data[26]", "hint*_data[27]", "hint*_data[28]"]
reason = "bits 28 to 24 of a hint are reserved and ignored"

# ============================================================================
# Power and IR drop
# ============================================================================
# Bumps in rows 50 um apart, symmetric about the die's middle, with the
# rails alternating every 25 um along a row and swapping order from row to
# row, each fed at the M9 straps of its net under its 16 um pad. These are
# the points that flow/csu_cluster/pdn.tcl writes to
# build/csu_cluster/3_pdn_sources.toml, and make signoff fails if they
# differ. Power and drop are taken at the typical corner (0.7 V), against
# which the 1.6% share is set.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 18.900, 12.970],
  ["M9", 62.100, 12.970],
  ["M9", 72.900, 12.970],
  ["M9", 116.100, 12.970],
  ["M9", 170.100, 12.970],
  ["M9", 213.300, 12.970],
  ["M9", 224.100, 12.970],
  ["M9", 267.300, 12.970],
  ["M9", 321.300, 12.970],
  ["M9", 364.500, 12.970],
  ["M9", 375.300, 12.970],
  ["M9", 418.500, 12.970],
  ["M9", 461.700, 12.970],
  ["M9", 472.500, 12.970],
  ["M9", 515.700, 12.970],
  ["M9", 40.500, 62.970],
  ["M9", 94.500, 62.970],
  ["M9", 137.700, 62.970],
  ["M9", 148.500, 62.970],
  ["M9", 191.700, 62.970],
  ["M9", 245.700, 62.970],
  ["M9", 288.900, 62.970],
  ["M9", 299.700, 62.970],
  ["M9", 342.900, 62.970],
  ["M9", 396.900, 62.970],
  ["M9", 440.100, 62.970],
  ["M9", 494.100, 62.970],
  ["M9", 537.300, 62.970],
  ["M9", 548.100, 62.970],
  ["M9", 18.900, 112.970],
  ["M9", 62.100, 112.970],
  ["M9", 72.900, 112.970],
  ["M9", 116.100, 112.970],
  ["M9", 170.100, 112.970],
  ["M9", 213.300, 112.970],
  ["M9", 224.100, 112.970],
  ["M9", 267.300, 112.970],
  ["M9", 321.300, 112.970],
  ["M9", 364.500, 112.970],
  ["M9", 375.300, 112.970],
  ["M9", 418.500, 112.970],
  ["M9", 461.700, 112.970],
  ["M9", 472.500, 112.970],
  ["M9", 515.700, 112.970],
  ["M9", 40.500, 162.970],
  ["M9", 94.500, 162.970],
  ["M9", 137.700, 162.970],
  ["M9", 148.500, 162.970],
  ["M9", 191.700, 162.970],
  ["M9", 245.700, 162.970],
  ["M9", 288.900, 162.970],
  ["M9", 299.700, 162.970],
  ["M9", 342.900, 162.970],
  ["M9", 396.900, 162.970],
  ["M9", 440.100, 162.970],
  ["M9", 494.100, 162.970],
  ["M9", 537.300, 162.970],
  ["M9", 548.100, 162.970],
  ["M9", 18.900, 212.970],
  ["M9", 62.100, 212.970],
  ["M9", 72.900, 212.970],
  ["M9", 116.100, 212.970],
  ["M9", 170.100, 212.970],
  ["M9", 213.300, 212.970],
  ["M9", 224.100, 212.970],
  ["M9", 267.300, 212.970],
  ["M9", 321.300, 212.970],
  ["M9", 364.500, 212.970],
  ["M9", 375.300, 212.970],
  ["M9", 418.500, 212.970],
  ["M9", 461.700, 212.970],
  ["M9", 472.500, 212.970],
  ["M9", 515.700, 212.970],
  ["M9", 40.500, 262.970],
  ["M9", 94.500, 262.970],
  ["M9", 137.700, 262.970],
  ["M9", 148.500, 262.970],
  ["M9", 191.700, 262.970],
  ["M9", 245.700, 262.970],
  ["M9", 288.900, 262.970],
  ["M9", 299.700, 262.970],
  ["M9", 342.900, 262.970],
  ["M9", 396.900, 262.970],
  ["M9", 440.100, 262.970],
  ["M9", 494.100, 262.970],
  ["M9", 537.300, 262.970],
  ["M9", 548.100, 262.970],
]
sources.VSS = [
  ["M9", 45.900, 12.970],
  ["M9", 89.100, 12.970],
  ["M9", 99.900, 12.970],
  ["M9", 143.100, 12.970],
  ["M9", 186.300, 12.970],
  ["M9", 197.100, 12.970],
  ["M9", 240.300, 12.970],
  ["M9", 294.300, 12.970],
  ["M9", 337.500, 12.970],
  ["M9", 348.300, 12.970],
  ["M9", 391.500, 12.970],
  ["M9", 445.500, 12.970],
  ["M9", 488.700, 12.970],
  ["M9", 499.500, 12.970],
  ["M9", 542.700, 12.970],
  ["M9", 13.500, 62.970],
  ["M9", 24.300, 62.970],
  ["M9", 67.500, 62.970],
  ["M9", 121.500, 62.970],
  ["M9", 164.700, 62.970],
  ["M9", 175.500, 62.970],
  ["M9", 218.700, 62.970],
  ["M9", 261.900, 62.970],
  ["M9", 272.700, 62.970],
  ["M9", 315.900, 62.970],
  ["M9", 369.900, 62.970],
  ["M9", 413.100, 62.970],
  ["M9", 423.900, 62.970],
  ["M9", 467.100, 62.970],
  ["M9", 521.100, 62.970],
  ["M9", 45.900, 112.970],
  ["M9", 89.100, 112.970],
  ["M9", 99.900, 112.970],
  ["M9", 143.100, 112.970],
  ["M9", 186.300, 112.970],
  ["M9", 197.100, 112.970],
  ["M9", 240.300, 112.970],
  ["M9", 294.300, 112.970],
  ["M9", 337.500, 112.970],
  ["M9", 348.300, 112.970],
  ["M9", 391.500, 112.970],
  ["M9", 445.500, 112.970],
  ["M9", 488.700, 112.970],
  ["M9", 499.500, 112.970],
  ["M9", 542.700, 112.970],
  ["M9", 13.500, 162.970],
  ["M9", 24.300, 162.970],
  ["M9", 67.500, 162.970],
  ["M9", 121.500, 162.970],
  ["M9", 164.700, 162.970],
  ["M9", 175.500, 162.970],
  ["M9", 218.700, 162.970],
  ["M9", 261.900, 162.970],
  ["M9", 272.700, 162.970],
  ["M9", 315.900, 162.970],
  ["M9", 369.900, 162.970],
  ["M9", 413.100, 162.970],
  ["M9", 423.900, 162.970],
  ["M9", 467.100, 162.970],
  ["M9", 521.100, 162.970],
  ["M9", 45.900, 212.970],
  ["M9", 89.100, 212.970],
  ["M9", 99.900, 212.970],
  ["M9", 143.100, 212.970],
  ["M9", 186.300, 212.970],
  ["M9", 197.100, 212.970],
  ["M9", 240.300, 212.970],
  ["M9", 294.300, 212.970],
  ["M9", 337.500, 212.970],
  ["M9", 348.300, 212.970],
  ["M9", 391.500, 212.970],
  ["M9", 445.500, 212.970],
  ["M9", 488.700, 212.970],
  ["M9", 499.500, 212.970],
  ["M9", 542.700, 212.970],
  ["M9", 13.500, 262.970],
  ["M9", 24.300, 262.970],
  ["M9", 67.500, 262.970],
  ["M9", 121.500, 262.970],
  ["M9", 164.700, 262.970],
  ["M9", 175.500, 262.970],
  ["M9", 218.700, 262.970],
  ["M9", 261.900, 262.970],
  ["M9", 272.700, 262.970],
  ["M9", 315.900, 262.970],
  ["M9", 369.900, 262.970],
  ["M9", 413.100, 262.970],
  ["M9", 423.900, 262.970],
  ["M9", 467.100, 262.970],
  ["M9", 521.100, 262.970],
]

