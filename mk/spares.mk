# Spare cells and layout digest

.PHONY: spare-check spare-check-eco-fault layout-digest check-digest

# Spare groups of the newest database of the revision. The cell area
# without the spares is held to the release's figure of each revision
# (SPARE_AREA_LIMIT= leaves it unjudged), and SPARE_SAME_AS names a
# database that must hold the same spares.
SPARE_ODB ?= $(firstword $(wildcard $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_RESULTS)/3_place.odb))
SPARE_AREA_LIMIT ?= $(if $(filter strip,$(VARIANT)),957950,951350)
SPARE_SAME_AS ?=
SPARE_CHECK = python3 scripts/spare_check.py $(if $(SPARE_AREA_LIMIT),--area-limit $(SPARE_AREA_LIMIT))

# A metal-only ECO's layout is checked with its edit table, for example
#   make spare-check SPARE_ODB=$(ECO_RESULTS)/6_final.odb SPARE_EDITS=$(ECO_EDITS)
# Every spare that an edit names must be wired as the table says, and every
# other spare must still be free and tied. The groups left complete and
# unused are counted, with the registers that still have one within 150 um.
# A register that has lost its group is listed but does not fail the check,
# because an ECO uses up the spares nearest the logic that it changes.
SPARE_EDITS ?= $(if $(ECO),$(ECO_EDITS))

spare-check:
	@test -n "$(SPARE_ODB)" || { echo "SPARE CHECK FAIL: no placed, clock-tree, routed or final database in $(LAYOUT_RESULTS)"; exit 1; }
	$(SPARE_CHECK) --odb $(SPARE_ODB) $(if $(SPARE_SAME_AS),--same-as $(SPARE_SAME_AS)) \
		$(if $(SPARE_EDITS),--edits $(SPARE_EDITS))

# The ECO's layout checked against a copy of its edit table without the
# lines that name the last spare in it must fail for that spare, which is
# connected but no longer named. The intact table must not fail that way,
# or the copy would prove nothing.
SPARE_FAULT_ODB ?= $(ECO_RESULTS)/6_final.odb
SPARE_FAULT_EDITS ?= $(ECO_EDITS)
SPARE_FAULT_DIR ?= build/spare_fault/$(ECO_VARIANT)
LAST_SPARE = awk '{ sub(/\#.*/, "") } $$1 ~ /^(connect|disconnect|move_load)$$/ { print $$2; if ($$1 == "move_load") print $$4 }' \
	$(SPARE_FAULT_EDITS) | grep -E '^spare_g[0-9]+_' | tail -n 1
SPARE_LEFT_OUT = is connected in the layout but no edit names it

spare-check-eco-fault:
	@test -f $(SPARE_FAULT_ODB) -a -f $(SPARE_FAULT_EDITS) \
		|| { echo "spare-check-eco-fault: no $(SPARE_FAULT_ODB) or no $(SPARE_FAULT_EDITS)"; echo "SPARE CHECK ECO FAULT FAIL"; exit 1; }
	@rm -rf $(SPARE_FAULT_DIR) && mkdir -p $(SPARE_FAULT_DIR)
	@echo "spare-check-eco-fault: intact: checking $(SPARE_FAULT_ODB) with $(SPARE_FAULT_EDITS)"
	@$(SPARE_CHECK) --odb $(SPARE_FAULT_ODB) --edits $(SPARE_FAULT_EDITS) > $(SPARE_FAULT_DIR)/intact.log 2>&1; \
	cat $(SPARE_FAULT_DIR)/intact.log; \
	grep -q "^spare_check: reading" $(SPARE_FAULT_DIR)/intact.log \
		&& ! grep -q "$(SPARE_LEFT_OUT)" $(SPARE_FAULT_DIR)/intact.log \
		|| { echo "spare-check-eco-fault: the intact table did not run or already leaves a spare out"; echo "SPARE CHECK ECO FAULT FAIL"; exit 1; }
	@spare=$$($(LAST_SPARE)); \
	test -n "$$spare" || { echo "spare-check-eco-fault: $(SPARE_FAULT_EDITS) names no spare"; echo "SPARE CHECK ECO FAULT FAIL"; exit 1; }; \
	echo "spare-check-eco-fault: left_out: checking $(SPARE_FAULT_ODB) with every line naming $$spare removed"; \
	grep -v -w -F "$$spare" $(SPARE_FAULT_EDITS) > $(SPARE_FAULT_DIR)/left_out.tsv; \
	$(SPARE_CHECK) --odb $(SPARE_FAULT_ODB) --edits $(SPARE_FAULT_DIR)/left_out.tsv > $(SPARE_FAULT_DIR)/left_out.log 2>&1; \
	status=$$?; cat $(SPARE_FAULT_DIR)/left_out.log; \
	test $$status -eq 1 && grep -q "^SPARE CHECK FAIL" $(SPARE_FAULT_DIR)/left_out.log \
		&& grep -q "^spare_check: $$spare $(SPARE_LEFT_OUT)" $(SPARE_FAULT_DIR)/left_out.log \
		|| { echo "spare-check-eco-fault: $$spare left out of the table was not caught, exit $$status"; echo "SPARE CHECK ECO FAULT FAIL"; exit 1; }; \
	echo "SPARE CHECK ECO FAULT PASS: $$spare, connected but left out of the table, failed the check"

# Digest of a revision's final layout. layout-digest replaces the
# revision's lines of DIGEST_RECORD and keeps the listings behind them in
# DIGEST_LISTING, from which check-digest names the first instance, net or
# GDS structure that differs.
DIGEST_ODB ?= $(LAYOUT_RESULTS)/6_final.odb
DIGEST_GDS ?= $(LAYOUT_RESULTS)/6_final.gds
DIGEST_RECORD ?= build/digest/layout-digest.txt
DIGEST_LISTING ?= build/digest/$(LAYOUT)
DIGEST = python3 scripts/layout_digest.py --revision $(LAYOUT) --odb $(DIGEST_ODB) --gds $(DIGEST_GDS) \
	--listing $(DIGEST_LISTING)

# Both revisions write the same record, so each holds a lock while it does
layout-digest:
	mkdir -p $(dir $(DIGEST_RECORD))
	flock $(DIGEST_RECORD).lock $(DIGEST) --write $(DIGEST_RECORD)

check-digest:
	$(DIGEST) --check $(DIGEST_RECORD)
