# Hold buffers of the strip's top by stage and path, and every tap's clock
# arrival at every stage, read from a finished build of release 1.2
# (runs/strip_hold_1.rst). HOLD_RUN names a build folder that holds strip/,
# strip_eco1/ and pe/ as closing run 3 left them.

.PHONY: hold-classes tap-arrivals

HOLD_RUN    ?= build
HOLD_OUT    ?= build/hold
HOLD_MODE   ?= func
HOLD_CORNER ?= FF
HOLD_THREADS ?= 3

HOLD_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
hold_liberty = $(foreach vt,RVT LVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,\
	--liberty $(HOLD_KIT_LIB)/asap7sc7p5t_$(group))) --liberty $(HOLD_KIT_LIB)/fakeram_256x64.lib \
	--liberty $(HOLD_KIT_LIB)/fakeram_32x46.lib --liberty $(HOLD_RUN)/pe/pe_final_$(shell echo $(1) | tr A-Z a-z).lib

hold-classes:
	@mkdir -p $(HOLD_OUT)
	openroad -no_init -no_splash -threads $(HOLD_THREADS) -exit -python scripts/hold_buffers.py \
		--stage cts $(HOLD_RUN)/strip/stitch.odb $(HOLD_RUN)/strip/cts.odb \
		--stage route $(HOLD_RUN)/strip/cts.odb $(HOLD_RUN)/strip/route_grt.odb \
		--stage route $(HOLD_RUN)/strip/route_grt.odb $(HOLD_RUN)/strip/route.odb \
		--stage eco $(HOLD_RUN)/strip/route.odb $(HOLD_RUN)/strip/eco.odb \
		--stage eco $(HOLD_RUN)/strip/eco.odb $(HOLD_RUN)/strip/final.odb \
		--stage eco1 $(HOLD_RUN)/strip/final.odb $(HOLD_RUN)/strip_eco1/eco_cones.odb \
		--stage eco1 $(HOLD_RUN)/strip_eco1/eco_cones.odb $(HOLD_RUN)/strip_eco1/eco.odb \
		--stage eco1 $(HOLD_RUN)/strip_eco1/eco.odb $(HOLD_RUN)/strip_eco1/final.odb \
		--log cts $(HOLD_RUN)/strip/logs/cts.log --log route $(HOLD_RUN)/strip/logs/route.log \
		--log eco $(HOLD_RUN)/strip/logs/eco.log --log eco1 $(HOLD_RUN)/strip_eco1/logs/stage_hold.log \
		--final $(HOLD_RUN)/strip_eco1/final.odb $(call hold_liberty,$(HOLD_CORNER)) \
		--spef $(HOLD_RUN)/strip_eco1/final.spef --sdc sdc/strip.sdc $(if $(filter-out flow,$(HOLD_MODE)),--sdc-mode $(HOLD_MODE)) \
		--out $(HOLD_OUT)/classes_$(HOLD_MODE)_$(HOLD_CORNER) --worked \
		> $(HOLD_OUT)/classes_$(HOLD_MODE)_$(HOLD_CORNER).log 2>&1 || { tail -5 $(HOLD_OUT)/classes_$(HOLD_MODE)_$(HOLD_CORNER).log; exit 1; }

# One corner and stage a session
TAP_STAGES = cts:$(HOLD_RUN)/strip/cts.odb:placement grt:$(HOLD_RUN)/strip/route_grt.odb:global \
	route:$(HOLD_RUN)/strip/route.odb:$(HOLD_RUN)/strip/route.spef eco:$(HOLD_RUN)/strip/final.odb:$(HOLD_RUN)/strip/final.spef \
	eco1:$(HOLD_RUN)/strip_eco1/final.odb:$(HOLD_RUN)/strip_eco1/final.spef

tap-arrivals:
	@mkdir -p $(HOLD_OUT)/taps
	@for corner in SS FF; do \
		for entry in $(TAP_STAGES); do \
			IFS=: read stage db parasitics <<< "$$entry"; \
			echo "tap arrivals $$stage $$corner"; \
			TAP_CORNER=$$corner TAP_DB=$$db TAP_PARASITICS=$$parasitics \
				TAP_PE_LIB=$(HOLD_RUN)/pe/pe_final_$$(echo $$corner | tr A-Z a-z).lib TAP_OUT=$(HOLD_OUT)/taps/$${stage}_$$corner.tsv \
				openroad -no_init -no_splash -threads $(HOLD_THREADS) -exit scripts/tap_arrivals.tcl \
				> $(HOLD_OUT)/taps/$${stage}_$$corner.log 2>&1 || { tail -5 $(HOLD_OUT)/taps/$${stage}_$$corner.log; exit 1; }; \
		done; \
	done

# Clock arrival at the routed PE's port registers, one corner a session
.PHONY: pe-port-clocks
pe-port-clocks:
	@mkdir -p $(HOLD_OUT)
	@for corner in SS FF; do \
		FLOW_VT="$(PE_VT)" FLOW_CORNER=$$corner PORT_DB=$(HOLD_RUN)/pe/final.odb PORT_SPEF=$(HOLD_RUN)/pe/final.spef \
			PORT_SDC=$(HOLD_RUN)/pe/final_views_$$(echo $$corner | tr A-Z a-z).sdc PORT_OUT=$(HOLD_OUT)/pe_port_clocks_$$corner.txt \
			openroad -no_init -no_splash -threads $(HOLD_THREADS) -exit scripts/pe_port_clocks.tcl \
			> $(HOLD_OUT)/pe_port_clocks_$$corner.log 2>&1 || { tail -5 $(HOLD_OUT)/pe_port_clocks_$$corner.log; exit 1; }; \
		tail -1 $(HOLD_OUT)/pe_port_clocks_$$corner.log; \
	done

# Picture of a trial's clk tree, e.g. runs/strip_hold_t7.png from trial t7's global route database
.PHONY: strip-clock-image
CLOCK_IMAGE_DB ?= $(STRIP_BUILD)/route_grt.odb
CLOCK_IMAGE ?= runs/strip_clock.png

strip-clock-image:
	STRIP_IN=$(CLOCK_IMAGE_DB) STRIP_OUT=$(CLOCK_IMAGE) STRIP_IMAGE_WIDTH=400 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -gui -threads 2 -exit flow/strip/clock_image.tcl > $(HOLD_OUT)/clock_image.log 2>&1
