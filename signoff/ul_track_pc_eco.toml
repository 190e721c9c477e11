# Sign-off configuration of a metal-only ECO

include = ["signoff/ul_track_pc.limits.toml", "signoff/ul_track_pc.common.toml"]
name = "ul_track_pc-$eco_variant"

# Design and control bench of the released RTL. A late change names its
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

# eco_variant is the flow variant that make metal-eco wrote (VARIANT_ECO_NAME),
# and released the final database that it started from
[vars]
variant = "base"
eco_variant = "base_inverter_pair"
released = "build/flow/results/ihp-sg13g2/ul_track_pc/base/6_final.odb"

# The inverter pair keeps the function, so the revision's netlist stands
[files]
synth = "build/flow/results/ihp-sg13g2/ul_track_pc/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ul_track_pc/$eco_variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ul_track_pc/$eco_variant/6_final.gds"

[frozen]
start = "$released"
keep = ["base_layers", "logic", "pins"]
