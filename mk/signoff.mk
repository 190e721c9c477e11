# Sign-off

.PHONY: utilization own-checks signoff signoff-released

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

# Release 1.4 is the TPC_ALTERNATE change made in metal on release 1.3's
# layout of each revision. make signoff rebuilds the revision's release 1.3
# layout and checks its digest against the record of that release, applies
# the patch and the edit table, and signs off the change with its own
# configuration and the own checks. The strip's layout needs the base
# revision's placement, which make gds builds first.
RELEASE_ECO = tpc_alternate
RELEASED_DIGEST = runs/035-layout-digest.txt
ECO_SIGNOFF_CONFIG = $(if $(filter strip,$(VARIANT)),signoff/ul_track_pc_strip_$(RELEASE_ECO).toml,signoff/ul_track_pc_$(RELEASE_ECO).toml)

signoff: gds
	$(MAKE) --no-print-directory check-digest DIGEST_RECORD=$(RELEASED_DIGEST)
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-edits-check
	$(MAKE) --no-print-directory metal-eco-stage ECO_NAME=$(RELEASE_ECO)
	$(MAKE) --no-print-directory layout-digest ECO=$(RELEASE_ECO)
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) --record -j $(NUM_CORES) || status=1; \
	python3 scripts/own_checks.py --variant $(VARIANT) --eco $(RELEASE_ECO) --pending signoff/pending \
		--logs build/signoff/own/$(VARIANT)_$(RELEASE_ECO) || status=1; \
	exit $$status

# Release 1.3's sign-off of the revision's unchanged layout, with its own
# configuration, which compares the strip revision's layout with the base
# revision's final database, so that database is made first. The layout
# digest of what is signed off is written first, since the cell_moved
# fault checks against it.
RELEASED_SIGNOFF_CONFIG = $(if $(filter strip,$(VARIANT)),signoff/ul_track_pc_strip.toml,signoff/ul_track_pc.toml)

signoff-released: gds
	$(if $(filter strip,$(VARIANT)),$(MAKE) --no-print-directory VARIANT=base final)
	$(MAKE) --no-print-directory layout-digest
	status=0; \
	signoff run $(RELEASED_SIGNOFF_CONFIG) -D variant=$(VARIANT) --record -j $(NUM_CORES) || status=1; \
	python3 scripts/own_checks.py --variant $(VARIANT) --pending signoff/pending --logs $(OWN_LOGS) || status=1; \
	exit $$status
