# Paths through a metal-only change

.PHONY: eco-paths

# Worst setup path at slow and worst hold path at fast through each cell of
# the change, on sign-off's extraction of its final database, in each mode
ECO_PATHS_DIR = build/signoff/ul_track_pc-$(ECO_VARIANT)
ECO_PATHS_LOG = $(ECO_PATHS_DIR)/eco_paths.log

eco-paths:
	@test -f $(ECO_PATHS_DIR)/parasitics/slow_1p08V_125C.spef -a -f $(ECO_PATHS_DIR)/parasitics/fast_1p32V_m40C.spef \
		|| { echo "eco-paths: FAIL: no sign-off parasitics in $(ECO_PATHS_DIR)"; exit 1; }
	rm -f $(ECO_PATHS_LOG)
	for mode in func shift; do for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  ECO_PATHS_CORNER=$$corner ECO_PATHS_MODE=$$mode ECO_PATHS_ODB=$(ECO_RESULTS)/6_final.odb \
	  ECO_PATHS_SPEF=$(ECO_PATHS_DIR)/parasitics/$$corner.spef ECO_PATHS_EDITS=$(ECO_EDITS) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 openroad -no_splash -exit -threads 2 scripts/eco_paths.tcl \
	    >> $(ECO_PATHS_LOG) 2>&1 || exit 1; \
	done; done
	grep "^ECO PATHS" $(ECO_PATHS_LOG)
