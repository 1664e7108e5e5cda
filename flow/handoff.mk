# Hand-off views of the PE and the strip, from their final databases

HANDOFF             ?= build/handoff
HANDOFF_RUN         ?= unnamed
HANDOFF_SIGNOFF     ?= build/signoff
HANDOFF_THREADS     ?= 4
HANDOFF_TIMING_VIEW ?= flow/common/timing_view.tcl
HANDOFF_MODES       := func shift capture mbist
HANDOFF_CORNERS     := ss tt ff

HANDOFF_WORK    = $(HANDOFF)/work
HANDOFF_PE      = $(HANDOFF)/pe
HANDOFF_STRIP   = $(HANDOFF)/strip
HANDOFF_SESSION = $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA     = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
corner_name = $(subst f,F,$(subst t,T,$(subst s,S,$(1))))

# The views read the build results through content stamps. A plain prerequisite on a database would
# pull in the flow's own stamp chain, which starts a rebuild wherever the working tree or a flow variable
# (STRIP_PE_LIB, for one) differs from the build's.
handoff_input = $(HANDOFF_WORK)/inputs/$(1).sha

$(HANDOFF_WORK)/inputs/%.sha: handoff-FORCE
	$(call stamp,$@,$*,)
.PRECIOUS: $(HANDOFF_WORK)/inputs/%.sha

HANDOFF_FILES = $(foreach level,pe strip,\
	$(addprefix $(HANDOFF)/$(level)/$(level),.gds .lef .v _chain_map.txt \
		$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
		$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

.PHONY: views handoff-FORCE
handoff-FORCE:

views: $(HANDOFF)/manifest.txt

# GDS, as sign-off reads it; the strip's must hold the PE's own
$(HANDOFF_PE)/pe.gds: $(call handoff_input,$(PE_BUILD)/final.gds)
	@mkdir -p $(@D)
	cp $(PE_BUILD)/final.gds $@

$(HANDOFF_STRIP)/strip.gds: $(call handoff_input,$(STRIP_BUILD)/final.gds) $(call handoff_input,$(STRIP_BUILD)/final.def) \
		$(HANDOFF_PE)/pe.gds scripts/check_gds_hierarchy.py
	@mkdir -p $(@D)
	cp $(STRIP_BUILD)/final.gds $@
	$(PYTHON_EXE) scripts/check_gds_hierarchy.py $@ $(HANDOFF_PE)/pe.gds $(STRIP_BUILD)/final.def | tail -1

# Abstracts; the PE's is the one that the strip was built and signed off on
$(HANDOFF_PE)/pe.lef: $(call handoff_input,$(PE_BUILD)/pe_final.lef) flow/handoff/check_lef.py
	@mkdir -p $(@D)
	cp $(PE_BUILD)/pe_final.lef $@
	python3 flow/handoff/check_lef.py $@ pe M6

$(HANDOFF_STRIP)/strip.lef: $(call handoff_input,$(STRIP_BUILD)/final.odb) flow/handoff/abstract.tcl flow/handoff/check_lef.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "strip abstract"
	@HANDOFF_DB=$(STRIP_BUILD)/final.odb HANDOFF_LEF=$@ $(HANDOFF_SESSION) flow/handoff/abstract.tcl \
		>$(HANDOFF_WORK)/strip_abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/strip_abstract.log; exit 1; }
	python3 flow/handoff/check_lef.py $@ strip M9

# Netlists without taps and fill
define handoff_netlist
$(HANDOFF)/$(1)/$(1).v: $(call handoff_input,$(2)/final.odb) flow/handoff/netlist.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@echo "$(1) netlist"
	@HANDOFF_DB=$(2)/final.odb HANDOFF_NETLIST=$$@ $(HANDOFF_SESSION) flow/handoff/netlist.tcl \
		>$(HANDOFF_WORK)/$(1)_netlist.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)_netlist.log; exit 1; }
	@grep "^left out:" $(HANDOFF_WORK)/$(1)_netlist.log
endef
$(eval $(call handoff_netlist,pe,$(PE_BUILD)))
$(eval $(call handoff_netlist,strip,$(STRIP_BUILD)))

# Parasitics as sign-off extracted them, one file a corner. The kit has one set of extraction rules,
# so the three files hold the same values. Sign-off's netlist must be the hand-off one, or its
# parasitics belong to another layout.
define handoff_spef
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(HANDOFF)/$(1)/$(1).v $(call handoff_input,$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(call corner_name,$(2)).spef) \
		$(call handoff_input,$(HANDOFF_SIGNOFF)/$(1)/layout/final.v)
	@cmp -s $(HANDOFF)/$(1)/$(1).v $(HANDOFF_SIGNOFF)/$(1)/layout/final.v \
		|| { echo "views: $(HANDOFF_SIGNOFF)/$(1) was signed off on another netlist than $(HANDOFF)/$(1)/$(1).v"; exit 1; }
	cp $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(call corner_name,$(2)).spef $$@
endef
$(foreach level,pe strip,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(level),$(corner)))))

# Constraints of each mode with every sourced file inlined. The sign-off installation's port budget procedures
# stay out: each call is replaced by what it returned in a timing session on the hand-off netlist and SPEF,
# in that mode, with every corner loaded at once. at_mean_arrival then names the register nearest the mean
# arrival at all corners together, so one file serves every corner, where a session of one corner picks its
# own register. The hand-off file is then read alone in sta at each corner and must give the same constraints.
# With every corner loaded, each corner has its own copy of the macro views and a derate on their cells is
# written once for each, so the written files are compared without repeated lines.
HANDOFF_SIGNOFF_HOME ?= /opt/signoff
HANDOFF_VT_pe = $(PE_VT)
HANDOFF_VT_strip = $(STRIP_VT)
HANDOFF_MACRO_LEFS_pe =
HANDOFF_MACRO_LEFS_strip = $(HANDOFF_PE)/pe.lef
HANDOFF_MACRO_LIBS_pe =
HANDOFF_MACRO_LIBS_strip = $(HANDOFF_PE)/pe_%.lib

# The run's name is written into each file
$(HANDOFF_WORK)/run.sha: handoff-FORCE
	$(call stamp,$@,flow/handoff/inline_sdc.py,$(HANDOFF_RUN))

define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2).sdc: sdc/$(1)_$(2).sdc $(HANDOFF_WORK)/run.sha $(HANDOFF)/$(1)/$(1).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
		$(HANDOFF_MACRO_LEFS_$(1)) $(foreach corner,$(HANDOFF_CORNERS),$(subst %,$(corner),$(HANDOFF_MACRO_LIBS_$(1)))) \
		flow/handoff/resolve_arrivals.tcl flow/handoff/inline_sdc.py flow/handoff/read_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)/sdc
	@echo "$(1) $(2) sign-off calls"
	@FLOW_VT="$(HANDOFF_VT_$(1))" HANDOFF_MACRO_LEFS="$(HANDOFF_MACRO_LEFS_$(1))" HANDOFF_MACRO_LIBS="$(HANDOFF_MACRO_LIBS_$(1))" \
		HANDOFF_CORNERS="$(call corner_name,$(HANDOFF_CORNERS))" \
		HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_TOP=$(1) HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_%.spef \
		HANDOFF_SIGNOFF_HOME=$(HANDOFF_SIGNOFF_HOME) HANDOFF_SDC=sdc/$(1)_$(2).sdc \
		HANDOFF_WRITTEN=$(HANDOFF_WORK)/sdc/$(1)_$(2)_source.sdc HANDOFF_ARRIVALS=$(HANDOFF_WORK)/sdc/$(1)_$(2).arrivals \
		$(HANDOFF_SESSION) flow/handoff/resolve_arrivals.tcl >$(HANDOFF_WORK)/sdc/$(1)_$(2)_source.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/sdc/$(1)_$(2)_source.log; exit 1; }
	@grep "^resolve_arrivals: .* = " $(HANDOFF_WORK)/sdc/$(1)_$(2)_source.log || true
	python3 flow/handoff/inline_sdc.py sdc/$(1)_$(2).sdc $$@ --title "$(1) constraints, $(2) mode" \
		--arrivals $(HANDOFF_WORK)/sdc/$(1)_$(2).arrivals --run "$(HANDOFF_RUN)" --signoff-home $(HANDOFF_SIGNOFF_HOME) \
		--depfile $(HANDOFF_WORK)/sdc/$(1)_$(2).d
	@for corner in $(HANDOFF_CORNERS); do \
		log=$(HANDOFF_WORK)/sdc/$(1)_$(2)_handoff_$$$$corner.log; \
		FLOW_VT="$(HANDOFF_VT_$(1))" FLOW_CORNER=$$$${corner^^} HANDOFF_MACRO_LIBS="$(subst %,$$$$corner,$(HANDOFF_MACRO_LIBS_$(1)))" \
			HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_TOP=$(1) HANDOFF_SDC=$$@ \
			HANDOFF_WRITTEN=$(HANDOFF_WORK)/sdc/$(1)_$(2)_handoff_$$$$corner.sdc $(HANDOFF_STA) flow/handoff/read_sdc.tcl \
			>$$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
		diff <(sort -u $(HANDOFF_WORK)/sdc/$(1)_$(2)_source.sdc) <(sort -u $(HANDOFF_WORK)/sdc/$(1)_$(2)_handoff_$$$$corner.sdc) \
			>$(HANDOFF_WORK)/sdc/$(1)_$(2)_$$$$corner.diff \
			|| { echo "views: $$@ at $$$${corner^^} gives sta other constraints than sdc/$(1)_$(2).sdc:"; \
				head $(HANDOFF_WORK)/sdc/$(1)_$(2)_$$$$corner.diff; exit 1; }; \
	done
	@echo "$(1) $(2): the hand-off SDC reads alone in sta at $(call corner_name,$(HANDOFF_CORNERS)) and gives the constraints that sdc/$(1)_$(2).sdc gave on the final layout"
endef
$(foreach level,pe strip,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))
-include $(wildcard $(HANDOFF_WORK)/sdc/*.d)

# Liberty. The PE's are the views that the strip was built and signed off on. The strip's are written
# one corner a session, since with several corners loaded every view gets the slow clock-to-output,
# and from the functional SDC without its driving cell.
$(HANDOFF_PE)/pe_%.lib: $(call handoff_input,$(PE_BUILD)/pe_final_%.lib)
	@mkdir -p $(@D)
	cp $(PE_BUILD)/pe_final_$*.lib $@

$(HANDOFF_STRIP)/strip_%.lib: $(call handoff_input,$(STRIP_BUILD)/final.odb) $(HANDOFF_STRIP)/strip_%.spef \
		$(HANDOFF_STRIP)/strip_func.sdc $(HANDOFF_PE)/pe_%.lib flow/handoff/liberty.tcl flow/common/asap7_lib.tcl \
		$(wildcard $(HANDOFF_TIMING_VIEW))
	@test -f $(HANDOFF_TIMING_VIEW) || { echo "views: no $(HANDOFF_TIMING_VIEW), so the strip's Liberty views can't be written"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	@echo "strip liberty $*"
	@HANDOFF_DB=$(STRIP_BUILD)/final.odb FLOW_VT="$(STRIP_VT)" FLOW_CORNER=$(call corner_name,$*) \
		HANDOFF_MACRO_LIBS=$(HANDOFF_PE)/pe_$*.lib HANDOFF_SPEF=$(HANDOFF_STRIP)/strip_$*.spef \
		HANDOFF_SDC=$(HANDOFF_STRIP)/strip_func.sdc HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/strip_model_$*.sdc \
		HANDOFF_TIMING_VIEW=$(HANDOFF_TIMING_VIEW) HANDOFF_LIBRARY=strip_$* HANDOFF_LIB=$@ \
		$(HANDOFF_SESSION) flow/handoff/liberty.tcl >$(HANDOFF_WORK)/strip_liberty_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/strip_liberty_$*.log; exit 1; }

# Scan chain maps: chain, position, instance, clock domain and each lockup latch with its reason
$(HANDOFF_PE)/pe_chain_map.txt: $(call handoff_input,$(PE_BUILD)/scan_chains.txt) $(call handoff_input,$(PE_BUILD)/final.v) \
		scripts/chain_map.py
	@mkdir -p $(@D)
	scripts/chain_map.py --level pe --chains $(PE_BUILD)/scan_chains.txt --netlist $(PE_BUILD)/final.v --out $@

$(HANDOFF_STRIP)/strip_chain_map.txt: $(call handoff_input,$(STRIP_BUILD)/scan_chains.txt) \
		$(call handoff_input,$(STRIP_BUILD)/final.v) $(call handoff_input,$(PE_BUILD)/scan_chains.txt) \
		$(call handoff_input,$(PE_BUILD)/final.v) scripts/chain_map.py
	@mkdir -p $(@D)
	scripts/chain_map.py --level strip --chains $(STRIP_BUILD)/scan_chains.txt --netlist $(STRIP_BUILD)/final.v \
		--pe-chains $(PE_BUILD)/scan_chains.txt --pe-netlist $(PE_BUILD)/final.v --out $@

# Manifest
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) handoff-FORCE
	@{ echo "run $(HANDOFF_RUN)"; echo "commit $$(git describe --always --dirty)"; \
		cd $(HANDOFF) && for file in $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)); do \
			printf '%s %11d %s\n' $$(sha256sum $$file | cut -c1-64) $$(stat -c %s $$file) $$file; \
		done; } >$@.new
	@mv $@.new $@
	@cat $@
