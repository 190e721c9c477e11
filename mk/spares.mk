# Spare cells and layout digest

.PHONY: spare-check layout-digest check-digest

# Spare groups of the newest database of the revision. The cell area
# without the spares is held to the release's figure of each revision
# (SPARE_AREA_LIMIT= leaves it unjudged), and SPARE_SAME_AS names a
# database that must hold the same spares.
SPARE_ODB ?= $(firstword $(wildcard $(RESULTS)/6_final.odb $(RESULTS)/5_route.odb $(RESULTS)/4_cts.odb $(RESULTS)/3_place.odb))
SPARE_AREA_LIMIT ?= $(if $(filter strip,$(VARIANT)),970250,967400)
SPARE_SAME_AS ?=

spare-check:
	@test -n "$(SPARE_ODB)" || { echo "SPARE CHECK FAIL: no placed, clock-tree, routed or final database in $(RESULTS)"; exit 1; }
	python3 scripts/spare_check.py --odb $(SPARE_ODB) $(if $(SPARE_AREA_LIMIT),--area-limit $(SPARE_AREA_LIMIT)) \
		$(if $(SPARE_SAME_AS),--same-as $(SPARE_SAME_AS))

# Digest of a revision's final layout. layout-digest replaces the
# revision's lines of DIGEST_RECORD and keeps the listings behind them in
# DIGEST_LISTING, from which check-digest names the first instance, net or
# GDS structure that differs.
DIGEST_ODB ?= $(RESULTS)/6_final.odb
DIGEST_GDS ?= $(RESULTS)/6_final.gds
DIGEST_RECORD ?= build/digest/layout-digest.txt
DIGEST_LISTING ?= build/digest/$(VARIANT)
DIGEST = python3 scripts/layout_digest.py --revision $(VARIANT) --odb $(DIGEST_ODB) --gds $(DIGEST_GDS) \
	--listing $(DIGEST_LISTING)

layout-digest:
	mkdir -p $(dir $(DIGEST_RECORD))
	$(DIGEST) --write $(DIGEST_RECORD)

check-digest:
	$(DIGEST) --check $(DIGEST_RECORD)
