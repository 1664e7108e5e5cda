# CI and project checks

.PHONY: ci check-floorplan-pe

ci:
	scripts/ci_steps.sh

check-floorplan-pe:
	$(CHECK_FLOORPLAN) --pe $(or $(PE_BUILD),build/pe)/place.odb

# Own checks of the targets that sign-off does not measure
.PHONY: check-scan-pe check-scan-strip check-x-reset check-mbist check-cells check-wells checks-selftest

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

check-wells:
	@mkdir -p build/checks/wells
	$(PYTHON_EXE) scripts/check_wells.py $(STRIP_BUILD)/final.gds strip | tee build/checks/wells/strip.txt
	$(PYTHON_EXE) scripts/check_wells.py $(PE_BUILD)/final.gds pe | tee build/checks/wells/pe.txt

checks-selftest:
	scripts/checks_selftest.py
