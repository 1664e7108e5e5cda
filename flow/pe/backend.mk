# PE back end from the placed database: clock tree, route, finish, hand-off views
PE_THREADS ?= $(NUM_CORES)
PE_ROUTE_SLACK_PS ?= 20
PE_KIT := $(FLOW_HOME)/platforms/asap7
PE_LEFS = $(PE_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(PE_VT),$(PE_KIT)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
	$(PE_KIT)/lef/fakeram_256x64.lef $(PE_KIT)/lef/fakeram_32x46.lef
PE_CELL_GDS = $(foreach vt,$(PE_VT),$(PE_KIT)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

.PHONY: pe-cts pe-route pe-finish pe-final-views pe-route-image
pe-cts: $(PE_BUILD)/cts.odb
pe-route: $(PE_BUILD)/route.odb
pe-finish: $(PE_BUILD)/final.gds
pe-final-views: $(PE_BUILD)/pe_final.lef $(PE_BUILD)/pe_final_ss.lib $(PE_BUILD)/pe_final_tt.lib $(PE_BUILD)/pe_final_ff.lib

# $(call pe_backend_stage,NAME[,CORNER]) runs flow/pe/NAME.tcl in a fresh OpenROAD session on PE_THREADS threads
define pe_backend_stage
@mkdir -p $(PE_BUILD)/logs $(PE_BUILD)/reports
@echo "pe $(1)$(if $(2), $(2))"
@PE_BUILD=$(PE_BUILD) PE_SDC=$(PE_SDC) FLOW_VT="$(PE_VT)" FLOW_CORNER=$(or $(2),SS) FLOW_THREADS=$(PE_THREADS) QT_QPA_PLATFORM=offscreen \
	PE_ROUTE_SLACK_PS=$(PE_ROUTE_SLACK_PS) $(OPENROAD) -no_init -no_splash -threads $(PE_THREADS) -exit flow/pe/$(1).tcl \
	> $(PE_BUILD)/logs/$(1)$(if $(2),_$(2)).log 2>&1 || { tail -20 $(PE_BUILD)/logs/$(1)$(if $(2),_$(2)).log; exit 1; }
endef

# Clock tree and repair at SS and FF
$(PE_BUILD)/cts.stamp: $(PE_BUILD)/place.odb FORCE
	$(call stamp,$@,$< $(PE_SDC) flow/pe/cts.tcl flow/pe/corners.tcl flow/common/asap7_rc.tcl,$(PE_VT))

$(PE_BUILD)/cts.odb: $(PE_BUILD)/cts.stamp
	$(call pe_backend_stage,cts)

# Global and detailed route
$(PE_BUILD)/route.stamp: $(PE_BUILD)/cts.odb FORCE
	$(call stamp,$@,$< $(PE_SDC) flow/pe/route.tcl flow/pe/corners.tcl flow/common/asap7_rc.tcl,$(PE_VT) $(PE_ROUTE_SLACK_PS))

$(PE_BUILD)/route.odb: $(PE_BUILD)/route.stamp
	$(call pe_backend_stage,route)

# Fill, final files and parasitics
$(PE_BUILD)/finish.stamp: $(PE_BUILD)/route.odb FORCE
	$(call stamp,$@,$< $(PE_SDC) flow/pe/finish.tcl flow/pe/corners.tcl flow/common/net_names.tcl,$(PE_VT))

$(PE_BUILD)/final.odb $(PE_BUILD)/final.def $(PE_BUILD)/final.v $(PE_BUILD)/final.spef &: $(PE_BUILD)/finish.stamp
	$(call pe_backend_stage,finish)

# Stream out as the stock flow does. KLayout finds the LEFs relative to the DEF's folder, so the
# technology file is written there; a DEF streamed with LEF paths that don't resolve loses its vias.
$(PE_BUILD)/klayout.lyt: $(PE_BUILD)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PE_KIT)/KLayout/asap7.lyt \
		--output $@ --lef-files $(PE_LEFS) --reference-dir $(PE_BUILD)

$(PE_BUILD)/final.gds: $(PE_BUILD)/final.def $(PE_BUILD)/klayout.lyt
	@mkdir -p $(PE_BUILD)/logs
	@echo "pe gds"
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=pe -rd in_def=$(PE_BUILD)/final.def \
		-rd in_files="$(PE_CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(PE_BUILD)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(PE_BUILD)/logs/gds.log 2>&1 \
		|| { tail -20 $(PE_BUILD)/logs/gds.log; exit 1; }

# Views of the finished PE for the strip, one corner a session
$(PE_BUILD)/final_views.stamp: $(PE_BUILD)/final.odb $(PE_BUILD)/final.spef FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) $(PE_SDC) flow/pe/abstract.tcl flow/common/asap7_lib.tcl \
		flow/common/timing_view.tcl scripts/liberty_early_arcs.py,$(PE_VT))

$(PE_BUILD)/pe_final.lef $(PE_BUILD)/pe_final_ss.lib &: $(PE_BUILD)/final_views.stamp
	$(call pe_backend_stage,abstract,SS)

$(PE_BUILD)/pe_final_tt.lib: $(PE_BUILD)/final_views.stamp
	$(call pe_backend_stage,abstract,TT)

$(PE_BUILD)/pe_final_ff.lib: $(PE_BUILD)/final_views.stamp
	$(call pe_backend_stage,abstract,FF)

# Picture of the routed PE
pe-route-image: $(PE_BUILD)/final.odb
	PE_BUILD=$(PE_BUILD) PE_IMAGE=runs/pe_route.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads 1 -exit \
		flow/pe/route_image.tcl > $(PE_BUILD)/logs/route_image.log 2>&1
