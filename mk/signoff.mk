# Sign-off

.PHONY: utilization own-checks signoff

# Utilization of the routed design, in percent. The base core is sized for
# 45% and must not go above it, and the strip revision must stay at or below
# 54%.
UTILIZATION_LIMIT ?= $(if $(filter strip,$(VARIANT)),54,45)
UTILIZATION_ODB ?= $(firstword $(wildcard $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_RESULTS)/3_place.odb))

utilization:
	@test -n "$(UTILIZATION_ODB)" || { echo "utilization: FAIL: no placed, clock-tree, routed or final database in $(LAYOUT_RESULTS)"; exit 1; }
	python3 scripts/utilization.py --odb $(UTILIZATION_ODB) --limit $(UTILIZATION_LIMIT)

OWN_LOGS = build/signoff/own/$(LAYOUT)

own-checks:
	python3 scripts/own_checks.py --variant $(VARIANT) $(if $(ECO),--eco $(ECO)) --pending signoff/pending --logs $(OWN_LOGS)

# Release 2.0 signs off each revision's own layout with its own
# configuration. The strip revision's configuration compares its layout with
# the base revision's final database, so that database is made first. The
# layout digest of what is signed off is written first, since the cell_moved
# fault checks against it. Release 1.4 (the TPC_ALTERNATE change in metal on
# release 1.3's layout) builds with make signoff from its own commit,
# 1d94ec1, since this tree's RTL already holds the change.
SIGNOFF_CONFIG = $(if $(filter strip,$(VARIANT)),signoff/ul_track_pc_strip.toml,signoff/ul_track_pc.toml)

signoff: gds
	$(if $(filter strip,$(VARIANT)),$(MAKE) --no-print-directory VARIANT=base final)
	$(MAKE) --no-print-directory layout-digest
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --record -j $(NUM_CORES) || status=1; \
	python3 scripts/own_checks.py --variant $(VARIANT) --pending signoff/pending --logs $(OWN_LOGS) || status=1; \
	exit $$status
