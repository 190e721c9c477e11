# Sign-off settings of both revisions and their late changes

# 60,000 cells and six SRAMs: every tool's time-out is tripled
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Port budgets that the specification sets itself, and the shift mode's
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["mbist_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.4]
output_ns = [0.0, 2.4]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["rake_*"]
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["srch_*"]
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["crc_*", "slot_strobe", "frame_strobe"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["tpc_*"]
modes = ["shift"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains in the layout flow"

# Port bits that the interface leaves without a function
[[allow]]
what = "constant_output"
names = ["rake_cmd_data[24]", "rake_cmd_data[25]", "rake_cmd_data[26]", "rake_cmd_data[27]", "rake_cmd_data[28]", "rake_cmd_data[29]", "rake_cmd_data[30]", "rake_cmd_data[31]"]
reason = "reserved bits of the command word, zero by the interface"

[[allow]]
what = "unread_input"
names = ["rake_rep_data[12]", "rake_rep_data[13]", "rake_rep_data[14]"]
reason = "the report's pilot symbol index, informative only by the interface"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through the APB reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.access_ack", "u_config_crossing.access_handshake_request", "u_config_crossing.config_ack", "u_config_crossing.config_loaded", "u_config_crossing.config_request", "u_config_crossing.config_settled"]
reason = "request, acknowledge and status bits of the four-phase handshakes between pclk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.answer", "u_config_crossing.held_configuration", "u_config_crossing.held_wdata", "u_config_crossing.held_addr", "u_config_crossing.held_select", "u_config_crossing.held_kind"]
reason = "held configuration and indirect-access words, loaded only while request and acknowledge are low and taken on the synchronized handshake"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so the reset pins reach the flops directly under the tester's control"
