# Power grid

# global connections
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Core grid: Metal1 rails and TopMetal1 straps. The TopMetal1 straps are the
# block's supply pins, and chip power on TopMetal2 lands on them. Metal5
# straps are kept to the SRAMs, because across the rows they block the rails'
# stacked vias of the other net (PDN-0179).
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {TopMetal1}
add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -followpins
add_pdn_stripe -grid {core} -layer {TopMetal1} -width {2.2} -pitch {75.6} -offset {13.6} -extend_to_boundary
add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 straps across the macros' upright Metal4 supply pins
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells {RM_IHPSG13_1P_.*} -halo {2.0 2.0}
add_pdn_stripe -grid {sram} -layer {Metal5} -width {2.2} -pitch {40.0} -offset {10.0}
add_pdn_connect -grid {sram} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram} -layers {Metal5 TopMetal1}
