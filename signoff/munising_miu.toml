# ============================================================================
# munising_miu.toml  Sign-off configuration of the top level
# ============================================================================
include = ["signoff/munising_miu.limits.toml", "signoff/munising_miu.power.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/munising_miu/1_synth.v"
odb   = "build/flow/munising_miu/6_final.odb"
gds   = "build/flow/munising_miu/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["flow/sdc/munising_miu.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/munising_miu.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "miu_tile"
lef  = "build/flow/miu_tile/miu_tile.lef"
gds  = "build/flow/miu_tile/6_final.gds"
lib  = { slow = "build/flow/miu_tile/miu_tile_SS.lib", typical = "build/flow/miu_tile/miu_tile_TT.lib", fast = "build/flow/miu_tile/miu_tile_FF.lib" }

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================
# Shift mode keeps the functional budgets on the data ports. The reset comes
# from the traversal side like the jobs, and the scan ports of the shift clock
# keep a third of its period on each side.
[[timing.port]]
name      = "job_*"
modes     = ["shift"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.555]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 3.000]
output_ns = [0.0, 3.000]

[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 2.000]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# In func the SDC takes setup off the scan inputs (flow/sdc/munising_miu.sdc,
# "Scan ports"), so each is an asynchronous input there. Each tile chain's
# input runs from its north port straight to the tile's scan_in pin, which
# the tile's timing view clocks; inside the tile the pin reaches only the SI
# pin of the chain's first flop, which scan_en = 0 leaves unselected, and the
# top bench drives junk on scan_in in func to show that it reaches nothing.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_tile_*.scan_in"]
modes  = ["func"]
reason = "tile chain inputs: in func scan_en = 0 leaves the tile's first chain flop's SI unselected, and the top bench drives junk on scan_in to show it unread; the chains are timed in shift"

# ============================================================================
# Power
# ============================================================================
[power]
# Each SRAM is counted at 2.5 mW on top of its view's own power. The feed
# points are in signoff/munising_miu.power.toml.
macro_mw.fakeram7_256x256 = 2.5
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

# Bits 383:363 of job_data are reserved and ignored (interface
# specification, section 3.1), so the routed netlist leaves them unread.
[[allow]]
what   = "unread_input"
names  = ["job_data[363]", "job_data[364]", "job_data[365]", "job_data[366]", "job_data[367]", "job_data[368]", "job_data[369]", "job_data[370]", "job_data[371]", "job_data[372]", "job_data[373]", "job_data[374]", "job_data[375]", "job_data[376]", "job_data[377]", "job_data[378]", "job_data[379]", "job_data[380]", "job_data[381]", "job_data[382]", "job_data[383]"]
reason = "job_data bits 383:363 are reserved and ignored by the interface specification, section 3.1"
