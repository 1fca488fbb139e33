# sfu_top_1200: Vejle-SFU at 1,200 MHz, eight sfu_tile_1200 partitions and eight table SRAMs
kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the planned 14,000 placed cells of the top's own logic

[limits]
ir_drop_pct = 1.8              # the top's share of the 2.5% per-rail static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0 # each table SRAM
from_ns = "stream_start_ns"    # activity of the sustained stream of the workload run
to_ns = "stream_end_ns"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833              # 1,200 MHz core clock (LPDDR5X-9600 command clock)
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0                # 200 MHz register clock, asynchronous to clk
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_we"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 18

[[goal]]
figure = "bench_ipa_pixels_per_cycle"
min = 32

[[goal]]
figure = "bench_sfu_lanes_per_cycle"
min = 8

[[goal]]
figure = "die_area_um2"
max = 92160                    # the base grade's 480 x 192 um outline

[[goal]]
figure = "power_mw"
max = 126.9                    # stream power: the base grade's 116.3 mW goal with all but the SRAMs' 32 mW scaled by 1,200/1,066
