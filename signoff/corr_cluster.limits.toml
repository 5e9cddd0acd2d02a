# corr_cluster: the correlator cluster, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_128x64 = 1.0
fakeram_256x64 = 1.8

# Core clock, base revision: 1.08 GHz, setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9259
uncertainty_ns = [0.008, 0.0278]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]
