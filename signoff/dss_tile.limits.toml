# dss_tile: the decode-row and sample-lane partition, placed eight times
kind = "block"
kit = "asap7"
cells = 48000                       # ceiling: twice the 24,000-cell estimate

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943                   # 1.06 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.028]     # hold, setup

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.6                   # the tile's share of 3% per rail; the top holds 2.4%
