# Wehrlite-PE build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD ?= openroad
export FLOW_HOME NUM_CORES

.PHONY: all pe pe-synth pe-floorplan pe-scan pe-pdn pe-place pe-views pe-image flow-selftest clean FORCE
all: pe

# $(call stamp,FILE,INPUTS,SETTINGS) writes a hash of the inputs' content and the settings into FILE, and
# touches FILE only when the hash changes. Stages depend on stamps, so a fresh checkout rebuilds nothing.
define stamp
@mkdir -p $(dir $(1))
@test -n "$(strip $(2))" || { echo "$(1): no input files"; exit 1; }
@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1) changed"; fi
endef

# PE partition
PE_BUILD ?= build/pe
PE_RTL_DIRS ?= rtl
PE_RTL ?= $(shell scripts/rtl_files.py pe $(PE_RTL_DIRS))
PE_SDC ?= sdc/pe.sdc
PE_VT ?= LVT RVT SLVT
PE_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

PE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/pe/config.mk) \
	WORK_HOME=$(abspath $(PE_BUILD)/orfs) PE_RTL="$(abspath $(PE_RTL))" PE_SDC=$(abspath $(PE_SDC)) \
	PE_VT="$(PE_VT)" DONT_USE_CELLS="$(PE_DONT_USE)" NUM_CORES=$(NUM_CORES)

# $(call pe_stage,NAME[,CORNER]) runs flow/pe/NAME.tcl in a fresh OpenROAD session
define pe_stage
@mkdir -p $(PE_BUILD)/logs $(PE_BUILD)/reports
@echo "pe $(1)"
@PE_BUILD=$(PE_BUILD) PE_SDC=$(PE_SDC) FLOW_VT="$(PE_VT)" FLOW_CORNER=$(or $(2),SS) \
	$(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/pe/$(1).tcl \
	> $(PE_BUILD)/logs/$(1)$(if $(2),_$(2)).log 2>&1 || { tail -20 $(PE_BUILD)/logs/$(1)$(if $(2),_$(2)).log; exit 1; }
endef

pe: pe-place
pe-synth: $(PE_BUILD)/synth.v
pe-floorplan: $(PE_BUILD)/floorplan.odb
pe-scan: $(PE_BUILD)/scan.odb
pe-pdn: $(PE_BUILD)/pdn.odb
pe-place: $(PE_BUILD)/place.odb
pe-views: $(PE_BUILD)/pe.lef $(PE_BUILD)/pe_ss.lib $(PE_BUILD)/pe_ff.lib

$(PE_BUILD)/synth.stamp: FORCE
	@test -n "$(strip $(PE_RTL))" || { echo "no RTL for module pe in $(PE_RTL_DIRS)"; exit 1; }
	$(call stamp,$@,$(PE_RTL) $(PE_SDC) flow/pe/config.mk,$(PE_VT) $(PE_DONT_USE))

$(PE_BUILD)/synth.v: $(PE_BUILD)/synth.stamp
	@mkdir -p $(PE_BUILD)/logs $(PE_BUILD)/reports
	@echo "pe synth"
	@$(PE_ORFS) clean_synth > $(PE_BUILD)/logs/synth.log 2>&1
	@$(PE_ORFS) synth >> $(PE_BUILD)/logs/synth.log 2>&1 || { tail -20 $(PE_BUILD)/logs/synth.log; exit 1; }
	cp $(PE_BUILD)/orfs/reports/asap7/pe/base/synth_stat.txt $(PE_BUILD)/reports/synth_stat.txt
	cp $(PE_BUILD)/orfs/results/asap7/pe/base/1_2_yosys.v $@

$(PE_BUILD)/floorplan.stamp: $(PE_BUILD)/synth.v FORCE
	$(call stamp,$@,$< $(PE_SDC) flow/pe/floorplan.tcl flow/common/tap.tcl flow/common/asap7_lef.tcl flow/common/asap7_lib.tcl \
		flow/common/flow_checks.tcl,$(PE_VT))

$(PE_BUILD)/floorplan.odb: $(PE_BUILD)/floorplan.stamp
	$(call pe_stage,floorplan)

$(PE_BUILD)/scan.stamp: $(PE_BUILD)/floorplan.odb FORCE
	$(call stamp,$@,$< flow/pe/scan.tcl flow/common/scan_swap.tcl,)

$(PE_BUILD)/scan.odb: $(PE_BUILD)/scan.stamp
	$(call pe_stage,scan)

$(PE_BUILD)/pdn.stamp: $(PE_BUILD)/scan.odb FORCE
	$(call stamp,$@,$< flow/pe/pdn.tcl flow/common/flow_checks.tcl,)

$(PE_BUILD)/pdn.odb: $(PE_BUILD)/pdn.stamp
	$(call pe_stage,pdn)

$(PE_BUILD)/place.stamp: $(PE_BUILD)/pdn.odb FORCE
	$(call stamp,$@,$< $(PE_SDC) flow/pe/place.tcl flow/common/asap7_lib.tcl flow/common/asap7_rc.tcl flow/common/scan_stitch.tcl \
		flow/common/flow_checks.tcl flow/common/net_names.tcl,$(PE_VT))

$(PE_BUILD)/place.odb: $(PE_BUILD)/place.stamp
	$(call pe_stage,place)

# Views of the placed PE for the strip, one corner a session
$(PE_BUILD)/views.stamp: $(PE_BUILD)/place.odb FORCE
	$(call stamp,$@,$< $(PE_SDC) flow/pe/views.tcl flow/common/asap7_lib.tcl flow/common/asap7_rc.tcl,$(PE_VT))

$(PE_BUILD)/pe.lef $(PE_BUILD)/pe_ss.lib &: $(PE_BUILD)/views.stamp
	$(call pe_stage,views,SS)

$(PE_BUILD)/pe_ff.lib: $(PE_BUILD)/views.stamp
	$(call pe_stage,views,FF)

# Picture for runs/, committed with the run records
pe-image: $(PE_BUILD)/place.odb
	PE_BUILD=$(PE_BUILD) PE_IMAGE=runs/pe_place.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/pe/image.tcl \
		> $(PE_BUILD)/logs/image.log 2>&1

# Flow checks on small deliberate faults. A case expecting FAIL must also exit non-zero.
FLOW_SELFTEST_BUILD ?= build/flow_selftest

flow-selftest:
	@mkdir -p $(FLOW_SELFTEST_BUILD)
	@passed=0; failed=0; \
	for case in tests/cases/flow_check_*.tcl; do \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		log=$(FLOW_SELFTEST_BUILD)/$$(basename $$case .tcl).log; \
		FLOW_VT=LVT $(OPENROAD) -no_init -no_splash -threads 1 -exit $$case >$$log 2>&1; status=$$?; \
		want=$$([ "$${expect%% *}" = PASS ]; echo $$?); got=$$([ $$status -eq 0 ]; echo $$?); \
		if [ $$want -eq $$got ] && grep -qF -- "$${expect#* }" $$log; then \
			echo "ok   $$case: exit $$status, $$expect"; passed=$$((passed + 1)); \
		else \
			echo "FAIL $$case: exit $$status, expected $$expect"; tail -5 $$log | sed 's/^/     /'; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

clean::
	rm -rf $(PE_BUILD)

-include flow/pe/backend.mk
-include flow/strip/strip.mk
-include flow/strip/backend.mk
-include flow/ci.mk
-include flow/model.mk
-include flow/signoff.mk
-include flow/handoff.mk
-include flow/hold.mk
