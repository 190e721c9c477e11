# Metal-only ECO

.PHONY: metal-eco metal-eco-timing metal-eco-stage eco-edits eco-edits-check

# make metal-eco VARIANT=base ECO_NAME=inverter_pair ECO_RELEASED=PATH
# reconnects spare cells of the released final database ECO_RELEASED
# (with its .sdc beside it) in metal only, and writes flow variant
# VARIANT_ECO_NAME through the final report and GDS. The timing ECO's
# ECO_START is a different setting.
#
# ECO_EDITS holds one edit a line, fields apart by tabs or spaces, and # starts a comment:
#   net NAME                              a new net
#   connect INSTANCE PIN NET              the pin onto NET, off its old net
#   disconnect INSTANCE PIN               a spare's input back onto its group's least loaded tie net, any other pin off its net
#   move_load INSTANCE PIN SPARE OUTPUT   the load onto the net that the spare's output drives (a new net SPARE_OUTPUT if none)
# A spare (spare_gNN_SLOT) must be free, its inputs on its group's tie nets
# spare_gNN_lo_0 to _lo_3 and its outputs on no net, when an edit first takes it.
# A change with a folder of its own keeps one edit table for each revision.
ECO_NAME ?= $(or $(ECO),inverter_pair)
ECO_EDITS ?= $(if $(wildcard eco/$(ECO_NAME)/),eco/$(ECO_NAME)/$(VARIANT).tsv,eco/$(ECO_NAME).tsv)
ECO_RELEASED ?= $(RESULTS)/6_final.odb
ECO_VARIANT = $(VARIANT)_$(ECO_NAME)
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ul_track_pc/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/ul_track_pc/$(ECO_VARIANT)
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(ECO_VARIANT) VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)

metal-eco:
	@test -f $(ECO_RELEASED) -a -f $(basename $(ECO_RELEASED)).sdc \
		|| { echo "metal-eco: FAIL: no $(ECO_RELEASED) with its .sdc"; exit 1; }
	@test -f $(ECO_EDITS) || { echo "metal-eco: FAIL: no edit file $(ECO_EDITS)"; exit 1; }
	@echo "metal-eco: $(ECO_EDITS) on $(ECO_RELEASED), variant $(ECO_VARIANT)"
	rm -rf $(FLOW_WORK)/*/ihp-sg13g2/ul_track_pc/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(ECO_RELEASED) $(ECO_RESULTS)/6_0_eco_start.odb
	cp $(basename $(ECO_RELEASED)).sdc $(ECO_RESULTS)/6_0_eco_start.sdc
	@echo "metal-eco: edits, incremental global route and detailed route"
	-METAL_ECO_EDITS=$(abspath $(ECO_EDITS)) $(ORFS_ECO) run RUN_SCRIPT=flow/metal_eco.tcl \
		RUN_LOG_NAME_STEM=6_0_metal_eco 2>&1 | grep --line-buffered "METAL ECO\|ERROR"
	grep -q "^METAL ECO PASS" $(ECO_LOGS)/6_0_metal_eco.log
	@echo "metal-eco: final report and GDS"
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds
	$(MAKE) --no-print-directory metal-eco-timing

# Worst slack of the start and of the result, each extracted as sign-off does
metal-eco-timing:
	for tag in start final; do \
	  odb=6_final.odb; test $$tag = start && odb=6_0_eco_start.odb; \
	  echo "metal-eco-timing: extracting $$odb"; \
	  METAL_ECO_TIMING_ODB=$$odb METAL_ECO_TIMING_TAG=$$tag METAL_ECO_EDITS=$(abspath $(ECO_EDITS)) $(ORFS_ECO) run RUN_SCRIPT=flow/metal_eco_timing.tcl \
	    RUN_LOG_NAME_STEM=6_metal_eco_timing_$$tag > /dev/null || exit 1; \
	  grep "^METAL ECO $$tag" $(ECO_LOGS)/6_metal_eco_timing_$$tag.log || exit 1; \
	done

# make metal-eco-stage runs make metal-eco only when its inputs' content has
# changed: the released layout's stages, the edit table and the ECO scripts
ECO_STAGE_HASH = $(shell echo $(FINAL_HASH) $(call hash,$(ECO_EDITS) flow/metal_eco.tcl flow/metal_eco_timing.tcl flow/metal_eco_slack.tcl flow/eco_common.tcl mk/metal_eco.mk flow/config.mk) | sha256sum | cut -c1-16)
ECO_STAGE_STAMP = build/stamps/$(ECO_VARIANT)/metal_eco.$(ECO_STAGE_HASH)

metal-eco-stage: $(ECO_STAGE_STAMP)

$(ECO_STAGE_STAMP): $(ECO_EDITS)
	rm -f build/stamps/$(ECO_VARIANT)/metal_eco.*
	$(MAKE) --no-print-directory metal-eco
	mkdir -p $(dir $@) && touch $@

# The TPC_ALTERNATE change's edit tables are generated from each revision's
# release 1.3 final netlist and DEF by scripts/tpc_alternate_edits.py.
# make eco-edits writes the revision's table into eco/tpc_alternate, and
# make eco-edits-check fails when the committed table differs from the one
# generated from the layout just built.
EDITS_GENERATED = build/eco/edits/$(VARIANT).tsv
EDITS_GENERATE = python3 scripts/tpc_alternate_edits.py --revision $(VARIANT) \
	--verilog $(RESULTS)/6_final.v --def $(RESULTS)/6_final.def

eco-edits:
	$(EDITS_GENERATE) --out eco/tpc_alternate/$(VARIANT).tsv

eco-edits-check:
	mkdir -p $(dir $(EDITS_GENERATED))
	$(EDITS_GENERATE) --out $(EDITS_GENERATED)
	diff eco/tpc_alternate/$(VARIANT).tsv $(EDITS_GENERATED) \
		&& echo "eco-edits-check: eco/tpc_alternate/$(VARIANT).tsv as generated from the layout just built" \
		|| { echo "eco-edits-check: FAIL: eco/tpc_alternate/$(VARIANT).tsv differs from the table generated from $(RESULTS)"; exit 1; }
