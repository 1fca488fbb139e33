[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# clock-domain crossings
# The register side holds a command stable from before it raises the request
# until it sees the acknowledge, and the core holds the read-back word while
# the acknowledge is high, so each word is qualified by the synchronizer of
# the handshake that follows it.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.u_register_side.command_request_q"]
reason = "the command request enters clk through u_reg_if.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.u_core_side.acknowledge_q"]
reason = "the acknowledge returns to reg_clk through u_reg_if.u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.u_core_side.enable_q"]
reason = "the enable bit reaches the status register through u_reg_if.u_enable_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.u_register_side.table_address_q", "u_reg_if.u_register_side.table_data_q",
        "u_reg_if.u_register_side.read_select_q", "u_reg_if.u_register_side.command_op_q",
        "u_reg_if.u_register_side.control_value_q"]
reason = "the command word is held stable while the request is high, and the core takes it only after u_reg_if.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.u_core_side.read_word_q"]
reason = "the read-back word is held while the acknowledge is high, and the register side loads it only after u_reg_if.u_acknowledge_sync"

# resets
[[crossing]]
scheme = "reset"
from = ["u_reg_reset_sync.clear_q[1]"]
modes = ["func"]
reason = "the register reset's asynchronously asserted output drops the command request at the input of u_reg_if.u_request_sync as soon as reg_rst_n falls"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted at once and released through its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode passes each reset pin straight past its synchronizer, so that test patterns control the resets"

# scan inputs into the tiles
# Functional mode holds scan_en at 0, so no scan flop in a tile takes the
# chain input that scan_in feeds, and the SDC leaves those ports untimed
# there. Shift mode times them at 10 ns.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "scan_en is 0 in functional mode, so the tiles' scan flops never take their chain inputs"

# ports that the locked limits leave out, in both modes
[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

# shift mode: the functional budgets stand
[[timing.port]]
name = "op_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.420]
load_ff = 4.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
