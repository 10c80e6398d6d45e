# LAYOUT FLOW SETTINGS
PNR ?= openroad
OPENROAD ?= openroad
FLOW_THREADS ?= 8
FLOW_BUILD ?= build/flow
FLOW_VTS ?= R L SL
SLICE_NETLIST ?= build/synth/evr_slice/evr_slice.v
TOP_NETLIST ?= build/synth/evr_top/evr_top.v
SLICE_SDC ?= constraints/evr_slice.sdc
TOP_SDC ?= constraints/evr_top.sdc

SLICE_DIR := $(FLOW_BUILD)/evr_slice
TOP_DIR := $(FLOW_BUILD)/evr_top
FLOW_COMMON := flow/libraries.tcl flow/checks.tcl

export FLOW_HOME FLOW_VTS

# A stage is redone when the sum over its inputs changes, whatever their dates.
define flow_sum
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@echo "settings $(FLOW_VTS) $(FLOW_THREADS)" >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) script, $(2) log, then the environment
define flow_run
@echo "flow: $(1)"
@env $(3) $(PNR) -exit -no_init -threads $(FLOW_THREADS) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
@grep -E "^(floorplan|pins|scan|macros|place|timing|utilization):" $(2) || true
endef

.PHONY: flow slice-floorplan slice-place slice-abstract slice-picture \
	top-floorplan top-place top-picture flow-check flow-check-top flow-check-fail flow-clean FORCE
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
		flow/slice_place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(flow_sum)

$(SLICE_DIR)/2_place.odb $(SLICE_DIR)/2_place.def &: $(SLICE_DIR)/place.sum
	$(call flow_run,flow/slice_place.tcl,$(SLICE_DIR)/2_place.log,\
		SDC=$(SLICE_SDC) RESULTS=$(SLICE_DIR))

$(SLICE_DIR)/abstract.sum: $(SLICE_DIR)/2_place.def $(SLICE_SDC) flow/slice_abstract.tcl $(FLOW_COMMON) FORCE
	$(flow_sum)

$(SLICE_DIR)/evr_slice_placed.lef $(SLICE_DIR)/evr_slice_placed_slow.lib &: $(SLICE_DIR)/abstract.sum
	$(call flow_run,flow/slice_abstract.tcl,$(SLICE_DIR)/abstract.log,\
		SDC=$(SLICE_SDC) SDC_WITHOUT_DRIVERS=1 RESULTS=$(SLICE_DIR))

$(SLICE_DIR)/evr_slice_placed.png: $(SLICE_DIR)/2_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ timeout 900 $(OPENROAD) -no_init -no_splash -gui flow/picture.tcl \
		> $(SLICE_DIR)/picture.log 2>&1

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

$(TOP_DIR)/place.sum: $(TOP_DIR)/1_floorplan.def $(TOP_SDC) \
		flow/top_place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(flow_sum)

$(TOP_DIR)/2_place.odb $(TOP_DIR)/2_place.def &: $(TOP_DIR)/place.sum
	$(call flow_run,flow/top_place.tcl,$(TOP_DIR)/2_place.log,\
		SDC=$(TOP_SDC) RESULTS=$(TOP_DIR) \
		SLICE_LEF=$(SLICE_DIR)/evr_slice_placed.lef SLICE_LIB=$(SLICE_DIR)/evr_slice_placed_slow.lib)

$(TOP_DIR)/evr_top_placed.png: $(TOP_DIR)/2_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ SLICE_LEF=$(SLICE_DIR)/evr_slice_placed.lef \
		timeout 900 $(OPENROAD) -no_init -no_splash -gui flow/picture.tcl > $(TOP_DIR)/picture.log 2>&1

# FLOORPLAN AND SCAN RULES
flow-check: $(SLICE_DIR)/2_place.def
	LEVEL=evr_slice DEF=$(SLICE_DIR)/2_place.def PIN_ORDER=flow/evr_slice_pins.txt \
		$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

flow-check-top: $(TOP_DIR)/2_place.def $(SLICE_DIR)/evr_slice_placed.lef
	LEVEL=evr_top DEF=$(TOP_DIR)/2_place.def SLICE_LEF=$(SLICE_DIR)/evr_slice_placed.lef \
		$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

# The rule check must reject a pin order with two row pins swapped.
flow-check-fail: $(SLICE_DIR)/2_place.def
	@if LEVEL=evr_slice DEF=$(SLICE_DIR)/2_place.def PIN_ORDER=tests/cases/evr_slice_pins_swapped.txt \
		$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl \
		> $(SLICE_DIR)/check_fail.log 2>&1; then \
		echo "flow-check-fail: the rule check passed a swapped pin order"; exit 1; \
	elif grep "^FAIL pin_order" $(SLICE_DIR)/check_fail.log; then \
		echo "flow-check-fail: rejected as expected"; \
	else tail -20 $(SLICE_DIR)/check_fail.log; echo "flow-check-fail: the rule check did not run"; exit 1; fi

flow-clean:
	rm -rf $(FLOW_BUILD)/evr_slice $(FLOW_BUILD)/evr_top
