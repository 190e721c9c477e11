# Control-bench run deferred_reset and its fault

.PHONY: deferred-reset deferred-reset-fault

# make deferred-reset builds the control bench on the RTL in place and runs
# deferred_reset alone, judged as sign-off judges a run. make
# deferred-reset-fault builds it on a copy of the RTL with
# tests/faults/deferred_op_reset.patch applied, where the run must reach its
# end and fail on DEFERRED reads after a core reset and on nothing else. Both
# use the cross benches' Verilator options, SRAM models and clock-gate cell.
CTL_BUILD = build/control_bench
CTL_FAULT = deferred_op_reset
CTL_FAULT_PATCH = tests/faults/$(CTL_FAULT).patch
CTL_RUN = +verilator+seed+1 +test=deferred_reset +period_ns=$(CROSS_PERIOD_NS)
CTL_DEFERRED_MISS = register 050 expected 00000000, saw

# Build the control bench ($(1): folder, $(2): root of the RTL files)
define ctl_build
	@test -n "$(word 5,$(CROSS_SRAM_MODELS))" || { echo "control bench: FAIL: SRAM models not found"; exit 1; }
	printf '%s\n' 'module sg13g2_slgcp_1(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);' \
		'  logic state;' '  always_latch if (!CLK) state = GATE | SCE;' '  assign GCLK = CLK & state;' 'endmodule' \
		> $(1)/cells.sv
	$(CROSS_VERILATOR) --Mdir $(1)/obj --top-module ul_track_pc_ctl_tb $(CROSS_SRAM_MODELS) $(1)/cells.sv \
		$(addprefix $(2)/,$(RTL_FILES)) tb/ul_track_pc_ctl_tb.sv > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; echo "control bench: FAIL: the bench does not build"; exit 1; }
	$(MAKE) -s -C $(1)/obj -f Vul_track_pc_ctl_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(1)/compile.log 2>&1 \
		|| { tail -20 $(1)/compile.log; echo "control bench: FAIL: the bench does not compile"; exit 1; }
endef

$(CTL_BUILD)/rtl/obj/bench: $(RTL_FILES) tb/ul_track_pc_ctl_tb.sv
	rm -rf $(CTL_BUILD)/rtl && mkdir -p $(CTL_BUILD)/rtl
	$(call ctl_build,$(CTL_BUILD)/rtl,.)

$(CTL_BUILD)/$(CTL_FAULT)/obj/bench: $(RTL_FILES) tb/ul_track_pc_ctl_tb.sv $(CTL_FAULT_PATCH)
	rm -rf $(CTL_BUILD)/$(CTL_FAULT) && mkdir -p $(CTL_BUILD)/$(CTL_FAULT)
	cp -r rtl $(CTL_BUILD)/$(CTL_FAULT)/
	patch -d $(CTL_BUILD)/$(CTL_FAULT) -p1 --forward --no-backup-if-mismatch -r - < $(CTL_FAULT_PATCH) \
		|| { echo "deferred-reset-fault: FAIL: $(CTL_FAULT_PATCH) does not apply"; exit 1; }
	$(call ctl_build,$(CTL_BUILD)/$(CTL_FAULT),$(CTL_BUILD)/$(CTL_FAULT))

deferred-reset: $(CTL_BUILD)/rtl/obj/bench
	$(CTL_BUILD)/rtl/obj/bench $(CTL_RUN) > $(CTL_BUILD)/rtl/run.log 2>&1; \
	status=$$?; grep -v '^- \|ports ready\|released after' $(CTL_BUILD)/rtl/run.log; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(CTL_BUILD)/rtl/run.log | grep -v '^ *$$' | tail -1)" = "BENCH PASS" ] \
	  && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(CTL_BUILD)/rtl/run.log; then \
	  echo "deferred-reset: PASS"; \
	else \
	  echo "deferred-reset: FAIL"; exit 1; \
	fi

# Every error must be a DEFERRED read, and the run must have reached the
# summary of its reset window, so that a hang or a crash is never a catch.
deferred-reset-fault: $(CTL_BUILD)/$(CTL_FAULT)/obj/bench
	@log=$(CTL_BUILD)/$(CTL_FAULT)/run.log; \
	$(CTL_BUILD)/$(CTL_FAULT)/obj/bench $(CTL_RUN) > $$log 2>&1; \
	status=$$?; \
	grep '^ERROR' $$log; \
	caught=$$(grep -c '^ERROR.*$(CTL_DEFERRED_MISS)' $$log); \
	others=$$(grep '^ERROR' $$log | grep -vc '$(CTL_DEFERRED_MISS)'); \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -1)" = "BENCH FAIL" ] \
	  && grep -q '^\[[0-9]*\] deferred_reset: [0-9]* of [0-9]* core resets fell with a deferral pending' $$log \
	  && [ $$caught -gt 0 ] && [ $$others -eq 0 ]; then \
	  echo "deferred-reset-fault: $(CTL_FAULT) caught, $$caught DEFERRED reads wrong, $$(grep 'core resets fell' $$log | cut -d' ' -f3-)"; \
	  echo "deferred-reset-fault: PASS"; \
	else \
	  echo "deferred-reset-fault: $(CTL_FAULT) not caught on DEFERRED alone, exit $$status, $$caught DEFERRED reads wrong, $$others other errors"; \
	  echo "deferred-reset-fault: FAIL"; exit 1; \
	fi
