# Strip back end from the placed database: scan stitch, clock trees, route, finish, GDS

# PE views of the slow and fast corners, chain map and layout. The placed
# views are written with ideal clocks, so their arcs carry no insertion delay
# and the tree counts none; an empty value reads the Liberty view's own.
STRIP_PE_LIB_FF       ?= $(patsubst %_ss.lib,%_ff.lib,$(STRIP_PE_LIB))
STRIP_PE_CHAINS       ?= $(or $(PE_BUILD),build/pe)/scan_chains.txt
STRIP_PE_GDS          ?= $(wildcard $(or $(PE_BUILD),build/pe)/final.gds)
STRIP_PE_INSERTION_PS ?= $(if $(filter %/pe_ss.lib,$(STRIP_PE_LIB)),0)
STRIP_ROUTE_SLACK_PS  ?= 20
STRIP_CTS_CLOCK_SLEW_PS   ?= 50
STRIP_PE_LEAD_PS          ?= 0
STRIP_ECO_SLEW_MARGIN     ?= 20
STRIP_ECO_HOLD_MARGIN_PS  ?= 10
# full or incremental (flow/strip/eco.tcl)
STRIP_ECO_ROUTE           ?= full
# Hold step after the ECO (flow/strip/hold.tcl): endpoints under the margin at
# FF get buffers, unless their setup slack at SS is under the keep figure
STRIP_HOLD_MARGIN_PS      ?= 10
STRIP_HOLD_SETUP_KEEP_PS  ?= 30

STRIP_KIT := $(FLOW_HOME)/platforms/asap7
STRIP_LEFS = $(STRIP_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(STRIP_VT),$(STRIP_KIT)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) $(STRIP_PE_LEF)
STRIP_CELL_GDS = $(foreach vt,$(STRIP_VT),$(STRIP_KIT)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

STRIP_BE_ENV = $(STRIP_ENV) STRIP_PE_LIB_FF=$(STRIP_PE_LIB_FF) STRIP_PE_CHAINS=$(STRIP_PE_CHAINS) \
	STRIP_CHAINS=$(STRIP_BUILD)/scan_chains.txt STRIP_PE_INSERTION_PS=$(STRIP_PE_INSERTION_PS) \
	STRIP_ROUTE_SLACK_PS=$(STRIP_ROUTE_SLACK_PS) STRIP_CTS_CLOCK_SLEW_PS=$(STRIP_CTS_CLOCK_SLEW_PS) \
	STRIP_PE_LEAD_PS=$(STRIP_PE_LEAD_PS) \
	STRIP_ECO_SLEW_MARGIN=$(STRIP_ECO_SLEW_MARGIN) STRIP_ECO_HOLD_MARGIN_PS=$(STRIP_ECO_HOLD_MARGIN_PS) \
	STRIP_ROUTE_SPEF=$(STRIP_BUILD)/route.spef STRIP_ECO_ROUTE=$(STRIP_ECO_ROUTE) \
	STRIP_ECO_SPEF=$(STRIP_BUILD)/eco_route.spef STRIP_HOLD_MARGIN_PS=$(STRIP_HOLD_MARGIN_PS) \
	STRIP_HOLD_SETUP_KEEP_PS=$(STRIP_HOLD_SETUP_KEEP_PS)

# $(call strip_be_stage,NAME,INPUT) runs flow/strip/NAME.tcl in a fresh session
define strip_be_stage
	@mkdir -p $(STRIP_BUILD)/logs $(STRIP_BUILD)/reports
	@echo "strip $(1)"
	@$(STRIP_BE_ENV) STRIP_IN=$(2) STRIP_OUT=$@ $(STRIP_OPENROAD) flow/strip/$(1).tcl \
		>$(STRIP_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(STRIP_BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: strip-stitch strip-cts strip-route strip-eco strip-hold strip-finish strip-gds strip-route-image
strip-stitch: $(STRIP_BUILD)/stitch.odb
strip-cts: $(STRIP_BUILD)/cts.odb
strip-route: $(STRIP_BUILD)/route.odb
strip-eco: $(STRIP_BUILD)/eco.odb
strip-hold: $(STRIP_BUILD)/hold.odb
strip-finish: $(STRIP_BUILD)/final.odb
strip-gds: $(STRIP_BUILD)/final.gds

# Scan stitch
$(STRIP_STAMPS)/stitch.sha: $(STRIP_BUILD)/place.odb strip-FORCE
	$(call strip_stamp,$< $(STRIP_PE_CHAINS) flow/strip/stitch.tcl flow/strip/legalize.tcl flow/strip/regions.tcl \
		flow/strip/settings.tcl,)

$(STRIP_BUILD)/stitch.odb $(STRIP_BUILD)/scan_chains.txt &: $(STRIP_STAMPS)/stitch.sha
	$(call strip_be_stage,stitch,$(STRIP_BUILD)/place.odb)

# Clock trees and repair at SS and FF
$(STRIP_STAMPS)/cts.sha: $(STRIP_BUILD)/stitch.odb strip-FORCE
	$(call strip_stamp,$< $(STRIP_SDC) $(STRIP_PE_LIB) $(STRIP_PE_LIB_FF) flow/strip/cts.tcl flow/strip/corners.tcl flow/strip/port_clocks.tcl \
		flow/strip/legalize.tcl flow/strip/regions.tcl flow/common/asap7_rc.tcl,$(STRIP_VT) $(STRIP_PE_INSERTION_PS) \
		$(STRIP_CTS_CLOCK_SLEW_PS) $(STRIP_PE_LEAD_PS))

$(STRIP_BUILD)/cts.odb: $(STRIP_STAMPS)/cts.sha
	$(call strip_be_stage,cts,$(STRIP_BUILD)/stitch.odb)

# Global and detailed route
$(STRIP_STAMPS)/route.sha: $(STRIP_BUILD)/cts.odb strip-FORCE
	$(call strip_stamp,$< $(STRIP_SDC) $(STRIP_PE_LIB) $(STRIP_PE_LIB_FF) flow/strip/route.tcl flow/strip/corners.tcl \
		flow/strip/legalize.tcl flow/strip/regions.tcl,$(STRIP_VT) $(STRIP_ROUTE_SLACK_PS))

$(STRIP_BUILD)/route.odb: $(STRIP_STAMPS)/route.sha
	$(call strip_be_stage,route,$(STRIP_BUILD)/cts.odb)

# Parasitics of the routed database, in a session of their own
$(STRIP_STAMPS)/extract.sha: $(STRIP_BUILD)/route.odb strip-FORCE
	$(call strip_stamp,$< flow/strip/extract.tcl flow/strip/corners.tcl flow/strip/settings.tcl,)

$(STRIP_BUILD)/route.spef: $(STRIP_STAMPS)/extract.sha
	$(call strip_be_stage,extract,$(STRIP_BUILD)/route.odb)

# ECO on the routed database: slew and hold on extracted parasitics
$(STRIP_STAMPS)/eco.sha: $(STRIP_BUILD)/route.odb $(STRIP_BUILD)/route.spef strip-FORCE
	$(call strip_stamp,$< $(STRIP_SDC) $(STRIP_PE_LIB) $(STRIP_PE_LIB_FF) flow/strip/eco.tcl \
		flow/strip/extract.tcl flow/strip/corners.tcl \
		flow/strip/legalize.tcl flow/strip/regions.tcl flow/strip/settings.tcl flow/common/asap7_rc.tcl,$(STRIP_VT) \
		$(STRIP_ECO_SLEW_MARGIN) $(STRIP_ECO_HOLD_MARGIN_PS) $(STRIP_ECO_ROUTE))

$(STRIP_BUILD)/eco.odb: $(STRIP_STAMPS)/eco.sha
	$(call strip_be_stage,eco,$(STRIP_BUILD)/route.odb)

# Hold step on the parasitics of the ECO's route, with an incremental route
$(STRIP_STAMPS)/hold.sha: $(STRIP_BUILD)/eco.odb strip-FORCE
	$(call strip_stamp,$< $(STRIP_BUILD)/eco_route.spef $(STRIP_SDC) $(STRIP_PE_LIB) $(STRIP_PE_LIB_FF) \
		flow/strip/hold.tcl eco/eco1/stage_route.tcl flow/strip/corners.tcl flow/strip/legalize.tcl \
		flow/strip/regions.tcl flow/strip/settings.tcl flow/common/asap7_rc.tcl,$(STRIP_VT) \
		$(STRIP_HOLD_MARGIN_PS) $(STRIP_HOLD_SETUP_KEEP_PS))

$(STRIP_BUILD)/hold.odb: $(STRIP_STAMPS)/hold.sha
	$(call strip_be_stage,hold,$(STRIP_BUILD)/eco.odb)

# Fill, final files and parasitics
$(STRIP_STAMPS)/finish.sha: $(STRIP_BUILD)/hold.odb strip-FORCE
	$(call strip_stamp,$< $(STRIP_SDC) $(STRIP_PE_LIB) $(STRIP_PE_LIB_FF) flow/strip/finish.tcl flow/strip/corners.tcl \
		flow/strip/port_clocks.tcl,$(STRIP_VT))

$(STRIP_BUILD)/final.odb $(STRIP_BUILD)/final.def $(STRIP_BUILD)/final.v $(STRIP_BUILD)/final.spef &: $(STRIP_STAMPS)/finish.sha
	$(call strip_be_stage,finish,$(STRIP_BUILD)/hold.odb)

# Stream out. KLayout finds the LEFs relative to the DEF's folder, so the
# technology file is written there. Until the routed PE's GDS exists, the PE
# stays an empty cell of its abstract's name. scripts/stream_gds.py reads each
# library cell once, where the PE's GDS and the cell library's both hold it.
$(STRIP_BUILD)/klayout.lyt: $(STRIP_BUILD)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(STRIP_KIT)/KLayout/asap7.lyt \
		--output $@ --lef-files $(abspath $(STRIP_LEFS)) --reference-dir $(abspath $(STRIP_BUILD))

$(STRIP_BUILD)/final.gds: $(STRIP_BUILD)/final.def $(STRIP_BUILD)/klayout.lyt $(STRIP_PE_GDS) scripts/stream_gds.py
	@echo "strip gds$(if $(STRIP_PE_GDS),, with the PE as an empty cell)"
	@GDS_ALLOW_EMPTY='$(if $(STRIP_PE_GDS),fakeram.*,pe|fakeram.*)' klayout -zz -rd design_name=strip \
		-rd in_def=$(STRIP_BUILD)/final.def -rd in_files="$(STRIP_CELL_GDS) $(STRIP_PE_GDS)" \
		-rd out_file=$@ -rd tech_file=$(STRIP_BUILD)/klayout.lyt \
		-r scripts/stream_gds.py >$(STRIP_BUILD)/logs/gds.log 2>&1 \
		|| { tail -20 $(STRIP_BUILD)/logs/gds.log; exit 1; }

# Picture of the routed strip
strip-route-image: $(STRIP_BUILD)/final.odb
	$(STRIP_ENV) STRIP_IN=$< STRIP_OUT=runs/strip_route.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -gui -threads $(STRIP_THREADS) -exit flow/strip/route_image.tcl \
		>$(STRIP_BUILD)/logs/route_image.log 2>&1
