# Hand-off views of the final database
#
# Each corner's timing view is written in an OpenROAD session of its own
# (CORNERS set to that corner alone): with several corners loaded, the fast
# view took the slow corner's clock-to-output and would hide hold misses at
# the top level. The abstract LEF comes from the last of those sessions.
# The views take the block's SDC, whose set_driving_cell on the inputs
# write_timing_model counts into every input arc.

.PHONY: views

VIEWS = build/views/$(VARIANT)
VIEW_CORNERS = slow typ fast
TYP_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist \
	RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)

views: gds
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  $(ORFS) do-generate_abstract CORNERS=$$corner TYP_LIB_FILES="$(TYP_LIB_FILES)" || exit 1; \
	  test -s $(RESULTS)/ul_track_pc_$$corner.lib || { echo "views: FAIL: no $$corner timing view"; exit 1; }; \
	  cp $(RESULTS)/ul_track_pc_$$corner.lib $(VIEWS)/; \
	done
	test -s $(RESULTS)/ul_track_pc.lef || { echo "views: FAIL: no abstract LEF"; exit 1; }
	cp $(RESULTS)/ul_track_pc.lef $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc \
	   $(RESULTS)/6_final.spef $(VIEWS)/
	@echo "views: written to $(VIEWS)"; ls -l $(VIEWS)
