# ul_track_pc build

VARIANT ?= base
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

# layout flow
FLOW_WORK = build/flow
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ul_track_pc/$(VARIANT)
LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/ul_track_pc/$(VARIANT)
STAMPS = build/stamps/$(VARIANT)

# ECO=NAME points the checks, views and reports at a late change's layout,
# flow variant VARIANT_NAME, which make metal-eco writes
ECO ?=
LAYOUT = $(VARIANT)$(if $(ECO),_$(ECO))
LAYOUT_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ul_track_pc/$(LAYOUT)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(VARIANT) VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)

hash = $(shell cat $(1) | sha256sum | cut -c1-16)

# Settings of flow/config.mk up to a stage's heading, so that a later stage's
# setting never reruns an earlier stage
settings_to = $(shell sed -n '1,/^\# $(1)/p' flow/config.mk | sha256sum | cut -c1-16)

# Synthesis reads the design file's list of sources alone, so its bench
# settings never rerun the layout
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_INPUTS = $(RTL_FILES) flow/synth_memories.tcl
FLOORPLAN_INPUTS = constraints/ul_track_pc.sdc flow/die_size.py flow/layout_plan.tcl flow/pins.tcl \
	flow/floorplan.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/tracks.tcl \
	flow/fastroute.tcl flow/layer_rc.tcl $(if $(filter strip,$(VARIANT)),flow/north_pins.tsv)
PLACE_INPUTS = flow/global_place.tcl flow/sram_registers.tcl flow/spares.tcl flow/spare_sites.py flow/detail_place.tcl flow/spare_reach.tcl flow/scan_chains.tcl flow/scan_order.tcl flow/repair.tcl flow/connect.tcl flow/check_place.tcl constraints/ul_track_pc.sdc
CTS_INPUTS = flow/clock_tree.tcl flow/clock_tree_own.tcl flow/clock_tree_builder.tcl flow/clock_balance.tcl flow/scan_leaf_order.tcl flow/scan_order.tcl constraints/ul_track_pc.sdc
ROUTE_INPUTS = flow/route_prepare.tcl flow/macro_diodes.tcl flow/route_layers.tcl flow/route_repair.tcl flow/route_gate.tcl flow/fastroute.tcl scripts/route_gate.py

SYNTH_HASH := $(shell echo $(RTL_FILES) $(call hash,$(SYNTH_INPUTS)) $(call settings_to,Floorplan) | sha256sum | cut -c1-16)
FLOORPLAN_HASH := $(shell echo $(SYNTH_HASH) $(STDCELL_AREA_UM2) $(call hash,$(FLOORPLAN_INPUTS)) $(call settings_to,Placement) | sha256sum | cut -c1-16)
# The strip revision stitches its scan chains in the base revision's order,
# so its placement follows the base's
BASE_PLACE_HASH := $(if $(filter strip,$(VARIANT)),$(shell $(MAKE) -s --no-print-directory VARIANT=base place-hash))
PLACE_HASH := $(shell echo $(FLOORPLAN_HASH) $(call hash,$(PLACE_INPUTS)) $(call settings_to,Clock tree) $(BASE_PLACE_HASH) | sha256sum | cut -c1-16)
CTS_HASH := $(shell echo $(PLACE_HASH) $(call hash,$(CTS_INPUTS)) $(call settings_to,Global routing) | sha256sum | cut -c1-16)
ROUTE_HASH := $(shell echo $(CTS_HASH) $(call hash,$(ROUTE_INPUTS)) $(call settings_to,ECO) | sha256sum | cut -c1-16)
ECO_HASH := $(shell echo $(ROUTE_HASH) $(call hash,flow/eco.tcl flow/eco_extract.tcl flow/eco_common.tcl flow/macro_diodes.tcl constraints/ul_track_pc.sdc) $(call settings_to,Final) | sha256sum | cut -c1-16)
# The strip revision adds the clock-skew ECO after the ECO rounds (see the
# stage below), so its final database follows that stage too
ECO_SKEW_SETTINGS = ECO_SKEW_SETUP_MARGIN=0.10 ECO_SKEW_HOLD_MARGIN=0.10 \
	ECO_SKEW_CELL=sg13g2_dlygate4sd1_1 ECO_SKEW_DELAY_NS=0.35
SKEW_HASH := $(shell echo $(ECO_HASH) $(call hash,flow/eco_skew.tcl) $(ECO_SKEW_SETTINGS) | sha256sum | cut -c1-16)
FINAL_HASH := $(shell echo $(ECO_HASH) $(call hash,flow/config.mk) $(if $(filter strip,$(VARIANT)),$(SKEW_HASH)) | sha256sum | cut -c1-16)

.PHONY: synth floorplan place cts route eco final gds check-floorplan clock-report clock-power early north-pins place-hash clean-flow

synth: $(STAMPS)/synth.$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
place: $(STAMPS)/place.$(PLACE_HASH)
cts: $(STAMPS)/cts.$(CTS_HASH)
route: $(STAMPS)/route.$(ROUTE_HASH)
eco: $(STAMPS)/eco.$(ECO_HASH)
final: $(STAMPS)/final.$(FINAL_HASH)
gds: $(STAMPS)/gds.$(FINAL_HASH)

# Each stamp names the hash of its inputs' contents, so that a stage reruns
# when an input changes and never for a newer date alone.
ifeq ($(VARIANT),base)
$(STAMPS)/synth.$(SYNTH_HASH):
	@echo "synth: inputs changed, running synthesis"
	rm -f $(STAMPS)/synth.* $(RESULTS)/1_*
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(STAMPS) && touch $@
else
# The strip revision takes the base revision's netlist unchanged.
$(STAMPS)/synth.$(SYNTH_HASH):
	$(MAKE) --no-print-directory VARIANT=base synth
	rm -f $(STAMPS)/synth.*
	mkdir -p $(RESULTS)
	cp build/flow/results/ihp-sg13g2/ul_track_pc/base/1_synth.odb $(RESULTS)/
	cp build/flow/results/ihp-sg13g2/ul_track_pc/base/1_synth.sdc $(RESULTS)/
	cp build/flow/results/ihp-sg13g2/ul_track_pc/base/1_2_yosys.v $(RESULTS)/
	mkdir -p $(STAMPS) && touch $@
endif

$(STAMPS)/floorplan.$(FLOORPLAN_HASH): $(STAMPS)/synth.$(SYNTH_HASH)
	@echo "floorplan: inputs changed, running floorplan, macros, rows and power grid"
	rm -f $(STAMPS)/floorplan.*
	cp constraints/ul_track_pc.sdc $(RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place.$(PLACE_HASH): $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	$(if $(filter strip,$(VARIANT)),$(MAKE) --no-print-directory VARIANT=base place)
	@echo "place: inputs changed, running placement"
	rm -f $(STAMPS)/place.*
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=flow/check_place.tcl 2>&1 | tee $(LOGS)/3_check.log
	grep -q "^PLACE CHECK PASS" $(LOGS)/3_check.log
	touch $@

$(STAMPS)/cts.$(CTS_HASH): $(STAMPS)/place.$(PLACE_HASH)
	@echo "cts: inputs changed, running the clock tree and its timing repair"
	rm -f $(STAMPS)/cts.*
	$(ORFS) do-cts
	touch $@

# Detailed routing starts only once the global route has passed its gate,
# whose figures are in the stage's log.
$(STAMPS)/route.$(ROUTE_HASH): $(STAMPS)/cts.$(CTS_HASH)
	@echo "route: inputs changed, running global routing"
	rm -f $(STAMPS)/route.* $(FLOW_WORK)/reports/ihp-sg13g2/ul_track_pc/$(VARIANT)/congestion*.rpt
	$(ORFS) do-5_1_grt
	$(ROUTE_GATE) --log $(LOGS)/5_1_grt.log
	@echo "route: running detailed routing and fill"
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The ECO repairs what the extracted routed database still misses, from the
# router's filled database, and writes 5_route.odb for the final stage. Each
# further round (ECO_ROUNDS in flow/config.mk) starts from the last round's
# result, since the reroute moves slack by some tens of picoseconds from the
# estimates that repair works on. A later round that OpenROAD itself stops
# with a crash leaves the round before it standing: in run 040 the strip's
# third round crashed in setup repair (UnbufferMove, getPinGridPositions)
# on a database that its second round had left at +0.118 ns setup and
# +0.046 ns hold.
ECO_ROUNDS := $(shell sed -n 's/^export ECO_ROUNDS *= *//p' flow/config.mk)
$(STAMPS)/eco.$(ECO_HASH): $(STAMPS)/route.$(ROUTE_HASH)
	@echo "eco: inputs changed, repairing the routed database in $(ECO_ROUNDS) rounds"
	rm -f $(STAMPS)/eco.* $(RESULTS)/5_eco_round*.odb
	start=5_3_fillcell.odb; for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  $(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl ECO_START=$$start > $(LOGS)/5_4_eco_extract_$$round.log 2>&1 || exit 1; \
	  grep "^ECO before: " $(LOGS)/5_4_eco_extract_$$round.log || exit 1; \
	  $(ORFS) run RUN_SCRIPT=flow/eco.tcl ECO_START=$$start ECO_ROUND=$$round > $(LOGS)/5_4_eco_$$round.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && [ $$round -gt 1 ] && grep -q "^Signal 11 received" $(LOGS)/5_4_eco_$$round.log; then \
	    echo "eco: round $$round stopped on a crash of OpenROAD (signal 11), so round $$((round - 1))'s database stands"; \
	    cp $(RESULTS)/$$start $(RESULTS)/5_route.odb; break; \
	  fi; \
	  test $$status -eq 0 || exit 1; \
	  grep "^ECO" $(LOGS)/5_4_eco_$$round.log | grep -v "^ECO: hold"; \
	  grep -q "^ECO after: \|^ECO: nothing to repair\|^ECO: repair not run\|^ECO: detailed routing failed\|^ECO: detailed routing after antenna repair failed" $(LOGS)/5_4_eco_$$round.log || exit 1; \
	  cp $(RESULTS)/5_route.odb $(RESULTS)/5_eco_round$$round.odb; start=5_eco_round$$round.odb; \
	done
	touch $@

# Clock-skew ECO (flow/eco_skew.tcl), in the strip revision only: its ECO
# rounds of run 042 left the pilot statistics' sum-of-squares paths at
# -0.148 ns on their extraction, with the capturing leaves clocked 0.17 ns
# before the launching register. The stage starts from the last round's
# database, which it keeps as 5_eco_rounds_done.odb (a name that the ECO
# stage removes when it runs again). The base revision met setup without
# it and was signed off before the stage existed.
$(STAMPS)/skew.$(SKEW_HASH): $(STAMPS)/eco.$(ECO_HASH)
	@echo "skew: inputs changed, clock-skew ECO on the last ECO round's database"
	rm -f $(STAMPS)/skew.*
	test -f $(RESULTS)/5_eco_rounds_done.odb || cp $(RESULTS)/5_route.odb $(RESULTS)/5_eco_rounds_done.odb
	$(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl ECO_START=5_eco_rounds_done.odb > $(LOGS)/5_5_skew_extract.log 2>&1
	grep "^ECO before: " $(LOGS)/5_5_skew_extract.log
	$(ORFS) run RUN_SCRIPT=flow/eco_skew.tcl ECO_START=5_eco_rounds_done.odb $(ECO_SKEW_SETTINGS) > $(LOGS)/5_5_skew.log 2>&1 \
		|| { tail -20 $(LOGS)/5_5_skew.log; exit 1; }
	grep "^ECO" $(LOGS)/5_5_skew.log
	touch $@

$(STAMPS)/final.$(FINAL_HASH): $(if $(filter strip,$(VARIANT)),$(STAMPS)/skew.$(SKEW_HASH),$(STAMPS)/eco.$(ECO_HASH))
	@echo "final: inputs changed, writing the final database and reports"
	rm -f $(STAMPS)/final.*
	$(ORFS) do-finish
	touch $@

$(STAMPS)/gds.$(FINAL_HASH): $(STAMPS)/final.$(FINAL_HASH)
	@echo "gds: streaming 6_final.gds from the final database"
	rm -f $(STAMPS)/gds.*
	$(ORFS) do-gds
	touch $@

# Copy the base revision's north pin offsets for the strip revision
north-pins:
	cp build/flow/results/ihp-sg13g2/ul_track_pc/base/north_pins.tsv flow/north_pins.tsv

# Both checks read the placed database as it stands, so run make place first
check-floorplan:
	python3 scripts/check_floorplan.py --variant $(VARIANT) --odb $(RESULTS)/3_place.odb --config flow/config.mk

# Clock insertion, skew and port-register balance of a database, by default
# the newest one of the flow. The final database is read with sign-off's
# extraction of each corner where sign-off judged this very database (its
# copy in the sign-off folder is the same file), since the flow's own
# extraction (6_final.spef) read 0.13 ns less insertion at slow on run 022's
# base (2.662 against 2.791 ns).
SIGNOFF_DIR = build/signoff/ul_track_pc-$(LAYOUT)
SIGNOFF_SPEF = $(if $(and $(wildcard $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef),$(wildcard $(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef),\
	$(shell cmp -s $(CLOCK_ODB) $(SIGNOFF_DIR)/layout/final.odb && echo same)),\
	slow=$(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef --spef fast=$(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef)
CLOCK_ODB ?= $(firstword $(wildcard $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_RESULTS)/4_cts.odb))
CLOCK_SPEF ?= $(if $(filter %6_final.odb,$(CLOCK_ODB)),$(or $(SIGNOFF_SPEF),$(wildcard $(LAYOUT_RESULTS)/6_final.spef)))
# CLOCK_STAGE=grt: the global-routed database on its global-route parasitics
ifeq ($(CLOCK_STAGE),grt)
CLOCK_ODB = $(RESULTS)/5_1_grt.odb
CLOCK_SPEF = slow=$(RESULTS)/5_1_grt_slow.spef --spef fast=$(RESULTS)/5_1_grt_fast.spef
endif
clock-report:
	@test -n "$(CLOCK_ODB)" || { echo "clock-report: FAIL: no clock-tree, routed or final database in $(LAYOUT_RESULTS)"; exit 1; }
	python3 scripts/clock_report.py --odb $(CLOCK_ODB) $(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF))

# Power by group of a database, for trials: CLOCK_ODB as for clock-report,
# activity from an earlier sign-off run of the revision
CLOCK_ACTIVITY ?= build/signoff/ul_track_pc-$(LAYOUT)/activity/activity.tcl
clock-power:
	@test -f "$(CLOCK_ACTIVITY)" || { echo "clock-power: FAIL: no activity file $(CLOCK_ACTIVITY)"; exit 1; }
	CP_ODB=$(CLOCK_ODB) CP_ACTIVITY=$(CLOCK_ACTIVITY) CP_LAYER_RC=flow/layer_rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	openroad -no_splash -exit -threads 1 scripts/clock_power.tcl
early:
	signoff run signoff/ul_track_pc.toml -D variant=$(VARIANT) --early $(RESULTS)/3_place.odb

place-hash:
	@echo $(PLACE_HASH)

clean-flow:
	rm -rf $(FLOW_WORK)/*/ihp-sg13g2/ul_track_pc/$(VARIANT) $(STAMPS)

# function: lock, design files and bench through the sign-off command
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: function ci

function:
	signoff run signoff/ul_track_pc.toml --only $(FUNCTION_CHECKS) --out build/signoff/function

# continuous integration: function, the outer loop's unit testbench and its
# fault, the control bench's fault deferred_op_reset, the GDS antenna check
# on its probes, the flow through placement, the early sign-off on the placed
# database and the floorplan check
ci: function outer-loop-unit outer-loop-unit-fault deferred-reset-fault antenna-gds-fault place check-floorplan early

# pin comparison of the two revisions, on the placed or a later database
PIN_STAGE ?= 3_place
PIN_RESULTS = build/flow/results/ihp-sg13g2/ul_track_pc

.PHONY: compare-pins

compare-pins:
	python3 scripts/compare_pins.py --base $(PIN_RESULTS)/base$(if $(ECO),_$(ECO))/$(PIN_STAGE).odb \
		--strip $(PIN_RESULTS)/strip$(if $(ECO),_$(ECO))/$(PIN_STAGE).odb

# stage timing in a sign-off mode at the slow corner, by default the placed
# database in the functional mode
.PHONY: placed-timing cts-timing

TIMING_MODE ?= func

placed-timing:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 TIMING_ODB=$(RESULTS)/3_place.odb TIMING_MODE=$(TIMING_MODE) \
	openroad -no_splash -exit -threads 4 scripts/placed_timing.tcl | tee $(LOGS)/3_$(TIMING_MODE)_timing.log

cts-timing:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 TIMING_ODB=$(RESULTS)/4_cts.odb TIMING_MODE=$(TIMING_MODE) \
	TIMING_CLOCK_BUILT=1 openroad -no_splash -exit -threads 4 scripts/placed_timing.tcl | tee $(LOGS)/4_$(TIMING_MODE)_timing.log

# sign-off and simulation targets
include $(wildcard mk/*.mk)

# Layout picture of the final database: cells, SRAMs and channel blockages
# only (PICTURE_MODE=--floorplan), or every layer but the supply (empty)
PICTURE ?= build/$(LAYOUT)-layout.png
PICTURE_MODE ?= --floorplan
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach m,RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)
.PHONY: layout-picture
layout-picture:
	$(PYTHON_EXE) scripts/layout_picture.py --def $(LAYOUT_RESULTS)/6_final.def $(foreach f,$(PICTURE_LEFS),--lef $(f)) \
		--lyp $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --out $(PICTURE) --width 1200 $(PICTURE_MODE)
