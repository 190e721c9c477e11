# Netlist simulations

.PHONY: scan-shift scan-shift-fault reset-sim reset-sim-fault

# Netlist of any stage, as Verilog or as a database (written out with OpenROAD)
SIM_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
SIM_BUILD ?= build/simulation/$(LAYOUT)

scan-shift:
	python3 scripts/scan_shift.py --netlist $(SIM_NETLIST) --build $(SIM_BUILD)/scan_shift $(if $(ECO),--edits $(ECO_EDITS))

reset-sim:
	python3 scripts/reset_sim.py --netlist $(SIM_NETLIST) --build $(SIM_BUILD)/reset_sim

# Each broken copy must fail its check for the reason put in, and the check
# must have run to its verdict, so that a missing tool never counts as caught.
scan-shift-fault:
	@rm -rf $(SIM_BUILD)/scan_fault && mkdir -p $(SIM_BUILD)/scan_fault
	python3 scripts/netlist_fault.py --netlist $(SIM_NETLIST) --fault scan-in --chain 2 \
		--out $(SIM_BUILD)/scan_fault/scan_in.v
	python3 scripts/scan_shift.py --netlist $(SIM_BUILD)/scan_fault/scan_in.v \
		--build $(SIM_BUILD)/scan_fault/scan_in > $(SIM_BUILD)/scan_fault/scan_in.log 2>&1; \
	status=$$?; cat $(SIM_BUILD)/scan_fault/scan_in.log; \
	test $$status -ne 0 && grep -q "^SHIFT TB DONE" $(SIM_BUILD)/scan_fault/scan_in/scan_shift_tb.log \
		&& grep -q "^chain 2 .*FAIL$$" $(SIM_BUILD)/scan_fault/scan_in.log \
		&& grep -q "^    measured [0-9]* flops, traced" $(SIM_BUILD)/scan_fault/scan_in.log \
		|| { echo "scan-shift-fault: the moved scan input was not caught"; echo "SCAN SHIFT FAULT FAIL"; exit 1; }
	python3 scripts/netlist_fault.py --netlist $(SIM_NETLIST) --fault scan-enable --chain 3 \
		--out $(SIM_BUILD)/scan_fault/scan_enable.v
	python3 scripts/scan_shift.py --netlist $(SIM_BUILD)/scan_fault/scan_enable.v \
		--build $(SIM_BUILD)/scan_fault/scan_enable > $(SIM_BUILD)/scan_fault/scan_enable.log 2>&1; \
	status=$$?; cat $(SIM_BUILD)/scan_fault/scan_enable.log; \
	test $$status -ne 0 && grep -q "^SHIFT TB DONE" $(SIM_BUILD)/scan_fault/scan_enable/scan_shift_tb.log \
		&& grep -q "^chain 3 .*FAIL$$" $(SIM_BUILD)/scan_fault/scan_enable.log \
		&& grep -q "^    [0-9]* wrong and [0-9]* unknown bits" $(SIM_BUILD)/scan_fault/scan_enable.log \
		|| { echo "scan-shift-fault: the scan enable tied low was not caught"; echo "SCAN SHIFT FAULT FAIL"; exit 1; }
	@echo "SCAN SHIFT FAULT PASS"

reset-sim-fault:
	@rm -rf $(SIM_BUILD)/reset_fault && mkdir -p $(SIM_BUILD)/reset_fault
	python3 scripts/netlist_fault.py --netlist $(SIM_NETLIST) --fault reset --port rake_cmd_valid \
		--out $(SIM_BUILD)/reset_fault/rake_cmd_valid.v
	python3 scripts/reset_sim.py --netlist $(SIM_BUILD)/reset_fault/rake_cmd_valid.v \
		--build $(SIM_BUILD)/reset_fault/rake_cmd_valid > $(SIM_BUILD)/reset_fault/rake_cmd_valid.log 2>&1; \
	status=$$?; cat $(SIM_BUILD)/reset_fault/rake_cmd_valid.log; \
	test $$status -ne 0 && grep -q "^RESET TB DONE" $(SIM_BUILD)/reset_fault/rake_cmd_valid/reset_tb.log \
		&& grep -q "^rake_cmd_valid .*FAIL$$" $(SIM_BUILD)/reset_fault/rake_cmd_valid.log \
		|| { echo "reset-sim-fault: the flop without reset was not caught"; echo "RESET SIM FAULT FAIL"; exit 1; }
	@echo "RESET SIM FAULT PASS"
