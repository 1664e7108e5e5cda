# Sign-off of both levels from a clean checkout, and the hand-off views

.PHONY: signoff signoff-pe signoff-strip signoff-own signoff-flat views

SIGNOFF_PE_VIEWS = STRIP_PE_LEF=$(PE_BUILD)/pe_final.lef STRIP_PE_LIB=$(PE_BUILD)/pe_final_ss.lib

signoff: signoff-pe signoff-strip signoff-own signoff-flat

signoff-pe:
	$(MAKE) pe-finish pe-final-views
	signoff run signoff/pe.toml

# The strip is built on the routed PE's views and GDS.
signoff-strip: signoff-pe
	$(MAKE) strip-gds $(SIGNOFF_PE_VIEWS)
	signoff run signoff/strip.toml

# Our own checks on the final netlists
signoff-own: signoff-strip
	$(MAKE) check-scan-pe check-mbist check-x-reset CHECK_PE_NETLIST=$(PE_BUILD)/final.v
	$(MAKE) check-mbist CHECK_PE_NETLIST=$(PE_BUILD)/final.v CHECK_STRIP_NETLIST="--netlist $(STRIP_BUILD)/final.v"
	$(MAKE) check-scan-strip check-cells check-wells

# Flat timing through every PE copy, from the sign-off netlists and parasitics
signoff-flat: signoff-strip
	@mkdir -p build/flat
	for corner in SS FF; do \
		FLOW_CORNER=$$corner FLAT_MODE=func PE_OUT=build/signoff/pe STRIP_OUT=build/signoff/strip \
			sta -no_init -exit scripts/flat_timing.tcl > build/flat/func_$$corner.rpt 2>&1 || exit 1; \
		grep -A2 "^flat " build/flat/func_$$corner.rpt; \
	done

# Hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC of each level
HANDOFF = build/handoff

views: signoff-strip
	@mkdir -p $(HANDOFF)/pe $(HANDOFF)/strip
	cp $(PE_BUILD)/final.gds $(PE_BUILD)/pe_final.lef $(PE_BUILD)/pe_final_ss.lib $(PE_BUILD)/pe_final_tt.lib \
		$(PE_BUILD)/pe_final_ff.lib build/signoff/pe/layout/final.v $(PE_BUILD)/scan_chains.txt $(HANDOFF)/pe/
	cp build/signoff/pe/parasitics/SS.spef $(HANDOFF)/pe/pe.spef
	cp sdc/pe*.sdc $(HANDOFF)/pe/
	cp $(STRIP_BUILD)/final.gds build/signoff/strip/layout/final.v $(STRIP_BUILD)/scan_chains.txt $(HANDOFF)/strip/
	cp build/signoff/strip/parasitics/SS.spef $(HANDOFF)/strip/strip.spef
	cp sdc/strip*.sdc $(HANDOFF)/strip/
