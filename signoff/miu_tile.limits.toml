# Munising-MIU tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 56000                        # twice the tile estimate of 28,000 cells

[limits]
ir_drop_pct = 0.6                    # the tile's share of the 2% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
