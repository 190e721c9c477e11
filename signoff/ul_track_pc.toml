# Sign-off configuration of ul_track_pc

include = ["signoff/ul_track_pc.limits.toml", "signoff/ul_track_pc.common.toml"]
name = "ul_track_pc-$variant"

# Design and control bench of the RTL in place. A late change names its
# patched copy's instead, and an included file cannot be overridden, so
# they stand in each configuration.
design = "design.json"

# The mutant at rtl/pilot_stats.sv:338, fold_loaded inverted, changes no port
# and survives every run. make proof-fold-loaded proves it equal at the ports.
# The command has no key that excuses a single mutant.
[[extra_bench]]
top = "ul_track_pc_ctl_tb"
files = ["tb/ul_track_pc_ctl_tb.sv"]
plusargs = ["+test=registers", "+test=resets", "+test=core_sweep", "+test=apb_sweep", "+test=read_sweep", "+test=memtest", "+test=alternate", "+test=alternate_resets", "+test=request_resets", "+test=walk_crc", "+test=crc_writes", "+test=crc_read", "+test=memtest_reset", "+test=deferred_reset"]

[vars]
variant = "base"
# Database that the checks read: -D stage=4_cts gives the tree stage, with --only rtl,equiv
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/ul_track_pc/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ul_track_pc/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/ul_track_pc/$variant/6_final.gds"

[[fault]]
name = "routing_above_metal5"
patch = "tests/faults/routing_above_metal5.patch"
command = "make check-floorplan"
says = "routing layers are Metal2 to TopMetal1, not Metal2 to Metal5"
needs = ["build/flow/results/ihp-sg13g2/ul_track_pc/base/3_place.odb"]

# deferred_op without its reset counts a deferral after a core reset that
# fell while one was pending
[[fault]]
name = "deferred_op_reset"
patch = "tests/faults/deferred_op_reset.patch"
command = "make deferred-reset"
says = "register 050 expected 00000000, saw 00000001"

# Both faults damage the final database in place, and the digest is checked
# against the record that make signoff writes before the sign-off run. The
# spare check runs here without its cell-area limit, which the own spare
# check judges, so that the fault is shown on the missing spare alone.
[[fault]]
name = "spare_removed"
build = "openroad -no_splash -exit -threads 1 tests/faults/spare_removed.tcl"
command = "make spare-check SPARE_AREA_LIMIT="
says = "lacks nand2_1"
needs = ["build/flow/results/ihp-sg13g2/ul_track_pc/base/6_final.odb"]

[[fault]]
name = "cell_moved"
build = "openroad -no_splash -exit -threads 1 tests/faults/cell_moved.tcl"
command = "make check-digest"
says = "LAYOUT DIGEST FAIL: base instances differ from the record"
needs = ["build/flow/results/ihp-sg13g2/ul_track_pc/base/6_final.odb", "build/flow/results/ihp-sg13g2/ul_track_pc/base/6_final.gds",
         "build/digest/layout-digest.txt", "build/digest/base/instances.tsv", "build/digest/base/wires.tsv", "build/digest/base/gds.tsv"]

# Targets of release 2.0: the setup margin, hold met, and the clock
# network and total power at most release 1.4's plus 3%
[[goal]]
figure = "setup_slack_ns"
min = 0.065

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "clock_power_mw"
max = 7.06

[[goal]]
figure = "power_mw"
max = 33.74
