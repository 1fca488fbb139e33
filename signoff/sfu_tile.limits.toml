# sfu_tile: one of the eight identical evaluator tiles of Vejle-SFU
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the planned 24,000 placed cells

[limits]
ir_drop_pct = 0.7              # the tile's share of the 2.5% per-rail static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
from_ns = "stream_start_ns"    # activity of the sustained stream of the workload run
to_ns = "stream_end_ns"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.938              # 1,066 MHz core clock
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"
max = 5210                     # outline at 58% utilization, fixed at RTL freeze (54 x 96.4 um)

[[goal]]
figure = "power_mw"
max = 6.46                     # stream power, 10% below release 1.0's 7.18 mW
