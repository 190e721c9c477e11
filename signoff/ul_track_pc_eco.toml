# Sign-off configuration of a metal-only ECO

include = ["signoff/ul_track_pc.limits.toml", "signoff/ul_track_pc.common.toml"]
name = "ul_track_pc-$eco_variant"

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
