# Sign-off configuration of the TPC_ALTERNATE change on the base revision

include = ["signoff/ul_track_pc.limits.toml", "signoff/ul_track_pc.common.toml"]
name = "ul_track_pc-$eco_variant"

# The patched copy that make eco-copy writes
design = "$copy/design.json"

[[extra_bench]]
top = "ul_track_pc_ctl_tb"
files = ["$copy/tb/ul_track_pc_ctl_tb.sv"]
plusargs = ["+test=registers", "+test=resets", "+test=core_sweep", "+test=apb_sweep", "+test=read_sweep", "+test=memtest", "+test=alternate", "+test=alternate_resets"]

# eco_variant is the flow variant that make metal-eco writes, and released
# the revision's final database of release 1.3 that the change starts from
[vars]
variant = "base"
eco_variant = "base_tpc_alternate"
copy = "build/eco/tpc_alternate"
released = "build/flow/results/ihp-sg13g2/ul_track_pc/base/6_final.odb"

# The patched RTL as the flow's synthesis maps it
[files]
synth = "build/flow/results/ihp-sg13g2/ul_track_pc/tpc_alternate_synth/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ul_track_pc/$eco_variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ul_track_pc/$eco_variant/6_final.gds"

[frozen]
start = "$released"
keep = ["base_layers", "pins"]

# Targets of the change
[[goal]]
figure = "setup_slack_ns"
min = 0.065

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# The spare check reads the used spares from the edit table. With the lines
# of one used spare taken out of the table, it must find that spare wired.
[[fault]]
name = "spare_left_out"
build = "sed -i '/spare_g67_aoi21/d' eco/tpc_alternate/base.tsv"
command = "make spare-check ECO=tpc_alternate VARIANT=base"
says = "spare_g67_aoi21 is connected in the layout but no edit names it"
needs = ["build/flow/results/ihp-sg13g2/ul_track_pc/base_tpc_alternate/6_final.odb"]
