# LAYOUT FLOW SETTINGS
PNR ?= openroad
OPENROAD ?= openroad
FLOW_THREADS ?= 8
STEP_THREADS ?= 4
FLOW_BUILD ?= build/flow
FLOW_VTS ?= R L SL
SLICE_NETLIST ?= build/synth/evr_slice/evr_slice.v
TOP_NETLIST ?= build/synth/evr_top/evr_top.v
SLICE_SDC ?= constraints/evr_slice.sdc
TOP_SDC ?= constraints/evr_top.sdc

SLICE_DIR := $(FLOW_BUILD)/evr_slice
TOP_DIR := $(FLOW_BUILD)/evr_top

# The slice keeps M6 and up for the top, whose strip and channels route up to M7.
SLICE_LAYERS = M2-M5
TOP_LAYERS = M2-M7
FLOW_COMMON := flow/libraries.tcl flow/checks.tcl
BACK_END_COMMON := flow/corners.tcl flow/checks.tcl

export FLOW_HOME FLOW_VTS

# A stage is redone when the sum over its inputs changes, whatever their dates.
define flow_sum
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@echo "settings $(FLOW_VTS) $(FLOW_THREADS)" >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) script, $(2) log, then the environment, and the thread count if not the router's
define flow_run
@echo "flow: $(1)"
@env $(3) $(PNR) -exit -no_init -threads $(or $(4),$(FLOW_THREADS)) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
@grep -E "^(floorplan|pins|scan|macros|place|timing|utilization|clock|route|eco|fill|rows|gds|views):" $(2) || true
endef

.PHONY: flow slice-floorplan slice-place slice-abstract slice-picture \
	slice-cts slice-route slice-eco slice-final slice-views slice-routed-picture \
	top-floorplan top-place top-picture top-cts top-route top-eco top-final top-views top-routed-picture \
	flow-check flow-check-top flow-check-fail flow-clean FORCE
.DELETE_ON_ERROR:

flow: slice-place top-place

# SLICE
slice-floorplan: $(SLICE_DIR)/1_floorplan.odb
slice-place: $(SLICE_DIR)/2_place.odb
slice-abstract: $(SLICE_DIR)/evr_slice_placed.lef
slice-picture: $(SLICE_DIR)/evr_slice_placed.png

$(SLICE_DIR)/floorplan.sum: $(SLICE_NETLIST) $(SLICE_SDC) flow/evr_slice_pins.txt \
		flow/slice_floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(flow_sum)

$(SLICE_DIR)/1_floorplan.odb $(SLICE_DIR)/1_floorplan.def &: $(SLICE_DIR)/floorplan.sum
	$(call flow_run,flow/slice_floorplan.tcl,$(SLICE_DIR)/1_floorplan.log,\
		NETLIST=$(SLICE_NETLIST) SDC=$(SLICE_SDC) PIN_ORDER=flow/evr_slice_pins.txt RESULTS=$(SLICE_DIR))

$(SLICE_DIR)/place.sum: $(SLICE_DIR)/1_floorplan.def $(SLICE_SDC) \
		flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(flow_sum)

$(SLICE_DIR)/2_place.odb $(SLICE_DIR)/2_place.def &: $(SLICE_DIR)/place.sum
	$(call flow_run,flow/place.tcl,$(SLICE_DIR)/2_place.log,\
		SDC=$(SLICE_SDC) RESULTS=$(SLICE_DIR) ROUTING_LAYERS=$(SLICE_LAYERS))

$(SLICE_DIR)/abstract.sum: $(SLICE_DIR)/2_place.def $(SLICE_SDC) flow/slice_abstract.tcl $(FLOW_COMMON) FORCE
	$(flow_sum)

$(SLICE_DIR)/evr_slice_placed.lef $(SLICE_DIR)/evr_slice_placed_slow.lib &: $(SLICE_DIR)/abstract.sum
	$(call flow_run,flow/slice_abstract.tcl,$(SLICE_DIR)/abstract.log,\
		SDC=$(SLICE_SDC) SDC_WITHOUT_DRIVERS=1 RESULTS=$(SLICE_DIR))

$(SLICE_DIR)/evr_slice_placed.png: $(SLICE_DIR)/2_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ timeout 900 $(OPENROAD) -no_init -no_splash -gui flow/picture.tcl \
		> $(SLICE_DIR)/picture.log 2>&1

# SLICE BACK END
slice-cts: $(SLICE_DIR)/3_cts.odb
slice-route: $(SLICE_DIR)/5_route.odb
slice-eco: $(SLICE_DIR)/5_eco.odb
slice-final: $(SLICE_DIR)/6_final.gds slice-views
slice-views: $(SLICE_DIR)/evr_slice.lef $(SLICE_DIR)/evr_slice_slow.lib $(SLICE_DIR)/evr_slice_typical.lib \
	$(SLICE_DIR)/evr_slice_fast.lib $(SLICE_DIR)/evr_slice.spef
slice-routed-picture: $(SLICE_DIR)/evr_slice_routed.png

$(SLICE_DIR)/cts.sum: $(SLICE_DIR)/2_place.def $(SLICE_SDC) flow/slice_cts.tcl $(BACK_END_COMMON) FORCE
	$(flow_sum)

$(SLICE_DIR)/3_cts.odb $(SLICE_DIR)/3_cts.def &: $(SLICE_DIR)/cts.sum
	$(call flow_run,flow/slice_cts.tcl,$(SLICE_DIR)/3_cts.log,\
		SDC=$(SLICE_SDC) RESULTS=$(SLICE_DIR),$(STEP_THREADS))

$(SLICE_DIR)/route.sum: $(SLICE_DIR)/3_cts.def $(SLICE_SDC) flow/slice_route.tcl $(BACK_END_COMMON) FORCE
	$(flow_sum)

$(SLICE_DIR)/4_groute.odb $(SLICE_DIR)/5_route.odb $(SLICE_DIR)/5_route.def &: $(SLICE_DIR)/route.sum
	$(call flow_run,flow/slice_route.tcl,$(SLICE_DIR)/5_route.log,\
		SDC=$(SLICE_SDC) RESULTS=$(SLICE_DIR))

$(SLICE_DIR)/eco.sum: $(SLICE_DIR)/5_route.def $(SLICE_SDC) flow/slice_eco.tcl $(BACK_END_COMMON) FORCE
	$(flow_sum)

$(SLICE_DIR)/5_eco.odb $(SLICE_DIR)/5_eco.def &: $(SLICE_DIR)/eco.sum
	$(call flow_run,flow/slice_eco.tcl,$(SLICE_DIR)/5_eco.log,\
		SDC=$(SLICE_SDC) RESULTS=$(SLICE_DIR))

$(SLICE_DIR)/finish.sum: $(SLICE_DIR)/5_eco.def flow/finish.tcl flow/gds_merge.py $(BACK_END_COMMON) FORCE
	$(flow_sum)

$(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.v $(SLICE_DIR)/6_final.gds &: $(SLICE_DIR)/finish.sum
	$(call flow_run,flow/finish.tcl,$(SLICE_DIR)/6_final.log,\
		RESULTS=$(SLICE_DIR) DESIGN=evr_slice,$(STEP_THREADS))

# Each corner's view comes from a session that holds that corner alone.
$(SLICE_DIR)/views.sum: $(SLICE_DIR)/6_final.def $(SLICE_SDC) flow/slice_views.tcl $(BACK_END_COMMON) FORCE
	$(flow_sum)

$(SLICE_DIR)/evr_slice.lef $(SLICE_DIR)/evr_slice.v $(SLICE_DIR)/evr_slice.spef $(SLICE_DIR)/evr_slice_slow.lib &: \
		$(SLICE_DIR)/views.sum
	$(call flow_run,flow/slice_views.tcl,$(SLICE_DIR)/views_slow.log,\
		CORNERS=slow SDC=$(SLICE_SDC) SDC_WITHOUT_DRIVERS=1 RESULTS=$(SLICE_DIR),$(STEP_THREADS))

$(SLICE_DIR)/evr_slice_typical.lib $(SLICE_DIR)/evr_slice_fast.lib: $(SLICE_DIR)/evr_slice_%.lib: $(SLICE_DIR)/views.sum
	$(call flow_run,flow/slice_views.tcl,$(SLICE_DIR)/views_$*.log,\
		CORNERS=$* SDC=$(SLICE_SDC) SDC_WITHOUT_DRIVERS=1 RESULTS=$(SLICE_DIR),$(STEP_THREADS))

$(SLICE_DIR)/evr_slice_routed.png: $(SLICE_DIR)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ timeout 900 $(OPENROAD) -no_init -no_splash -gui flow/picture.tcl \
		> $(SLICE_DIR)/routed_picture.log 2>&1

# TOP
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-place: $(TOP_DIR)/2_place.odb
top-picture: $(TOP_DIR)/evr_top_placed.png

$(TOP_DIR)/floorplan.sum: $(TOP_NETLIST) $(TOP_SDC) $(SLICE_DIR)/evr_slice_placed.lef $(SLICE_DIR)/evr_slice_placed_slow.lib \
		flow/top_floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(flow_sum)

$(TOP_DIR)/1_floorplan.odb $(TOP_DIR)/1_floorplan.def &: $(TOP_DIR)/floorplan.sum
	$(call flow_run,flow/top_floorplan.tcl,$(TOP_DIR)/1_floorplan.log,\
		NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) RESULTS=$(TOP_DIR) \
		SLICE_LEF=$(SLICE_DIR)/evr_slice_placed.lef SLICE_LIB=$(SLICE_DIR)/evr_slice_placed_slow.lib)

$(TOP_DIR)/place.sum: $(TOP_DIR)/1_floorplan.def $(TOP_SDC) $(SLICE_DIR)/evr_slice_placed.lef \
		$(SLICE_DIR)/evr_slice_placed_slow.lib flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(flow_sum)

$(TOP_DIR)/2_place.odb $(TOP_DIR)/2_place.def &: $(TOP_DIR)/place.sum
	$(call flow_run,flow/place.tcl,$(TOP_DIR)/2_place.log,\
		SDC=$(TOP_SDC) RESULTS=$(TOP_DIR) ROUTING_LAYERS=$(TOP_LAYERS) \
		SLICE_LEF=$(SLICE_DIR)/evr_slice_placed.lef SLICE_LIB=$(SLICE_DIR)/evr_slice_placed_slow.lib)

$(TOP_DIR)/evr_top_placed.png: $(TOP_DIR)/2_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ SLICE_LEF=$(SLICE_DIR)/evr_slice_placed.lef \
		timeout 900 $(OPENROAD) -no_init -no_splash -gui flow/picture.tcl > $(TOP_DIR)/picture.log 2>&1

# TOP BACK END
# From the tree on, the top reads the routed slice's abstract and its timing view of each corner.
top-cts: $(TOP_DIR)/3_cts.odb
top-route: $(TOP_DIR)/5_route.odb
top-eco: $(TOP_DIR)/5_eco.odb
top-final: $(TOP_DIR)/6_final.gds
top-routed-picture: $(TOP_DIR)/evr_top_routed.png

TOP_SLICE_VIEWS := $(SLICE_DIR)/evr_slice.lef $(SLICE_DIR)/evr_slice_slow.lib $(SLICE_DIR)/evr_slice_fast.lib
TOP_SLICE_ENV := SLICE_LEF=$(SLICE_DIR)/evr_slice.lef SLICE_VIEWS=$(SLICE_DIR)

$(TOP_DIR)/cts.sum: $(TOP_DIR)/2_place.def $(TOP_SDC) $(TOP_SLICE_VIEWS) flow/top_cts.tcl flow/top_clock.tcl \
		$(BACK_END_COMMON) FORCE
	$(flow_sum)

$(TOP_DIR)/3_cts.odb $(TOP_DIR)/3_cts.def &: $(TOP_DIR)/cts.sum
	$(call flow_run,flow/top_cts.tcl,$(TOP_DIR)/3_cts.log,\
		SDC=$(TOP_SDC) RESULTS=$(TOP_DIR) $(TOP_SLICE_ENV),$(STEP_THREADS))

$(TOP_DIR)/route.sum: $(TOP_DIR)/3_cts.def $(TOP_SDC) $(TOP_SLICE_VIEWS) flow/top_route.tcl flow/top_clock.tcl \
		$(BACK_END_COMMON) FORCE
	$(flow_sum)

$(TOP_DIR)/4_groute.odb $(TOP_DIR)/5_route.odb $(TOP_DIR)/5_route.def &: $(TOP_DIR)/route.sum
	$(call flow_run,flow/top_route.tcl,$(TOP_DIR)/5_route.log,\
		SDC=$(TOP_SDC) RESULTS=$(TOP_DIR) $(TOP_SLICE_ENV))

$(TOP_DIR)/eco.sum: $(TOP_DIR)/5_route.def $(TOP_SDC) $(TOP_SLICE_VIEWS) flow/top_eco.tcl $(BACK_END_COMMON) FORCE
	$(flow_sum)

$(TOP_DIR)/5_eco.odb $(TOP_DIR)/5_eco.def &: $(TOP_DIR)/eco.sum
	$(call flow_run,flow/top_eco.tcl,$(TOP_DIR)/5_eco.log,\
		SDC=$(TOP_SDC) RESULTS=$(TOP_DIR) $(TOP_SLICE_ENV))

$(TOP_DIR)/finish.sum: $(TOP_DIR)/5_eco.def $(SLICE_DIR)/evr_slice.lef $(SLICE_DIR)/6_final.gds \
		flow/finish.tcl flow/gds_merge.py $(BACK_END_COMMON) FORCE
	$(flow_sum)

$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.gds &: $(TOP_DIR)/finish.sum
	$(call flow_run,flow/finish.tcl,$(TOP_DIR)/6_final.log,\
		RESULTS=$(TOP_DIR) DESIGN=evr_top SLICE_LEF=$(SLICE_DIR)/evr_slice.lef SLICE_GDS=$(SLICE_DIR)/6_final.gds,$(STEP_THREADS))

# The top's own views for the chip, one corner a session, each with the slices' view of its corner.
top-views: $(TOP_DIR)/evr_top.lef $(TOP_DIR)/evr_top_slow.lib $(TOP_DIR)/evr_top_typical.lib $(TOP_DIR)/evr_top_fast.lib

$(TOP_DIR)/views.sum: $(TOP_DIR)/6_final.def $(TOP_SDC) $(SLICE_DIR)/evr_slice_slow.lib $(SLICE_DIR)/evr_slice_typical.lib \
		$(SLICE_DIR)/evr_slice_fast.lib flow/top_views.tcl $(BACK_END_COMMON) FORCE
	$(flow_sum)

$(TOP_DIR)/evr_top.lef $(TOP_DIR)/evr_top.v $(TOP_DIR)/evr_top.spef $(TOP_DIR)/evr_top_slow.lib &: $(TOP_DIR)/views.sum
	$(call flow_run,flow/top_views.tcl,$(TOP_DIR)/views_slow.log,\
		CORNERS=slow SDC=$(TOP_SDC) SDC_WITHOUT_DRIVERS=1 RESULTS=$(TOP_DIR) SLICE_VIEWS=$(SLICE_DIR),$(STEP_THREADS))

$(TOP_DIR)/evr_top_typical.lib $(TOP_DIR)/evr_top_fast.lib: $(TOP_DIR)/evr_top_%.lib: $(TOP_DIR)/views.sum
	$(call flow_run,flow/top_views.tcl,$(TOP_DIR)/views_$*.log,\
		CORNERS=$* SDC=$(TOP_SDC) SDC_WITHOUT_DRIVERS=1 RESULTS=$(TOP_DIR) SLICE_VIEWS=$(SLICE_DIR),$(STEP_THREADS))

$(TOP_DIR)/evr_top_routed.png: $(TOP_DIR)/6_final.def flow/top_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ STRIP_IMAGE=$(TOP_DIR)/evr_top_strip.png SLICE_LEF=$(SLICE_DIR)/evr_slice.lef \
		timeout 900 $(OPENROAD) -no_init -no_splash -gui flow/top_picture.tcl > $(TOP_DIR)/routed_picture.log 2>&1

# FLOORPLAN AND SCAN RULES
flow-check: $(SLICE_DIR)/2_place.def
	STAGE=placed LEVEL=evr_slice DEF=$(SLICE_DIR)/2_place.def PIN_ORDER=flow/evr_slice_pins.txt ROUTING_LAYERS=$(SLICE_LAYERS) \
		$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

flow-check-top: $(TOP_DIR)/2_place.def $(SLICE_DIR)/evr_slice_placed.lef
	LEVEL=evr_top DEF=$(TOP_DIR)/2_place.def SLICE_LEF=$(SLICE_DIR)/evr_slice_placed.lef ROUTING_LAYERS=$(TOP_LAYERS) \
		$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

# The rule check must reject a pin order with two row pins swapped.
flow-check-fail: $(SLICE_DIR)/2_place.def
	@if STAGE=placed LEVEL=evr_slice DEF=$(SLICE_DIR)/2_place.def PIN_ORDER=tests/cases/evr_slice_pins_swapped.txt ROUTING_LAYERS=$(SLICE_LAYERS) \
		$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl \
		> $(SLICE_DIR)/check_fail.log 2>&1; then \
		echo "flow-check-fail: the rule check passed a swapped pin order"; exit 1; \
	elif grep "^FAIL pin_order" $(SLICE_DIR)/check_fail.log; then \
		echo "flow-check-fail: rejected as expected"; \
	else tail -20 $(SLICE_DIR)/check_fail.log; echo "flow-check-fail: the rule check did not run"; exit 1; fi

flow-clean:
	rm -rf $(FLOW_BUILD)/evr_slice $(FLOW_BUILD)/evr_top
