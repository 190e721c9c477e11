# Sign-off configuration of the ul_track_pc strip revision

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
variant = "strip"
# Database that the checks read: -D stage=4_cts gives the tree stage, with --only rtl,equiv
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/ul_track_pc/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ul_track_pc/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/ul_track_pc/$variant/6_final.gds"

# The start is the base revision's final database, not its netlist, because
# pin order needs placed pins. Pin shapes are not kept, since the north pins
# move down with the new edge; make compare-pins checks the other three edges.
[frozen]
start = "build/flow/results/ihp-sg13g2/ul_track_pc/base/6_final.odb"
keep = ["logic", "pin_order"]

# Targets of release 2.0: the setup margin, hold met, and the clock
# network and total power at most release 1.4's plus 3%
[[goal]]
figure = "setup_slack_ns"
min = 0.062

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "clock_power_mw"
max = 7.1

[[goal]]
figure = "power_mw"
max = 34.25
