# ----------------------------------------------------------------------------
# csu_partition.toml : sign-off configuration of the partition
# ----------------------------------------------------------------------------
include = ["signoff/csu_partition.limits.toml", "signoff/csu_partition.budgets.toml"]
design  = "designs/csu_partition.json"

# ============================================================================
# Files
# ============================================================================
# A partial run on an earlier stage names its database with -D odb=PATH,
# and a run on another build its GDS with -D gds=PATH.
[vars]
odb = "build/csu_partition/6_final.odb"
gds = "build/csu_partition/6_final.gds"

[files]
synth = "build/csu_partition/1_synth.v"
odb   = "$odb"
gds   = "$gds"

[[macro]]
name = "fakeram_256x64"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/csu_partition_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csu_partition_shift.sdc"]

# ============================================================================
# Logic
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after synthesis"

# ============================================================================
# Power and IR drop
# ============================================================================
# The partition is fed over its M5 straps, which are its supply pins and
# which the top's M6 straps cross along their whole length, so no sources
# are given. The SRAMs' 3 mW each comes from the limits. Power and drop are
# taken at the typical corner (0.7 V), against which the 0.4% share is set.
[power]
workload = "test=workload"
