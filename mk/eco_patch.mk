# Late change on a patched copy of the sources

.PHONY: eco-copy eco-synth

# make eco-copy writes build/eco/ECO_CHANGE: rtl/, tb/, model/, tests/cases/
# and design.json as they stand, with the patches eco/ECO_CHANGE/*.patch
# applied in name order. The sources in place stay as they are, so that
# make still rebuilds the released layout from them.
ECO_CHANGE ?= tpc_alternate
ECO_COPY = build/eco/$(ECO_CHANGE)
ECO_PATCHES = $(sort $(wildcard eco/$(ECO_CHANGE)/*.patch))

eco-copy:
	@test -n "$(ECO_PATCHES)" || { echo "eco-copy: FAIL: no patch in eco/$(ECO_CHANGE)"; exit 1; }
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)/tests
	cp -r rtl tb model design.json $(ECO_COPY)/
	cp -r tests/cases $(ECO_COPY)/tests/
	for patch in $(ECO_PATCHES); do \
	  echo "eco-copy: applying $$patch"; \
	  patch -d $(ECO_COPY) -p1 --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	python3 scripts/eco_copy_design.py --copy $(ECO_COPY)
	@echo "eco-copy: $(ECO_COPY) written"

# make eco-synth maps the patched copy's RTL with the flow's own synthesis
# into flow variant ECO_CHANGE_synth, whose 1_2_yosys.v the change's
# sign-off takes as files.synth. It reruns when a patch, a source or a
# synthesis setting changes.
ECO_SYNTH_VARIANT = $(ECO_CHANGE)_synth
ECO_SYNTH_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ul_track_pc/$(ECO_SYNTH_VARIANT)
ECO_SYNTH_HASH := $(shell echo $(call hash,$(ECO_PATCHES) $(SYNTH_INPUTS) mk/eco_patch.mk scripts/eco_copy_design.py) $(call settings_to,Floorplan) | sha256sum | cut -c1-16)
ECO_STAMPS = build/stamps/$(ECO_CHANGE)

eco-synth: $(ECO_STAMPS)/synth.$(ECO_SYNTH_HASH)

$(ECO_STAMPS)/synth.$(ECO_SYNTH_HASH):
	@echo "eco-synth: patches or sources changed, synthesising the patched copy"
	$(MAKE) --no-print-directory eco-copy
	rm -f $(ECO_STAMPS)/synth.* $(ECO_SYNTH_RESULTS)/1_*
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) \
		FLOW_VARIANT=$(ECO_SYNTH_VARIANT) VARIANT=base NUM_CORES=$(NUM_CORES) \
		VERILOG_FILES="$$(python3 -c "import json; print(' '.join('$(abspath .)/' + name for name in json.load(open('$(ECO_COPY)/design.json'))['files']))")" \
		do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(ECO_STAMPS) && touch $@
