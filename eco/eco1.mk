# ECO 1 on the signed-off strip: MBIST status over AHB, status cleared when a
# request is taken, IDCODE version 2
#
# The released RTL, bench and model stay as they are. The patches in eco/eco1/
# are applied to a copy in the ECO's build folder, which is resynthesized with
# the strip's synthesis settings, and the change is made on a copy of the
# strip's final database (eco/eco1/stage.tcl).

ECO1_BUILD  ?= build/strip_eco1
ECO1_SRC    := $(ECO1_BUILD)/src
ECO1_STAMPS := $(ECO1_BUILD)/stamps
ECO1_PATCHES := eco/eco1/rtl.patch $(wildcard eco/eco1/bench.patch)
ECO1_COPIED := rtl tb model tests/cases

# The strip's netlist and database that the ECO starts from, as make signoff builds them
ECO1_START_BUILD ?= $(STRIP_BUILD)
ECO1_PE_VIEWS = STRIP_PE_LEF=$(or $(PE_BUILD),build/pe)/pe_final.lef STRIP_PE_LIB=$(or $(PE_BUILD),build/pe)/pe_final_ss.lib

.PHONY: eco1-src eco1-synth eco1-FORCE
eco1-src: $(ECO1_SRC)/strip_eco1.json
eco1-synth: $(ECO1_BUILD)/synth.v

eco1-FORCE:

# Patched copy and its design file
$(ECO1_STAMPS)/src.sha: eco1-FORCE
	$(call strip_stamp,$(ECO1_PATCHES) eco/eco1/design_json.py $(wildcard eco/eco1/bench_runs.txt) designs/strip.json \
		$(shell find $(ECO1_COPIED) -type f | sort),)

$(ECO1_SRC)/strip_eco1.json: $(ECO1_STAMPS)/src.sha
	@echo "eco1 patched copy"
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)/tests
	@cp -r rtl tb model $(ECO1_SRC)/
	@cp -r tests/cases $(ECO1_SRC)/tests/
	@for patch in $(ECO1_PATCHES); do \
		patch -p1 --quiet --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	eco/eco1/design_json.py designs/strip.json $(ECO1_SRC) $@ $(if $(wildcard eco/eco1/bench_runs.txt),--runs eco/eco1/bench_runs.txt)

# Resynthesis with the strip's settings, in a folder of its own
$(ECO1_BUILD)/synth.v: $(ECO1_SRC)/strip_eco1.json eco1-FORCE
	@$(MAKE) --no-print-directory STRIP_BUILD=$(ECO1_BUILD)/resynth \
		STRIP_VERILOG_FILES="$(shell scripts/rtl_files.py strip $(ECO1_SRC)/rtl)" $(ECO1_PE_VIEWS) strip-synth
	@cmp -s $(ECO1_BUILD)/resynth/synth.v $@ || cp $(ECO1_BUILD)/resynth/synth.v $@

clean::
	rm -rf $(ECO1_BUILD)

# Layout ECO on a copy of the strip's final database, in two steps: the
# changed cones (eco/eco1/stage.tcl), then hold and slew where the first
# step's route broke them (eco/eco1/stage_hold.tcl), on parasitics extracted
# in a session of their own. The strip's own finish stage and stream-out follow.
ECO1_THREADS ?= 8
ECO1_PE_LEF    = $(or $(PE_BUILD),build/pe)/pe_final.lef
ECO1_PE_LIB    = $(or $(PE_BUILD),build/pe)/pe_final_ss.lib
ECO1_PE_LIB_FF = $(or $(PE_BUILD),build/pe)/pe_final_ff.lib
ECO1_LIBERTY = $(foreach vt,$(STRIP_VT),$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
	$(STRIP_KIT)/lib/NLDM/asap7sc7p5t_$(group)))
ECO1_ENV = FLOW_VT="$(STRIP_VT)" FLOW_CORNER=SS STRIP_PE_LEF=$(ECO1_PE_LEF) STRIP_PE_LIB=$(ECO1_PE_LIB) \
	STRIP_PE_LIB_FF=$(ECO1_PE_LIB_FF) STRIP_SDC=$(STRIP_SDC) STRIP_REPORTS=$(ECO1_BUILD)/reports \
	STRIP_ECO_SLEW_MARGIN=$(STRIP_ECO_SLEW_MARGIN) STRIP_ECO_HOLD_MARGIN_PS=$(STRIP_ECO_HOLD_MARGIN_PS) \
	ECO1_CONES=$(ECO1_BUILD)/cones.tcl

# $(call eco1_stage,SCRIPT,LOG,INPUT,MORE_ENV) runs one OpenROAD session
define eco1_stage
	@mkdir -p $(ECO1_BUILD)/logs $(ECO1_BUILD)/reports
	@echo "eco1 $(2)"
	@$(ECO1_ENV) $(4) STRIP_IN=$(3) STRIP_OUT=$@ openroad -no_init -no_splash -threads $(ECO1_THREADS) -exit $(1) \
		>$(ECO1_BUILD)/logs/$(2).log 2>&1 || { tail -20 $(ECO1_BUILD)/logs/$(2).log; exit 1; }
endef

.PHONY: eco1-cones eco1-stage eco1-finish eco1-gds eco1-except-check
eco1-cones: $(ECO1_BUILD)/cones.tcl
eco1-stage: $(ECO1_BUILD)/eco.odb
eco1-finish: $(ECO1_BUILD)/final.odb
eco1-gds: $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/scan_chains.txt

# Changed fan-in cones, by register and port name
$(ECO1_STAMPS)/cones.sha: $(ECO1_BUILD)/synth.v eco1-FORCE
	$(call strip_stamp,$< $(ECO1_START_BUILD)/synth.v $(ECO1_PE_LIB) eco/eco1/cones.py,$(STRIP_VT))

$(ECO1_BUILD)/cones.tcl $(ECO1_BUILD)/cones.txt &: $(ECO1_STAMPS)/cones.sha
	@echo "eco1 cones"
	@eco/eco1/cones.py $(ECO1_START_BUILD)/synth.v $(ECO1_BUILD)/synth.v $(ECO1_BUILD) --liberty $(ECO1_LIBERTY) \
		--macro $(ECO1_PE_LIB) > $(ECO1_BUILD)/cones.log 2>&1 || { tail -20 $(ECO1_BUILD)/cones.log; exit 1; }
	@grep "^endpoints changed" $(ECO1_BUILD)/cones.txt

# First step: the new cones, placed, repaired and routed
$(ECO1_STAMPS)/stage.sha: $(ECO1_BUILD)/cones.tcl eco1-FORCE
	$(call strip_stamp,$< $(ECO1_START_BUILD)/final.odb $(ECO1_START_BUILD)/final.spef $(ECO1_PE_LIB) $(ECO1_PE_LIB_FF) \
		$(STRIP_SDC) eco/eco1/stage.tcl eco/eco1/stage_route.tcl flow/strip/corners.tcl flow/strip/settings.tcl \
		flow/strip/regions.tcl flow/strip/legalize.tcl flow/common/asap7_rc.tcl,$(STRIP_VT) $(STRIP_ECO_SLEW_MARGIN) \
		$(STRIP_ECO_HOLD_MARGIN_PS))

$(ECO1_BUILD)/eco_cones.odb: $(ECO1_STAMPS)/stage.sha
	$(call eco1_stage,eco/eco1/stage.tcl,stage,$(ECO1_START_BUILD)/final.odb,ECO1_SPEF=$(ECO1_START_BUILD)/final.spef)

$(ECO1_STAMPS)/extract.sha: $(ECO1_BUILD)/eco_cones.odb eco1-FORCE
	$(call strip_stamp,$< flow/strip/extract.tcl flow/strip/corners.tcl flow/strip/settings.tcl,)

$(ECO1_BUILD)/eco_cones.spef: $(ECO1_STAMPS)/extract.sha
	$(call eco1_stage,flow/strip/extract.tcl,extract,$(ECO1_BUILD)/eco_cones.odb,)

# Second step: hold and slew that the first step's route broke
$(ECO1_STAMPS)/stage_hold.sha: $(ECO1_BUILD)/eco_cones.spef eco1-FORCE
	$(call strip_stamp,$< $(ECO1_BUILD)/eco_cones.odb $(ECO1_START_BUILD)/reports/final_summary.txt \
		eco/eco1/stage_hold.tcl eco/eco1/stage_route.tcl flow/strip/corners.tcl flow/strip/settings.tcl \
		flow/strip/regions.tcl flow/strip/legalize.tcl flow/common/asap7_rc.tcl,$(STRIP_VT) $(STRIP_ECO_SLEW_MARGIN) \
		$(STRIP_ECO_HOLD_MARGIN_PS))

$(ECO1_BUILD)/eco.odb: $(ECO1_STAMPS)/stage_hold.sha
	$(call eco1_stage,eco/eco1/stage_hold.tcl,stage_hold,$(ECO1_BUILD)/eco_cones.odb,ECO1_SPEF=$(ECO1_BUILD)/eco_cones.spef \
		ECO1_START_SUMMARY=$(ECO1_START_BUILD)/reports/final_summary.txt)

# Fill, final files and parasitics, by the strip's own finish stage
$(ECO1_STAMPS)/finish.sha: $(ECO1_BUILD)/eco.odb eco1-FORCE
	$(call strip_stamp,$< $(ECO1_PE_LIB) $(ECO1_PE_LIB_FF) $(STRIP_SDC) flow/strip/finish.tcl flow/strip/corners.tcl \
		flow/strip/port_clocks.tcl,$(STRIP_VT))

$(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.v $(ECO1_BUILD)/final.spef &: $(ECO1_STAMPS)/finish.sha
	$(call eco1_stage,flow/strip/finish.tcl,finish,$(ECO1_BUILD)/eco.odb,)

# The frozen check's exceptions in signoff/strip_eco1.toml must be the cells that this build removed.
eco1-except-check: $(ECO1_BUILD)/eco.odb
	eco/eco1/frozen_except.py $(ECO1_BUILD)/reports/eco1_frozen_except.txt signoff/strip_eco1.toml --check

# The scan chains are those of the released strip.
$(ECO1_BUILD)/scan_chains.txt: $(ECO1_BUILD)/final.odb
	cmp -s $(ECO1_START_BUILD)/scan_chains.txt $@ || cp $(ECO1_START_BUILD)/scan_chains.txt $@

$(ECO1_BUILD)/klayout.lyt: $(ECO1_BUILD)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(STRIP_KIT)/KLayout/asap7.lyt \
		--output $@ --lef-files $(abspath $(STRIP_KIT)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,$(STRIP_VT),$(STRIP_KIT)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) $(ECO1_PE_LEF)) \
		--reference-dir $(abspath $(ECO1_BUILD))

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.def $(ECO1_BUILD)/klayout.lyt $(STRIP_PE_GDS) scripts/stream_gds.py
	@echo "eco1 gds"
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=strip \
		-rd in_def=$(ECO1_BUILD)/final.def -rd in_files="$(STRIP_CELL_GDS) $(STRIP_PE_GDS)" \
		-rd out_file=$@ -rd tech_file=$(ECO1_BUILD)/klayout.lyt \
		-r scripts/stream_gds.py >$(ECO1_BUILD)/logs/gds.log 2>&1 \
		|| { tail -20 $(ECO1_BUILD)/logs/gds.log; exit 1; }

# Sign-off of the ECO'd strip, with our own checks and flat timing on it. The
# ECO starts from the released strip's final database, so once that is built
# the two sign-off runs can go side by side (make -j2 signoff).
.PHONY: signoff-strip-build signoff-strip-eco1 eco1-own-checks eco1-flat-timing eco1-views release-check-eco1
ECO1_SIGNOFF ?= build/signoff/strip_eco1
ECO1_CHECKS  ?= build/checks_eco1

signoff: signoff-strip-eco1
signoff-strip: signoff-strip-build

signoff-strip-build: signoff-pe
	$(MAKE) strip-gds $(SIGNOFF_PE_VIEWS)

signoff-strip-eco1: signoff-strip-build
	$(MAKE) eco1-src eco1-gds eco1-except-check
	signoff run $(SIGNOFF_FLAGS) signoff/strip_eco1.toml
	$(MAKE) -j2 eco1-own-checks eco1-flat-timing

eco1-own-checks:
	@mkdir -p $(ECO1_CHECKS)/wells $(ECO1_CHECKS)/gds_hierarchy $(ECO1_CHECKS)/markers
	scripts/scan_shift_sim.py --level strip --netlist $(ECO1_BUILD)/final.v --pe-netlist $(PE_BUILD)/final.v \
		--build $(ECO1_CHECKS)/scan_strip
	scripts/mbist_netlist_sim.py --netlist $(ECO1_BUILD)/final.v --pe-netlist $(PE_BUILD)/final.v --ahb-status \
		--build $(ECO1_CHECKS)/mbist
	scripts/x_after_reset.py --rtl $(ECO1_SRC)/rtl --build $(ECO1_CHECKS)/x_after_reset
	scripts/x_after_reset.py --netlist $(ECO1_BUILD)/final.v --pe-netlist $(PE_BUILD)/final.v \
		--build $(ECO1_CHECKS)/x_after_reset_netlist
	$(STRIP_OPENROAD) -python scripts/count_cells.py --final --pe $(PE_BUILD)/final.odb --pe-chains $(PE_BUILD)/scan_chains.txt \
		--strip $(ECO1_BUILD)/final.odb --strip-chains $(ECO1_CHECKS)/scan_strip/lengths.txt
	$(PYTHON_EXE) scripts/check_wells.py $(ECO1_BUILD)/final.gds strip | tee $(ECO1_CHECKS)/wells/strip.txt
	$(PYTHON_EXE) scripts/check_gds_hierarchy.py $(ECO1_BUILD)/final.gds $(PE_BUILD)/final.gds $(ECO1_BUILD)/final.def \
		| tee $(ECO1_CHECKS)/gds_hierarchy/strip.txt
	scripts/ir_hierarchy.py --pe $(IR_PE_REPORT) --strip $(ECO1_SIGNOFF)/report.json
	cut -d' ' -f1 $(ECO1_BUILD)/reports/eco1_cells_added.txt $(ECO1_BUILD)/reports/eco1_hold_cells_added.txt \
		> $(ECO1_CHECKS)/markers/eco_cells.txt
	MARKERS_DB=$(ECO1_BUILD)/final.odb MARKERS_OUT=$(ECO1_CHECKS)/markers/strip_final MARKERS_ECO_CELLS=$(ECO1_CHECKS)/markers/eco_cells.txt \
		openroad -no_init -no_splash -threads 4 -exit scripts/drc_markers.tcl > $(ECO1_CHECKS)/markers/strip_final.log 2>&1 \
		|| { tail -5 $(ECO1_CHECKS)/markers/strip_final.log; exit 1; }
	$(PYTHON_EXE) scripts/drc_markers_summary.py $(ECO1_CHECKS)/markers/strip_final.tsv --signoff-drc $(ECO1_SIGNOFF)/drc \
		| tee $(ECO1_CHECKS)/markers/strip_final.txt

eco1-flat-timing:
	$(MAKE) flat-timing FLAT_STRIP_OUT=$(ECO1_SIGNOFF) FLAT_OUT=build/flat_eco1

# Hand-off views of the PE and the ECO'd strip. The views read each level's
# sign-off folder by the level's name.
ECO1_HANDOFF ?= build/handoff_eco1

eco1-views:
	@mkdir -p $(ECO1_HANDOFF)/signoff
	ln -sfn $(abspath $(or $(HANDOFF_SIGNOFF),build/signoff))/pe $(ECO1_HANDOFF)/signoff/pe
	ln -sfn $(abspath $(ECO1_SIGNOFF)) $(ECO1_HANDOFF)/signoff/strip
	$(MAKE) views STRIP_BUILD=$(ECO1_BUILD) HANDOFF=$(ECO1_HANDOFF) HANDOFF_SIGNOFF=$(ECO1_HANDOFF)/signoff

release-check-eco1:
	@mkdir -p $(RELEASE_OUT)
	@status=0; \
	for config in pe strip_eco1; do \
		echo "release bars $$config"; \
		signoff run $(SIGNOFF_FLAGS) signoff/$$config.toml --release --out $(RELEASE_OUT)/$$config \
			> $(RELEASE_OUT)/$$config.log 2>&1 || status=1; \
		grep -E '^SIGNOFF' $(RELEASE_OUT)/$$config.log || { echo "release bars $$config: no verdict"; status=1; }; \
	done; \
	exit $$status

# Picture of the ECO'd strip's west end, with the cells that the ECO added highlighted
.PHONY: eco1-image
eco1-image: $(ECO1_BUILD)/final.odb
	ECO1_DB=$< ECO1_REPORTS=$(ECO1_BUILD)/reports ECO1_IMAGE=runs/strip_eco1.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -gui -threads 2 -exit eco/eco1/image.tcl >$(ECO1_BUILD)/logs/image.log 2>&1 \
		|| { tail -5 $(ECO1_BUILD)/logs/image.log; exit 1; }
	@grep "^eco1 image:" $(ECO1_BUILD)/logs/image.log
