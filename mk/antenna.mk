# Antenna check on the GDS

.PHONY: antenna-gds antenna-gds-fault

PYTHON_EXE ?= /opt/eda/bin/python3
ANTENNA_THREADS ?= 4

# The kit's antenna rules on the final GDS, with the metal and gates inside
# the SRAMs, where a diode or driver counts only from the metal that joins it
antenna-gds:
	$(PYTHON_EXE) scripts/antenna_gds.py --gds $(LAYOUT_RESULTS)/6_final.gds --work build/antenna/$(LAYOUT) --threads $(ANTENNA_THREADS)

# The same check on two probes: a gate under too much Metal4, and the same
# gate with a diode joined on Metal1
antenna-gds-fault:
	$(PYTHON_EXE) scripts/antenna_gds.py --fault --work build/antenna/fault --threads 2
