# Sign-off of both levels from a clean checkout, and the release

.PHONY: signoff signoff-pe signoff-strip signoff-own signoff-flat own-checks flat-timing shift-crossings macro-paths release release-check

# Cores for each sign-off run
SIGNOFF_FLAGS ?= -j 8

SIGNOFF_PE_VIEWS = STRIP_PE_LEF=$(PE_BUILD)/pe_final.lef STRIP_PE_LIB=$(PE_BUILD)/pe_final_ss.lib

# Our own checks and flat timing read the same finished build, and run side by side (each of them
# in order inside).
signoff: signoff-pe signoff-strip
	$(MAKE) -j2 own-checks flat-timing
	$(MAKE) shift-crossings

signoff-pe:
	$(MAKE) pe-finish pe-final-views
	signoff run $(SIGNOFF_FLAGS) signoff/pe.toml

# The strip is built on the routed PE's views and GDS.
signoff-strip: signoff-pe
	$(MAKE) strip-gds $(SIGNOFF_PE_VIEWS)
	signoff run $(SIGNOFF_FLAGS) signoff/strip.toml

# Our own checks on the final netlists
signoff-own: signoff-strip
	$(MAKE) own-checks

own-checks:
	$(MAKE) -j1 check-scan-pe check-mbist check-x-reset CHECK_PE_NETLIST=$(PE_BUILD)/final.v
	$(MAKE) -j1 check-mbist CHECK_PE_NETLIST=$(PE_BUILD)/final.v CHECK_STRIP_NETLIST="--netlist $(STRIP_BUILD)/final.v"
	$(MAKE) -j1 check-scan-strip check-cells-final check-wells check-gds-hierarchy check-ir-hierarchy drc-markers

# Flat timing through every PE copy, from the sign-off netlists and parasitics
# Each run takes some 10 GB, so they go one at a time.
FLAT_OUT ?= build/flat
FLAT_MODES ?= func shift capture mbist
FLAT_PE_OUT ?= build/signoff/pe
FLAT_STRIP_OUT ?= build/signoff/strip

signoff-flat: signoff-strip
	$(MAKE) flat-timing shift-crossings

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for mode in $(FLAT_MODES); do \
		for corner in SS FF; do \
			echo "flat timing $$mode $$corner"; \
			FLOW_CORNER=$$corner FLAT_MODE=$$mode PE_OUT=$(FLAT_PE_OUT) STRIP_OUT=$(FLAT_STRIP_OUT) PE_SDC=$(PE_SDC) \
				sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$${mode}_$$corner.rpt 2>&1 || status=1; \
		done; \
	done; \
	scripts/flat_summary.py $(FLAT_OUT) --modes $(FLAT_MODES) | tee $(FLAT_OUT)/summary.txt || status=1; \
	exit $$status

# Shift-mode slacks between the strip's clocks, read by chip integration (doc/integration.rst, Clocks)
shift-crossings:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for corner in SS FF; do \
		echo "shift crossings $$corner"; \
		FLOW_CORNER=$$corner PE_OUT=$(FLAT_PE_OUT) STRIP_OUT=$(FLAT_STRIP_OUT) PE_SDC=$(PE_SDC) \
			sta -no_init -exit scripts/shift_crossings.tcl > $(FLAT_OUT)/crossings_$$corner.rpt 2>&1 || status=1; \
		grep -E '^(derate|crossing) shift' $(FLAT_OUT)/crossings_$$corner.rpt \
			|| { echo "shift crossings $$corner: no result"; status=1; }; \
	done; \
	exit $$status

# Worst paths launched by an SRAM macro in func mode, with the derate on the macro's read arc
macro-paths:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for corner in SS FF; do \
		echo "macro paths $$corner"; \
		FLOW_CORNER=$$corner FLAT_MODE=func PE_OUT=$(FLAT_PE_OUT) STRIP_OUT=$(FLAT_STRIP_OUT) PE_SDC=$(PE_SDC) \
			sta -no_init -exit scripts/macro_paths.tcl > $(FLAT_OUT)/macro_func_$$corner.rpt 2>&1 || status=1; \
		grep -E '^macro func' $(FLAT_OUT)/macro_func_$$corner.rpt \
			|| { echo "macro paths $$corner: no result"; status=1; }; \
	done; \
	exit $$status

# Release: the hand-off views from the signed-off databases (flow/handoff.mk), then the release bars
# of both levels on those databases. Any open item fails the release bars, so this target fails
# while signoff/pending holds a row.
RELEASE_OUT ?= build/release

release: signoff
	$(MAKE) views
	$(MAKE) release-check

release-check:
	@mkdir -p $(RELEASE_OUT)
	@status=0; \
	for level in pe strip; do \
		echo "release bars $$level"; \
		signoff run $(SIGNOFF_FLAGS) signoff/$$level.toml --release --out $(RELEASE_OUT)/$$level \
			> $(RELEASE_OUT)/$$level.log 2>&1 || status=1; \
		grep -E '^SIGNOFF' $(RELEASE_OUT)/$$level.log || { echo "release bars $$level: no verdict"; status=1; }; \
	done; \
	exit $$status
