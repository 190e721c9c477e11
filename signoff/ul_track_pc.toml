# Sign-off configuration of ul_track_pc

include = "signoff/ul_track_pc.limits.toml"
design = "design.json"
name = "ul_track_pc-$variant"
# 60,000 cells and six SRAMs: every tool's time-out is tripled
patience = 3

[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/ul_track_pc/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ul_track_pc/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ul_track_pc/$variant/6_final.gds"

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

[[fault]]
name = "routing_above_metal5"
patch = "tests/faults/routing_above_metal5.patch"
command = "make check-floorplan"
says = "routing layers are Metal2 to TopMetal1, not Metal2 to Metal5"
needs = ["build/flow/results/ihp-sg13g2/ul_track_pc/base/3_place.odb"]

[[extra_bench]]
top = "ul_track_pc_ctl_tb"
files = ["tb/ul_track_pc_ctl_tb.sv"]
plusargs = ["+test=registers", "+test=resets", "+test=core_sweep", "+test=apb_sweep", "+test=memtest"]
