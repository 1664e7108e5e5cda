# Strip top level: synthesis to placement, and the floorplan check

STRIP_BUILD         ?= build/strip
STRIP_PE_LEF        ?= build/pe/pe.lef
STRIP_PE_LIB        ?= build/pe/pe_ss.lib
STRIP_SDC           ?= sdc/strip.sdc
STRIP_VERILOG_FILES ?= $(shell scripts/rtl_files.py strip rtl 2>/dev/null)
STRIP_VT            ?= LVT RVT
STRIP_THREADS       ?= 4
STRIP_OPENROAD      ?= openroad -no_init -no_splash -threads $(STRIP_THREADS) -exit

STRIP_ORFS_HOME := $(abspath $(STRIP_BUILD)/orfs)
STRIP_STAMPS := $(STRIP_BUILD)/stamps

# Yosys maps plain flops to DFFHQx4, which has no scan twin, and the platform
# sets DONT_USE_CELLS unconditionally, so it is given on the command line.
STRIP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# $(call strip_stamp,INPUTS,SETTINGS) rewrites the stamp $@ only when the hash
# of the inputs' content and the settings changes.
define strip_stamp
	@mkdir -p $(@D)
	@test -n "$(strip $(1))" || { echo "$@: no input files"; exit 1; }
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# $(call strip_stage,NAME,INPUT) runs flow/strip/NAME.tcl in a fresh session
STRIP_ENV = FLOW_VT="$(STRIP_VT)" FLOW_CORNER=SS STRIP_PE_LEF=$(STRIP_PE_LEF) STRIP_PE_LIB=$(STRIP_PE_LIB) \
	STRIP_SDC=$(STRIP_SDC) STRIP_REPORTS=$(STRIP_BUILD)/reports

define strip_stage
	@mkdir -p $(STRIP_BUILD)/logs $(STRIP_BUILD)/reports
	@echo "strip $(1)"
	@$(STRIP_ENV) STRIP_IN=$(2) STRIP_OUT=$@ $(STRIP_OPENROAD) flow/strip/$(1).tcl \
		>$(STRIP_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(STRIP_BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: strip strip-synth strip-floorplan strip-scan strip-pdn strip-place strip-image
.PHONY: check-floorplan check-floorplan-selftest strip-FORCE

strip: strip-place
strip-synth: $(STRIP_BUILD)/synth.v
strip-floorplan: $(STRIP_BUILD)/floorplan.odb
strip-scan: $(STRIP_BUILD)/scan.odb
strip-pdn: $(STRIP_BUILD)/pdn.odb
strip-place: $(STRIP_BUILD)/place.odb

strip-FORCE:

# Synthesis
$(STRIP_STAMPS)/synth.sha: strip-FORCE
	$(call strip_stamp,$(STRIP_VERILOG_FILES) $(STRIP_SDC) $(STRIP_PE_LIB) flow/strip/config.mk,$(STRIP_VT) $(STRIP_DONT_USE))

$(STRIP_BUILD)/synth.v: $(STRIP_STAMPS)/synth.sha
	@mkdir -p $(STRIP_BUILD)/logs $(STRIP_BUILD)/reports
	@echo "strip synth"
	@rm -rf $(STRIP_ORFS_HOME)
	@MAKEFLAGS= $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/strip/config.mk) \
		WORK_HOME=$(STRIP_ORFS_HOME) NUM_CORES=$(STRIP_THREADS) \
		STRIP_VERILOG_FILES="$(abspath $(STRIP_VERILOG_FILES))" STRIP_SDC=$(abspath $(STRIP_SDC)) \
		STRIP_PE_LEF=$(abspath $(STRIP_PE_LEF)) STRIP_PE_LIB=$(abspath $(STRIP_PE_LIB)) \
		STRIP_VT="$(STRIP_VT)" DONT_USE_CELLS="$(STRIP_DONT_USE)" synth \
		>$(STRIP_BUILD)/logs/synth.log 2>&1 || { tail -20 $(STRIP_BUILD)/logs/synth.log; exit 1; }
	cp $(STRIP_ORFS_HOME)/reports/asap7/strip/base/synth_stat.txt $(STRIP_BUILD)/reports/synth_stat.txt
	cp $(STRIP_ORFS_HOME)/results/asap7/strip/base/1_2_yosys.v $@

# Floorplan, scan swap, power grid, placement
$(STRIP_STAMPS)/floorplan.sha: $(STRIP_BUILD)/synth.v strip-FORCE
	$(call strip_stamp,$< $(STRIP_PE_LEF) flow/strip/floorplan.tcl flow/strip/pins.tcl flow/strip/settings.tcl \
		flow/common/tap.tcl flow/common/asap7_lef.tcl,$(STRIP_VT))

$(STRIP_BUILD)/floorplan.odb: $(STRIP_STAMPS)/floorplan.sha
	$(call strip_stage,floorplan,$(STRIP_BUILD)/synth.v)

$(STRIP_STAMPS)/scan.sha: $(STRIP_BUILD)/floorplan.odb strip-FORCE
	$(call strip_stamp,$< flow/strip/scan.tcl flow/common/scan_swap.tcl,)

$(STRIP_BUILD)/scan.odb: $(STRIP_STAMPS)/scan.sha
	$(call strip_stage,scan,$(STRIP_BUILD)/floorplan.odb)

$(STRIP_STAMPS)/pdn.sha: $(STRIP_BUILD)/scan.odb strip-FORCE
	$(call strip_stamp,$< flow/strip/pdn.tcl flow/strip/settings.tcl,)

$(STRIP_BUILD)/pdn.odb: $(STRIP_STAMPS)/pdn.sha
	$(call strip_stage,pdn,$(STRIP_BUILD)/scan.odb)

$(STRIP_STAMPS)/place.sha: $(STRIP_BUILD)/pdn.odb strip-FORCE
	$(call strip_stamp,$< $(STRIP_SDC) $(STRIP_PE_LIB) flow/strip/place.tcl flow/strip/regions.tcl \
		flow/strip/pins.tcl flow/strip/settings.tcl flow/common/asap7_lib.tcl flow/common/asap7_rc.tcl,$(STRIP_VT))

$(STRIP_BUILD)/place.odb: $(STRIP_STAMPS)/place.sha
	$(call strip_stage,place,$(STRIP_BUILD)/pdn.odb)

strip-image: $(STRIP_BUILD)/place.odb
	$(STRIP_ENV) STRIP_IN=$< STRIP_OUT=$(STRIP_BUILD)/reports/strip_place.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -gui -threads $(STRIP_THREADS) -exit flow/strip/image.tcl \
		>$(STRIP_BUILD)/logs/image.log 2>&1

clean::
	rm -rf $(STRIP_BUILD)

# Floorplan and scan targets, on the placed PE and strip
CHECK_FLOORPLAN = $(STRIP_OPENROAD) -python scripts/check_floorplan.py

check-floorplan:
	$(CHECK_FLOORPLAN) --pe $(or $(PE_BUILD),build/pe)/place.odb --strip $(STRIP_BUILD)/place.odb

# Each case names its arguments and the line that the check must print, and
# a case that expects FAIL must also exit non-zero.
check-floorplan-selftest:
	@mkdir -p $(STRIP_BUILD)
	@passed=0; failed=0; \
	for case in tests/cases/check_floorplan_*.args; do \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		$(CHECK_FLOORPLAN) $$(grep -v '^#' $$case) >$(STRIP_BUILD)/selftest.log 2>&1; status=$$?; \
		want=$$([ "$${expect%% *}" = PASS ]; echo $$?); got=$$([ $$status -eq 0 ]; echo $$?); \
		if [ $$want -eq $$got ] && grep -qF -- "$$expect" $(STRIP_BUILD)/selftest.log; then \
			echo "ok   $$case: exit $$status, $$expect"; passed=$$((passed + 1)); \
		else \
			echo "FAIL $$case: exit $$status, expected $$expect"; sed 's/^/     /' $(STRIP_BUILD)/selftest.log; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
