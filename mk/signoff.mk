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

# Run the sign-off command and the own checks even when the first one fails,
# so that one run lists every miss.
signoff: gds
	status=0; \
	signoff run signoff/ul_track_pc.toml -D variant=$(VARIANT) --record -j $(NUM_CORES) || status=1; \
	python3 scripts/own_checks.py --variant $(VARIANT) --pending signoff/pending --logs $(OWN_LOGS) || status=1; \
	exit $$status
