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
# Macros
# ============================================================================
# The tile holds no SRAM, but its bench is the top's, whose keyframe store does.
[[macro]]
name = "fakeram7_256x256"

# ============================================================================
# Port budgets
# ============================================================================
# Every link port meets a register at the hub, so each side takes about half
# of the cycle. The reset comes from one hub flop that drives all twelve tiles.
[[timing.port]]
name      = "dn_*"
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "up_*"
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.450]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.600]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 4.000]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.000]

[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 3.000]

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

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
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"
