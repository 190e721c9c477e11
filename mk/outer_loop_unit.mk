# Outer-loop unit testbench

.PHONY: outer-loop-unit outer-loop-unit-fault outer-loop-unit-build

OUTER_UNIT_DIR = build/outer_loop_unit
OUTER_UNIT_SEED ?= 1
OUTER_UNIT_SOURCES = rtl/clock_gate.sv rtl/sram_256x48.sv rtl/outer_loop.sv tb/outer_loop_tb.sv
OUTER_UNIT_SRAM_MODELS = $(foreach m,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist,\
	$(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/$(m).v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(m).v)))

# Build with the cross benches' Verilator options and their clock-gate cell
$(OUTER_UNIT_DIR)/obj/bench: $(OUTER_UNIT_SOURCES)
	@test -n "$(word 2,$(OUTER_UNIT_SRAM_MODELS))" || { echo "outer-loop-unit: FAIL: SRAM models not found"; exit 1; }
	rm -rf $(OUTER_UNIT_DIR)/obj
	mkdir -p $(OUTER_UNIT_DIR)
	printf '%s\n' 'module sg13g2_slgcp_1(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);' \
		'  logic state;' '  always_latch if (!CLK) state = GATE | SCE;' '  assign GCLK = CLK & state;' 'endmodule' \
		> $(OUTER_UNIT_DIR)/cells.sv
	$(CROSS_VERILATOR) --Mdir $(OUTER_UNIT_DIR)/obj --top-module outer_loop_tb $(OUTER_UNIT_SRAM_MODELS) \
		$(OUTER_UNIT_DIR)/cells.sv $(OUTER_UNIT_SOURCES) > $(OUTER_UNIT_DIR)/build.log 2>&1 \
		|| { tail -20 $(OUTER_UNIT_DIR)/build.log; echo "outer-loop-unit: FAIL: the testbench does not build"; exit 1; }
	$(MAKE) -s -C $(OUTER_UNIT_DIR)/obj -f Vouter_loop_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(OUTER_UNIT_DIR)/compile.log 2>&1 \
		|| { tail -20 $(OUTER_UNIT_DIR)/compile.log; echo "outer-loop-unit: FAIL: the testbench does not compile"; exit 1; }

outer-loop-unit-build: $(OUTER_UNIT_DIR)/obj/bench

# The run passes when its last line says so and no assertion failed
outer-loop-unit: $(OUTER_UNIT_DIR)/obj/bench
	$(OUTER_UNIT_DIR)/obj/bench +verilator+seed+1 +seed=$(OUTER_UNIT_SEED) 2>&1 | tee $(OUTER_UNIT_DIR)/run.log
	@if [ "$$(grep -v '^- ' $(OUTER_UNIT_DIR)/run.log | tail -1)" = "OUTER LOOP UNIT PASS" ] && ! grep -q '%Error\|Assertion failed' $(OUTER_UNIT_DIR)/run.log; then \
	  echo "outer-loop-unit: PASS"; \
	else \
	  echo "outer-loop-unit: FAIL"; exit 1; \
	fi

# Each wrong model of the indirect write order must fail on the values
# alone, in a run that reached its end: the write one result late, behind
# the result at the pins in the cycle that dbg_valid reaches the unit, and
# ahead of the result at the pins in the cycle before.
OUTER_UNIT_FAULTS = write_late write_cycle_late write_cycle_early

outer-loop-unit-fault: $(OUTER_UNIT_DIR)/obj/bench
	@missed=0; for fault in $(OUTER_UNIT_FAULTS); do \
	  log=$(OUTER_UNIT_DIR)/fault.$$fault.log; \
	  $(OUTER_UNIT_DIR)/obj/bench +verilator+seed+1 +seed=$(OUTER_UNIT_SEED) +fault=$$fault > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "OUTER LOOP UNIT FAIL" ] \
	    && grep -q '^errors: value [1-9][0-9]*, port 0, overflow 0, latency 0, protocol 0$$' $$log; then \
	    echo "outer-loop-unit-fault $$fault: caught, $$(grep '^errors' $$log)"; \
	  else \
	    echo "outer-loop-unit-fault $$fault: not caught on the values, $$(grep '^errors' $$log)"; missed=1; \
	  fi; \
	done; \
	if [ $$missed -eq 0 ]; then echo "outer-loop-unit-fault: PASS"; else echo "outer-loop-unit-fault: FAIL"; exit 1; fi
