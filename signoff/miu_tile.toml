# ============================================================================
# miu_tile.toml  Sign-off configuration of the hardened tile
# ============================================================================
include = "signoff/miu_tile.limits.toml"
design  = "designs/miu_tile.json"
patience = 2

[files]
synth = "build/flow/miu_tile/1_synth.v"
odb   = "build/flow/miu_tile/6_final.odb"
gds   = "build/flow/miu_tile/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["flow/sdc/miu_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/miu_tile.sdc"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# ============================================================================
# Power
# ============================================================================
[power]
workload = "test=workload"
