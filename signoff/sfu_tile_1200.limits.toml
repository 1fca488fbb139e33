# sfu_tile_1200: the evaluator tile of the 1,200 MHz grade, same RTL and outline as sfu_tile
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
period_ns = 0.833              # 1,200 MHz core clock (LPDDR5X-9600 command clock)
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"
max = 5210                     # the base grade's outline, 54 x 96.4 um

[[goal]]
figure = "power_mw"
max = 6.91                     # stream power: eight tiles at this goal, with the SRAMs and the top's own cells scaled by 1,200/1,066 from release 1.1, add up to the top's 126.9 mW
