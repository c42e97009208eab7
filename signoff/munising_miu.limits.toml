# Munising-MIU top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000                        # twice the top's own estimate of 19,000 cells

[limits]
ir_drop_pct = 1.4                    # the top's share of the 2% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"              # M8 and M9 carry the chip's power

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                    # 900 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "job_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_sustained_jobs_per_kcycle"
min = 187.5                          # three jobs every 16 cycles

[[goal]]
figure = "bench_max_uncontended_latency_cycles"
max = 144

[[goal]]
figure = "die_area_um2"
max = 151150                         # outline at RTL freeze: 443.2 x 341.0 um, tiles at 58% and the top at 52%
