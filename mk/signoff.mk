# Sign-off

.PHONY: utilization own-checks signoff

# Utilization of the routed design, in percent. The base core is sized for
# 45% and must not go above it, and the strip revision must stay at or below
# 54%.
UTILIZATION_LIMIT ?= $(if $(filter strip,$(VARIANT)),54,45)
UTILIZATION_ODB ?= $(firstword $(wildcard $(RESULTS)/6_final.odb $(RESULTS)/5_route.odb $(RESULTS)/4_cts.odb $(RESULTS)/3_place.odb))

utilization:
	@test -n "$(UTILIZATION_ODB)" || { echo "utilization: FAIL: no placed, clock-tree, routed or final database in $(RESULTS)"; exit 1; }
	python3 scripts/utilization.py --odb $(UTILIZATION_ODB) --limit $(UTILIZATION_LIMIT)

OWN_LOGS = build/signoff/own/$(VARIANT)

own-checks:
	python3 scripts/own_checks.py --variant $(VARIANT) --pending signoff/pending --logs $(OWN_LOGS)

# The strip revision has its own configuration, which compares its layout
# with the base revision's final database, so that database is made first
SIGNOFF_CONFIG = $(if $(filter strip,$(VARIANT)),signoff/ul_track_pc_strip.toml,signoff/ul_track_pc.toml)

# Run the sign-off command and the own checks even when the first one fails,
# so that one run lists every miss. The layout digest of what is signed off
# is written first, since the cell_moved fault checks against it.
signoff: gds
	$(if $(filter strip,$(VARIANT)),$(MAKE) --no-print-directory VARIANT=base final)
	$(MAKE) --no-print-directory layout-digest
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --record -j $(NUM_CORES) || status=1; \
	python3 scripts/own_checks.py --variant $(VARIANT) --pending signoff/pending --logs $(OWN_LOGS) || status=1; \
	exit $$status
