# ORFS configuration of ul_track_pc

export DESIGN_NAME     = ul_track_pc
export DESIGN_NICKNAME = ul_track_pc
export PLATFORM        = ihp-sg13g2
export VARIANT        ?= base

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist \
        RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# Sources and constraints
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE      = $(PROJECT_DIR)/constraints/ul_track_pc.sdc

# Corners and macro views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# Synthesis
export ABC_AREA              = 1
export REMOVE_ABC_BUFFERS    = 1
export ABC_CLOCK_PERIOD_IN_PS = 9645
export SYNTH_HIERARCHICAL    = 0
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_memories.tcl
export SYNTH_REPEATABLE_BUILD = 1

# Floorplan
# Wire parasitics for every stage's estimates, fitted to the sign-off
# extraction of a routed database by scripts/rc_calibrate.py. The kit's
# defaults put Metal5 at 40% of the extracted capacitance, wires at five
# times their resistance and vias at a tenth of it.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export SCAN_CHAINS = 8
export STDCELL_AREA_UM2 ?= 1020000
export TARGET_UTILIZATION ?= 0.45
FLOORPLAN := $(shell python3 $(FLOW_DIR)/die_size.py --cell-area $(STDCELL_AREA_UM2) --utilization $(TARGET_UTILIZATION) --variant $(VARIANT))
export DIE_AREA        = $(word 1,$(FLOORPLAN)) $(word 2,$(FLOORPLAN)) $(word 3,$(FLOORPLAN)) $(word 4,$(FLOORPLAN))
export CORE_AREA       = $(word 5,$(FLOORPLAN)) $(word 6,$(FLOORPLAN)) $(word 7,$(FLOORPLAN)) $(word 8,$(FLOORPLAN))
export BASE_DIE_HEIGHT = $(word 9,$(FLOORPLAN))
export MAKE_TRACKS     = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL   = $(FLOW_DIR)/fastroute.tcl
export FOOTPRINT_TCL   = $(FLOW_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export NORTH_PIN_FILE  = $(FLOW_DIR)/north_pins.tsv

# Macro placement
export MACRO_HALO          = 20
export MACRO_PLACE_HALO    = $(MACRO_HALO) $(MACRO_HALO)
export TAPCELL_TCL         = $(FLOW_DIR)/rows.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY       = 0.60
export GPL_TIMING_DRIVEN   = 0
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN   = 0.05
export TNS_END_PERCENT     = 100
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL     = $(FLOW_DIR)/repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
# Spare groups after global placement (flow/spares.tcl, the plan's Late
# changes section): this many groups in both revisions, placed so that
# every register lies within this distance (Manhattan, um) of a group's
# farthest cell. The 13 um below the required 150 um allow for legalisation,
# which moved a strip register 9.5 um in run 030.
export SPARE_GROUPS        = 105
export SPARE_PLACE_RADIUS_UM = 137
# Registers that legalisation leaves farther than this from a group are
# pulled in (flow/spare_reach.tcl), with room for the later stages' moves
export SPARE_REACH_UM      = 140
# Registers placed beside the SRAM outputs that feed them (flow/sram_registers.tcl)
export SRAM_CAPTURE_REGISTERS = u_memory_test.*_capture*

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Reports
export SKIP_REPORT_METRICS = 0

# Clock tree
# The Liberty fanout limit of 8 holds on the clock nets too, so the leaf
# clusters take at most 8 sinks. A trunk buffer every 200 um gives an
# insertion of 2.70 ns, where 100 um gave 3.03 ns.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 200
export SKIP_CTS_REPAIR_TIMING = 1
# No pin swaps in timing repair from the tree stage on (the route stage's
# and the ECO's repair pass -skip_pin_swap themselves). On run 031's base
# the tree stage's setup repair swapped pins on 134 cells, and the sign-off
# command's rtl check then paired 664 registers wrongly; the same repair
# without swaps passed it.
export SKIP_PIN_SWAP          = 1
export POST_CTS_TCL           = $(FLOW_DIR)/clock_tree.tcl
export BLOCK_SDC_FILE         = $(PROJECT_DIR)/constraints/ul_track_pc.sdc
export CTS_HOLD_MARGIN        = 0.03
# The tree: "own" builds the project's tree (flow/clock_tree_own.tcl, the
# plan's Clock tree section) in place of the tree builder's; "builder"
# keeps the builder's tree with the steps of releases up to 1.1
# (flow/clock_tree_builder.tcl)
export CLOCK_TREE_STYLE      ?= own
# Cells of the own tree, by level from the registers up
export CLOCK_OWN_LEAF         = sg13g2_buf_4
export CLOCK_OWN_BRANCH       = sg13g2_buf_8
export CLOCK_OWN_UNGATED      = sg13g2_buf_2
export CLOCK_OWN_SRAM         = sg13g2_buf_8
export CLOCK_OWN_TRUNK        = sg13g2_buf_16
# Largest half perimeter of a leaf cluster and of a branch (um)
export CLOCK_LEAF_SPAN_UM     = 150
export CLOCK_BRANCH_SPAN_UM   = 400
# Groups of at most this many that ot_split leaves are merged into a neighbour
export CLOCK_MERGE_MAX        = 2
# Balancing by sizing in the tree stage, on placement parasitics and then
# on a global route: a cell whose registers arrive this much early or late
# against their clock's mean takes the next size, in this many passes
export CLOCK_BALANCE_NS       = 0.03
export CLOCK_BALANCE_PASSES   = 3
# The balance takes no smaller cell where the slew at its loads would pass this (slow, ns)
export CLOCK_BALANCE_SLEW_NS  = 0.12
# 1: balance once more on a global route at the tree
export CLOCK_BALANCE_GRT      = 1
# Pads in the trunk on the global routes (flow/clock_balance.tcl,
# ot_pad_trunk): a trunk cell whose output lags its level's latest by more
# than CLOCK_PAD_MIN_NS gets round(lag / CLOCK_PAD_NS) pads of
# CLOCK_PAD_CELL in front, at most CLOCK_PAD_MAX (0: none)
export CLOCK_PAD_CELL         = sg13g2_buf_2
export CLOCK_PAD_NS           = 0.12
export CLOCK_PAD_MIN_NS       = 0.06
export CLOCK_PAD_MAX          = 3
export CLOCK_ROUTING_LAYERS   = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
# The SRAMs take their clock this much ahead of the registers' mean arrival
export SRAM_CLOCK_ADVANCE_NS  = 0.35
# Registers farther than this from their clock buffer get a buffer of
# their own, shared by groups that span at most CLOCK_GROUP_UM
export CLOCK_FAR_UM           = 120
export CLOCK_GROUP_UM         = 100
# A clock buffer that drives only register and SRAM clock pins takes this
# cell: the tree builder used sg13g2_buf_16 at every level (1,875 of them,
# 85,000 um2, in run 019)
export CLOCK_LEAF_BUFFER      = sg13g2_buf_8
# Scan chains stitched again by the tree's leaves (flow/scan_leaf_order.tcl):
# 1 on, 0 keeps placement's order by location. Columns of the walk over the
# leaves are about SCAN_LEAF_COLUMN_UM wide and cut into bands of
# SCAN_LEAF_BAND_UM, whose leaves go latest clock first in steps of
# SCAN_LEAF_LATENCY_STEP_NS.
export SCAN_LEAF_ORDER        ?= 0
export SCAN_LEAF_COLUMN_UM    = 40
export SCAN_LEAF_BAND_UM      = 200
export SCAN_LEAF_LATENCY_STEP_NS = 0.1
# Constant pins within a square of this side share one tie cell, up to
# this many pins (one tie cell for each pin in run 019: 4,100, 29,800 um2)
export TIE_SHARE_UM           = 40
export TIE_SHARE_FANOUT       = 8

# Global routing
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/route_prepare.tcl
# Each SRAM input gets this diode within the first distance of the point
# just beyond the macro's halo, where the rows begin, and each gate that an
# SRAM output drives gets one within the second (flow/macro_diodes.tcl).
# Legalization moved diodes up to 39 um on run 043's placement.
export MACRO_DIODE_CELL       = sg13g2_antennanp
export MACRO_DIODE_REACH_UM   = 60
export MACRO_DIODE_GATE_REACH_UM = 20
# The route goes on with congestion, so that the gate can judge what is left
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 100 -congestion_report_iter_step 10 -allow_congestion -verbose
export ROUTE_GATE_OVERFLOW    = 0
# The flow's own repair after global routing ends in an incremental route
# that stopped with GRT-0116 on the strip revision, whose full route had no
# overflow. The route stage's hook repairs instead and routes every net
# again after each round.
export SKIP_INCREMENTAL_REPAIR = 1
# The hook repairs antennas after its own repair, since repair on the
# global routes stopped with EST-0104 (inconsistent parasitics) on the nets
# that the flow's antenna repair had given jumpers
export SKIP_ANTENNA_REPAIR    = 1
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_repair.tcl
export ROUTE_REPAIR_ROUNDS    = 2
export ROUTE_MAX_SLEW_NS      = 1.0
export ROUTE_SLEW_MARGIN      = 20
export ROUTE_CAP_MARGIN       = 20
export ROUTE_SETUP_MARGIN     = 0.05
export ROUTE_HOLD_ITERATIONS  = 100
# Setup at the gate stands on global-route estimates, which moved by half a
# nanosecond between two full routes of one netlist (+0.05 to -0.54 ns in
# run 017); the ECO stage repairs what is left on extracted parasitics.
export ROUTE_GATE_SETUP_NS    = -0.6

# Detailed routing and fill
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO
# Margins over the repair's estimates for the nets that it changes: the
# reroute then moved slack by up to 0.05 ns (base, setup and hold) and
# 0.1 ns (strip, setup) in run 019, and 0.03 ns (hold) in the post-release
# trial, where a margin of 0.02 ns left hold -0.009 ns. The setup margin
# is the release's setup target (+0.065 ns) and the reroute's loss: with
# 0.05 the strip's third round of run 031 ended at +0.057 ns on its
# estimates and +0.002 ns on its extraction (sign-off -0.003 ns)
export ECO_SETUP_MARGIN = 0.12
# A driver on a path below the setup margin whose output slew passes this
# (slow, ns) gets a buffer of this cell at its own output
export ECO_SLOW_DRIVER_NS     = 0.35
export ECO_SLOW_DRIVER_BUFFER = sg13g2_buf_4
export ECO_HOLD_MARGIN  = 0.05
# Setup slack that hold repair leaves on the estimates: in run 020 the
# extraction of a rerouted APB read path read 0.6 ns below the placement
# estimate of the same legalized cells
export ECO_HOLD_SETUP_MARGIN = 0.5
export ECO_REPAIR       = 1
# Rounds of the ECO, each from the last one's result (the first from the
# router's filled database); one round of run 019 left setup -0.028 ns and
# hold -0.048 ns that its estimates had read as met, and the strip setup
# -0.077 ns and hold -0.093 ns on its own extraction. A round with nothing
# to repair ends early and leaves the database as it is.
export ECO_ROUNDS       = 3
export ECO_START       ?= 5_3_fillcell.odb
export ECO_ROUND       ?= 1
# What hold repair leaves gets this delay cell where setup has the room,
# or the long one where the pin misses by more than ECO_HOLD_DELAY_LONG_NS
# (six short cells took dbg_rdata[11]/SCD only from -0.81 to -0.34 ns)
export ECO_HOLD_DELAY_CELL       = sg13g2_dlygate4sd1_1
export ECO_HOLD_DELAY_LONG_CELL  = sg13g2_dlygate4sd3_1
export ECO_HOLD_DELAY_LONG_NS    = 0.15
export ECO_HOLD_DELAY_SETUP_ROOM = 1.0
export ECO_HOLD_DELAY_ROUNDS     = 6
export ECO_ANTENNA_ROUNDS        = 3
# The Liberty fanout limit, and the buffer that takes a group of loads
export ECO_MAX_FANOUT    = 8
export ECO_FANOUT_BUFFER = sg13g2_buf_4
# The buffer put at the driver of an SRAM pin that is over its Liberty
# capacitance or slew limit less the route stage's margins
export ECO_MACRO_BUFFER  = sg13g2_buf_4
# The sign-off extraction's rules, and its capacitance scale at the slow and
# fast corners (the C_UNIT of its SPEFs)
export ECO_RCX_RULES      = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export ECO_SLOW_CAP_SCALE = 1.12
export ECO_FAST_CAP_SCALE = 0.88

# Final
# Metal density fill is not run, so the final database has no fill shapes.
export USE_FILL = 0
