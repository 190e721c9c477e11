# Layout kept from release 1.4

.PHONY: kept-layout-lists kept-layout-check kept-layout-fault

# Release 2.0 must keep the outline, macros, power grid and pins of release
# 1.4's final database of each revision, which its own tree can no longer
# build. Each revision's list was written from that database by
# kept-layout-lists, which takes the databases of a release 1.4 build
# (KEPT_BASE_ODB, KEPT_STRIP_ODB) and refuses one whose instances and wires
# differ from release 1.4's layout digest.
KEPT = python3 scripts/kept_layout.py
KEPT_RECORD = runs/038-layout-digest.txt
KEPT_LAYOUT_ECO = tpc_alternate
KEPT_LIST ?= kept/release_1.4_$(VARIANT).txt
KEPT_ODB ?= $(LAYOUT_RESULTS)/6_final.odb

kept-layout-lists:
	@test -n "$(KEPT_BASE_ODB)" -a -n "$(KEPT_STRIP_ODB)" \
		|| { echo "kept-layout-lists: give KEPT_BASE_ODB and KEPT_STRIP_ODB, release 1.4's final databases"; exit 1; }
	mkdir -p kept
	$(KEPT) write --layout base_$(KEPT_LAYOUT_ECO) --odb $(KEPT_BASE_ODB) --record $(KEPT_RECORD) \
		--out kept/release_1.4_base.txt
	$(KEPT) write --layout strip_$(KEPT_LAYOUT_ECO) --odb $(KEPT_STRIP_ODB) --record $(KEPT_RECORD) \
		--out kept/release_1.4_strip.txt

kept-layout-check:
	$(KEPT) check --odb $(KEPT_ODB) --list $(KEPT_LIST)

# A copy of KEPT_ODB with one pin shape moved up by one database unit must
# fail the check on that pin alone. The fault proves nothing on a database
# that already fails, so the outline, macros and power grid must pass.
KEPT_FAULT_DIR ?= build/kept/fault
KEPT_FAULT_PIN ?= rake_rep_valid

kept-layout-fault:
	rm -rf $(KEPT_FAULT_DIR) && mkdir -p $(KEPT_FAULT_DIR)
	python3 scripts/views_fault.py --odb $(KEPT_ODB) --move-pin $(KEPT_FAULT_PIN) --out $(KEPT_FAULT_DIR)/moved.odb
	$(KEPT) check --odb $(KEPT_FAULT_DIR)/moved.odb --list $(KEPT_LIST) > $(KEPT_FAULT_DIR)/check.log 2>&1; \
	status=$$?; cat $(KEPT_FAULT_DIR)/check.log; \
	test $$status -eq 1 && grep -q "^KEPT LAYOUT FAIL: .* in pins (1)$$" $(KEPT_FAULT_DIR)/check.log \
		&& grep -q "^kept_layout:   pin $(KEPT_FAULT_PIN) moved: " $(KEPT_FAULT_DIR)/check.log \
		&& grep -q "^kept_layout: outline: PASS" $(KEPT_FAULT_DIR)/check.log \
		&& grep -q "^kept_layout: macros: PASS" $(KEPT_FAULT_DIR)/check.log \
		&& grep -q "^kept_layout: power grid: PASS" $(KEPT_FAULT_DIR)/check.log \
		|| { echo "kept-layout-fault: pin $(KEPT_FAULT_PIN) moved by one database unit was not caught alone, exit $$status"; \
		     echo "KEPT LAYOUT FAULT FAIL"; exit 1; }
	@echo "KEPT LAYOUT FAULT PASS: pin $(KEPT_FAULT_PIN) moved by one database unit failed the check, and nothing else did"
