# Release 1.4 beside release 2.0

.PHONY: release-1.4-copy cross-bench bench-on-release-1.4 release-1.4-bench

# make release-1.4-copy writes build/release_1.4: commit 1d94ec1's rtl/, tb/,
# model/, tests/cases/, design.json and eco/tpc_alternate/, with the two
# patches applied in name order as make eco-copy applied them, and the
# copy's design file pointed at the copy's own sources.
RELEASE_14_COMMIT = 1d94ec1
RELEASE_14_COPY = build/release_1.4

release-1.4-copy:
	rm -rf $(RELEASE_14_COPY)
	mkdir -p $(RELEASE_14_COPY)
	git -C $(CURDIR) archive $(RELEASE_14_COMMIT) rtl tb model tests/cases design.json eco/tpc_alternate \
		| tar -x -C $(RELEASE_14_COPY)
	for patch in $$(ls $(RELEASE_14_COPY)/eco/tpc_alternate/*.patch | sort); do \
	  echo "release-1.4-copy: applying $$patch"; \
	  patch -d $(RELEASE_14_COPY) -p1 --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	python3 scripts/eco_copy_design.py --copy $(RELEASE_14_COPY)
	@echo "release-1.4-copy: $(RELEASE_14_COPY) written"

# make cross-bench runs the benches of CROSS_BENCH on the RTL of CROSS_RTL,
# each "tree" (the sources in place) or "1.4" (the copy above). Both benches
# are built by Verilator with sign-off's build options and SRAM models, and
# every run is judged as sign-off judges it: its last line is BENCH PASS and
# no line says BENCH FAIL, %Error or a failed assertion. The runs start in
# a folder of their own, whose tests/ and build/eco/tpc_alternate/tests/ are
# links to the bench's own cases, because release 1.4's main bench reads its
# cases from the patched copy that make eco-copy writes.
CROSS_BENCH ?= tree
CROSS_RTL ?= 1.4
CROSS_NAME = bench_$(CROSS_BENCH)_rtl_$(CROSS_RTL)
CROSS_DIR = build/cross/$(CROSS_NAME)
cross_tree = $(if $(filter 1.4,$(1)),$(RELEASE_14_COPY),.)
CROSS_BENCH_TREE = $(call cross_tree,$(CROSS_BENCH))
CROSS_RTL_TREE = $(call cross_tree,$(CROSS_RTL))
CROSS_PERIOD_NS = 9.645

# runs of the control bench: release 1.4's from its sign-off configuration,
# the tree's from the base revision's
CROSS_CTL_RUNS ?= $(if $(filter 1.4,$(CROSS_BENCH)),\
	$(shell git -C $(CURDIR) show $(RELEASE_14_COMMIT):signoff/ul_track_pc_tpc_alternate.toml \
		| python3 -c "import sys, tomllib; print(' '.join(tomllib.loads(sys.stdin.read())['extra_bench'][0]['plusargs']))"),\
	$(shell python3 -c "import tomllib; print(' '.join(tomllib.load(open('signoff/ul_track_pc.toml', 'rb'))['extra_bench'][0]['plusargs']))"))
CROSS_MAIN_RUNS ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(CROSS_BENCH_TREE)/design.json'))['bench']['plusargs']))")
CROSS_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(CROSS_RTL_TREE)/design.json'))['files']))")
CROSS_SRAM_MODELS = $(foreach m,RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
	RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist,\
	$(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/$(m).v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(m).v)))
CROSS_VERILATOR = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe -o bench --x-initial unique --x-assign unique

# The clock gate cell as its Liberty function gives it: a latch open while
# CLK is low takes GATE or SCE, and GCLK is CLK and the latch
CROSS_CELLS = $(CROSS_DIR)/cells.sv

# Build one bench ($(1): main or ctl, $(2): its top, $(3): its file)
define cross_build
	mkdir -p $(CROSS_DIR)/$(1)
	$(CROSS_VERILATOR) --Mdir $(CROSS_DIR)/$(1)/obj --top-module $(2) $(CROSS_SRAM_MODELS) $(CROSS_CELLS) \
		$(addprefix $(CURDIR)/,$(CROSS_RTL_FILES)) $(CURDIR)/$(3) > $(CROSS_DIR)/$(1)/build.log 2>&1 \
		|| { tail -20 $(CROSS_DIR)/$(1)/build.log; echo "cross-bench: FAIL: $(3) does not build"; exit 1; }
	$(MAKE) -s -C $(CROSS_DIR)/$(1)/obj -f V$(2).mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(CROSS_DIR)/$(1)/compile.log 2>&1 \
		|| { tail -20 $(CROSS_DIR)/$(1)/compile.log; echo "cross-bench: FAIL: $(3) does not compile"; exit 1; }
endef

# Run one bench's plusargs entries ($(1): main or ctl, $(2): the entries)
define cross_runs
	for entry in $(2); do \
	  name=$$(echo $$entry | sed 's/^+//'); \
	  log=$(CURDIR)/$(CROSS_DIR)/$(1)/run.$$name.log; \
	  ( cd $(CROSS_DIR)/root && $(CURDIR)/$(CROSS_DIR)/$(1)/obj/bench +verilator+seed+1 $$entry +period_ns=$(CROSS_PERIOD_NS) ) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    echo "cross-bench $(CROSS_NAME) $(1) $$name: PASS"; \
	  else \
	    echo "cross-bench $(CROSS_NAME) $(1) $$name: FAIL"; \
	    grep -m 8 'ERROR\|%Error\|Assertion failed\|BENCH FAIL' $$log | sed 's/^/    /'; \
	    echo $$name >> $(CROSS_DIR)/failed; \
	  fi; \
	done
endef

cross-bench:
	@test -f $(RELEASE_14_COPY)/design.json || { echo "cross-bench: FAIL: no $(RELEASE_14_COPY), run make release-1.4-copy"; exit 1; }
	rm -rf $(CROSS_DIR)
	mkdir -p $(CROSS_DIR)/root/build/eco/tpc_alternate
	ln -s $(abspath $(CROSS_BENCH_TREE))/tests $(CROSS_DIR)/root/tests
	ln -s $(abspath $(CROSS_BENCH_TREE))/tests $(CROSS_DIR)/root/build/eco/tpc_alternate/tests
	printf '%s\n' 'module sg13g2_slgcp_1(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);' \
		'  logic state;' '  always_latch if (!CLK) state = GATE | SCE;' '  assign GCLK = CLK & state;' 'endmodule' > $(CROSS_CELLS)
	@echo "cross-bench: benches of $(CROSS_BENCH_TREE) on the RTL of $(CROSS_RTL_TREE)"
	$(call cross_build,main,ul_track_pc_tb,$(CROSS_BENCH_TREE)/tb/ul_track_pc_tb.sv)
	$(call cross_build,ctl,ul_track_pc_ctl_tb,$(CROSS_BENCH_TREE)/tb/ul_track_pc_ctl_tb.sv)
	@touch $(CROSS_DIR)/failed
	@$(call cross_runs,main,$(CROSS_MAIN_RUNS))
	@$(call cross_runs,ctl,$(CROSS_CTL_RUNS))
	@if [ -s $(CROSS_DIR)/failed ]; then \
	  echo "CROSS BENCH FAIL $(CROSS_NAME): $$(wc -l < $(CROSS_DIR)/failed) runs failed"; exit 1; \
	else \
	  echo "CROSS BENCH PASS $(CROSS_NAME)"; \
	fi

# the tree's benches on release 1.4's RTL, and release 1.4's benches on the tree's RTL
bench-on-release-1.4:
	$(MAKE) --no-print-directory cross-bench CROSS_BENCH=tree CROSS_RTL=1.4

release-1.4-bench:
	$(MAKE) --no-print-directory cross-bench CROSS_BENCH=1.4 CROSS_RTL=tree
