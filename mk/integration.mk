# Tables of the integration notes

.PHONY: integration-tables

# Pins, supply straps, macros and scan chains of both revisions, by default
# from their final databases (make final for both first). With
# INTEGRATION_DOC=doc/integration.rst the tables titled "... (generated)"
# there are replaced by the new ones.
INTEGRATION_STAGE ?= 6_final
INTEGRATION_DOC ?=
INTEGRATION_RESULTS = build/flow/results/ihp-sg13g2/ul_track_pc
INTEGRATION_TABLES = build/views/integration_tables_$(INTEGRATION_STAGE)$(if $(ECO),_$(ECO)).rst

integration-tables:
	mkdir -p build/views
	python3 scripts/integration_tables.py --base $(INTEGRATION_RESULTS)/base$(if $(ECO),_$(ECO))/$(INTEGRATION_STAGE).odb \
		--strip $(INTEGRATION_RESULTS)/strip$(if $(ECO),_$(ECO))/$(INTEGRATION_STAGE).odb --out $(INTEGRATION_TABLES) \
		$(if $(INTEGRATION_DOC),--doc $(INTEGRATION_DOC))
