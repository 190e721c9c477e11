# Sign-off configuration of ul_track_pc

include = ["signoff/ul_track_pc.limits.toml", "signoff/ul_track_pc.common.toml"]
name = "ul_track_pc-$variant"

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
