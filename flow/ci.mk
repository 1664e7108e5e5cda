# CI and project checks

.PHONY: ci check-floorplan-pe

ci:
	scripts/ci_steps.sh

check-floorplan-pe:
	$(CHECK_FLOORPLAN) --pe $(or $(PE_BUILD),build/pe)/place.odb

# Own checks of the targets that sign-off does not measure
.PHONY: check-scan-pe check-scan-strip check-x-reset check-mbist check-cells check-cells-final check-wells check-gds-hierarchy \
	check-ir-hierarchy checks-selftest

CHECK_PE_NETLIST ?= $(PE_BUILD)/place.v

check-scan-pe:
	scripts/scan_shift_sim.py --level pe --netlist $(CHECK_PE_NETLIST) --chain-map $(PE_BUILD)/scan_chains.txt --build build/checks/scan_pe

check-scan-strip:
	scripts/scan_shift_sim.py --level strip --netlist $(STRIP_BUILD)/final.v --pe-netlist $(PE_BUILD)/final.v --build build/checks/scan_strip

check-x-reset:
	scripts/x_after_reset.py --build build/checks/x_after_reset
	scripts/x_after_reset.py --pe-netlist $(CHECK_PE_NETLIST) --build build/checks/x_after_reset_pe

check-mbist:
	scripts/mbist_netlist_sim.py $(CHECK_STRIP_NETLIST) --pe-netlist $(CHECK_PE_NETLIST) --build build/checks/mbist

check-cells:
	$(STRIP_OPENROAD) -python scripts/count_cells.py --pe $(PE_BUILD)/place.odb --pe-chains $(PE_BUILD)/scan_chains.txt \
		--strip $(STRIP_BUILD)/place.odb --strip-chains build/checks/scan_strip/lengths.txt

check-cells-final:
	$(STRIP_OPENROAD) -python scripts/count_cells.py --final --pe $(PE_BUILD)/final.odb --pe-chains $(PE_BUILD)/scan_chains.txt \
		--strip $(STRIP_BUILD)/final.odb --strip-chains build/checks/scan_strip/lengths.txt

check-wells:
	@mkdir -p build/checks/wells
	$(PYTHON_EXE) scripts/check_wells.py $(STRIP_BUILD)/final.gds strip | tee build/checks/wells/strip.txt
	$(PYTHON_EXE) scripts/check_wells.py $(PE_BUILD)/final.gds pe | tee build/checks/wells/pe.txt

check-gds-hierarchy:
	@mkdir -p build/checks/gds_hierarchy
	$(PYTHON_EXE) scripts/check_gds_hierarchy.py $(STRIP_BUILD)/final.gds $(PE_BUILD)/final.gds $(STRIP_BUILD)/final.def \
		| tee build/checks/gds_hierarchy/strip.txt

# Static IR drop of both levels added up, from the sign-off reports
IR_PE_REPORT ?= build/signoff/pe/report.json
IR_STRIP_REPORT ?= build/signoff/strip/report.json

check-ir-hierarchy:
	scripts/ir_hierarchy.py --pe $(IR_PE_REPORT) --strip $(IR_STRIP_REPORT)

checks-selftest:
	scripts/checks_selftest.py

# Router markers of the routed strip read back from disk, by rule, layer and place, and against
# the windows of the strip's sign-off DRC run (scripts/drc_markers.tcl). A listing, not a pass:
# it fails only when it can't run.
.PHONY: drc-markers
MARKERS_DB ?= $(STRIP_BUILD)/final.odb
MARKERS_SIGNOFF_DRC ?= build/signoff/strip/drc

drc-markers:
	@mkdir -p build/checks/markers
	MARKERS_DB=$(MARKERS_DB) MARKERS_OUT=build/checks/markers/strip_final MARKERS_ECO_CELLS=$(STRIP_BUILD)/reports/eco_cells.txt \
		openroad -no_init -no_splash -threads 4 -exit scripts/drc_markers.tcl > build/checks/markers/strip_final.log 2>&1 \
		|| { tail -5 build/checks/markers/strip_final.log; exit 1; }
	$(PYTHON_EXE) scripts/drc_markers_summary.py build/checks/markers/strip_final.tsv --signoff-drc $(MARKERS_SIGNOFF_DRC) \
		| tee build/checks/markers/strip_final.txt

# Chain maps of both levels for hand-off, from the stitch's chain files and the final netlists
.PHONY: chain-map
CHAIN_MAP_OUT ?= build/handoff

chain-map:
	scripts/chain_map.py --level pe --chains $(PE_BUILD)/scan_chains.txt --netlist $(PE_BUILD)/final.v \
		--out $(CHAIN_MAP_OUT)/pe/chain_map.txt
	scripts/chain_map.py --level strip --chains $(STRIP_BUILD)/scan_chains.txt --netlist $(STRIP_BUILD)/final.v \
		--pe-chains $(PE_BUILD)/scan_chains.txt --pe-netlist $(PE_BUILD)/final.v --out $(CHAIN_MAP_OUT)/strip/chain_map.txt
