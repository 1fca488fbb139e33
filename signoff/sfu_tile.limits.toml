# sfu_tile: one of the eight identical evaluator tiles of Vejle-SFU
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the planned 24,000 placed cells

[limits]
ir_drop_pct = 0.7              # the tile's share of the 2.5% per-rail static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
