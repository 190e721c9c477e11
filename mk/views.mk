# Hand-off views of the final database
#
# Each corner's timing view is written in an OpenROAD session of its own,
# with only that corner's Liberty and parasitics loaded. With several
# corners loaded, the fast view took the slow corner's clock-to-output and
# would hide hold misses at the top level. The views are written from the
# block's SDC without its driving cells, because write_timing_model counts
# the clock port's driving cell into every arc.

.PHONY: views write-views check-views check-views-fault pin-comparison compare-pins-fault

VIEWS = build/views/$(LAYOUT)
VIEWS_LOGS = $(VIEWS)/logs
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
TYP_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist \
	RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
VIEW_FILES = ul_track_pc.odb ul_track_pc.gds ul_track_pc.lef ul_track_pc.v ul_track_pc_pg.v ul_track_pc_pins.tsv \
	$(foreach corner,$(VIEW_CORNERS),ul_track_pc_$(corner).lib ul_track_pc_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),ul_track_pc_$(mode).sdc)

# Every session reads the views' own copy of the final database and logs
# into the views, so that a flow run on the same revision can't change what
# the views are written from.
VIEWS_RUN = VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_LOG_DIR=$(abspath $(VIEWS_LOGS)) \
	$(ORFS) run LOG_DIR=$(abspath $(VIEWS_LOGS))

views: gds
	$(MAKE) --no-print-directory write-views

# Views of the final database as it stands
write-views:
	rm -rf $(VIEWS) && mkdir -p $(VIEWS_LOGS)
	@echo "views: copy of the final database, layout and netlist"
	cp $(LAYOUT_RESULTS)/6_final.odb $(VIEWS)/ul_track_pc.odb
	cp $(LAYOUT_RESULTS)/6_final.gds $(VIEWS)/ul_track_pc.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(VIEWS)/ul_track_pc.v
	@echo "views: netlist with supply pins"
	$(VIEWS_RUN) RUN_SCRIPT=scripts/views_netlist.tcl RUN_LOG_NAME_STEM=views_netlist
	@echo "views: parasitics for each corner"
	$(VIEWS_RUN) RUN_SCRIPT=scripts/views_parasitics.tcl RUN_LOG_NAME_STEM=views_parasitics
	@echo "views: constraints of each sign-off mode"
	for mode in $(VIEW_MODES); do \
	  VIEWS_MODE=$$mode $(VIEWS_RUN) RUN_SCRIPT=scripts/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode || exit 1; \
	done
	@echo "views: timing view of each corner, one session each"
	for corner in $(VIEW_CORNERS); do \
	  $(VIEWS_RUN) RUN_SCRIPT=scripts/views_liberty.tcl RUN_LOG_NAME_STEM=views_liberty_$$corner \
	    CORNERS=$$corner TYP_LIB_FILES="$(TYP_LIB_FILES)" || exit 1; \
	  test -s $(VIEWS)/ul_track_pc_$$corner.lib || { echo "views: FAIL: no $$corner timing view"; exit 1; }; \
	done
	@echo "views: abstract"
	$(VIEWS_RUN) RUN_SCRIPT=scripts/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract
	@echo "views: pin order"
	python3 scripts/block_pins.py --odb $(VIEWS)/ul_track_pc.odb --out $(VIEWS)/ul_track_pc_pins.tsv
	for file in $(VIEW_FILES); do \
	  test -s $(VIEWS)/$$file || { echo "views: FAIL: no $$file"; exit 1; }; \
	done
	@echo "views: written to $(VIEWS)"; ls -l $(VIEWS)

# Check of the views against each other and the database, as they stand
check-views:
	python3 scripts/check_views.py --views $(VIEWS)

# A copy of the views with one LEF pin dropped, and a slow Liberty with one
# port's timing taken out and the typical view's pin capacitances (as if
# written with nominal parasitics), must fail the check on all three, and
# the check must have run to its verdict.
VIEWS_FAULT = build/views/$(VARIANT)-fault
FAULT_LEF_PIN = rake_rep_valid
FAULT_LIBERTY_PORT = srch_valid

check-views-fault:
	rm -rf $(VIEWS_FAULT)
	python3 scripts/views_fault.py --views $(VIEWS) --out $(VIEWS_FAULT) \
		--drop-lef-pin $(FAULT_LEF_PIN) --untime-port $(FAULT_LIBERTY_PORT) --corner slow --nominal-capacitance
	python3 scripts/check_views.py --views $(VIEWS_FAULT) > $(VIEWS_FAULT)/check.log 2>&1; \
	status=$$?; cat $(VIEWS_FAULT)/check.log; \
	test $$status -ne 0 && grep -q "^CHECK VIEWS FAIL" $(VIEWS_FAULT)/check.log \
		&& grep -q "^    pin $(FAULT_LEF_PIN) is in the database but not in the LEF" $(VIEWS_FAULT)/check.log \
		&& grep -q "^    $(FAULT_LIBERTY_PORT) has no setup or recovery check" $(VIEWS_FAULT)/check.log \
		&& grep -q "^    ul_track_pc_slow.lib: port capacitances carry" $(VIEWS_FAULT)/check.log \
		&& ! grep -q "^    ul_track_pc_\(typ\|fast\).lib: port capacitances carry" $(VIEWS_FAULT)/check.log \
		&& grep -q "^ul_track_pc_typ.lib: PASS" $(VIEWS_FAULT)/check.log \
		|| { echo "check-views-fault: the damaged views were not caught"; echo "CHECK VIEWS FAULT FAIL"; exit 1; }
	@echo "CHECK VIEWS FAULT PASS"

# Pin comparison of the two revisions, on their final databases as they
# stand (make final for both first), with a report for the hand-off
PIN_COMPARISON_STAGE ?= 6_final
PIN_COMPARISON = build/views/pin_comparison_$(PIN_COMPARISON_STAGE)$(if $(ECO),_$(ECO)).txt

pin-comparison:
	mkdir -p build/views
	python3 scripts/compare_pins.py --base $(PIN_RESULTS)/base$(if $(ECO),_$(ECO))/$(PIN_COMPARISON_STAGE).odb \
		--strip $(PIN_RESULTS)/strip$(if $(ECO),_$(ECO))/$(PIN_COMPARISON_STAGE).odb --report $(PIN_COMPARISON)

# A copy of the strip database with one west pin moved by one database
# unit must fail the comparison for that pin
PIN_FAULT = build/views/pin_fault
FAULT_WEST_PIN = rake_rep_valid

compare-pins-fault:
	rm -rf $(PIN_FAULT) && mkdir -p $(PIN_FAULT)
	python3 scripts/views_fault.py --odb $(PIN_RESULTS)/strip/$(PIN_COMPARISON_STAGE).odb \
		--move-pin $(FAULT_WEST_PIN) --out $(PIN_FAULT)/strip_moved.odb
	python3 scripts/compare_pins.py --base $(PIN_RESULTS)/base/$(PIN_COMPARISON_STAGE).odb \
		--strip $(PIN_FAULT)/strip_moved.odb > $(PIN_FAULT)/compare.log 2>&1; \
	status=$$?; cat $(PIN_FAULT)/compare.log; \
	test $$status -ne 0 && grep -q "^compare_pins: FAIL: west pin $(FAULT_WEST_PIN) moved" $(PIN_FAULT)/compare.log \
		&& grep -q "^compare_pins: west .* 1$$" $(PIN_FAULT)/compare.log \
		|| { echo "compare-pins-fault: the moved west pin was not caught"; echo "COMPARE PINS FAULT FAIL"; exit 1; }
	@echo "COMPARE PINS FAULT PASS"
