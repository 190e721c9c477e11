# Metal-only ECO

.PHONY: metal-eco metal-eco-timing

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
ECO_NAME ?= inverter_pair
ECO_EDITS ?= eco/$(ECO_NAME).tsv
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
