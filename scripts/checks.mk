# OWN CHECKS
# What sign-off doesn't measure, on the final files of both levels. The targets read what is
# there and build nothing of the flow, so a missing file fails its check.
CHECKS_BUILD = build/own-checks
CHECK_THREADS = 4
SLICE_FINAL ?= build/flow/evr_slice
TOP_FINAL ?= build/flow/evr_top
PLATFORM_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

CHECKS = check-floorplan-final check-top-pins check-slvt check-flat-timing check-flat-clock check-ir-total \
  check-scan-flush check-reset-x check-monitors
CHECK_FAILURES = check-floorplan-final-fail check-floorplan-links-fail check-floorplan-spares-fail \
  check-floorplan-spare-spread-fail check-floorplan-spare-ties-fail check-floorplan-spare-regions-fail \
  check-floorplan-utilization-fail check-top-pins-fail check-slvt-fail check-flat-timing-fail check-flat-clock-fail \
  check-ir-top-fail check-ir-total-fail check-scan-flush-fail \
  check-reset-x-fail check-scrub-monitor-fail check-status-monitor-fail

.PHONY: own-checks own-checks-fail $(CHECKS) $(CHECK_FAILURES) report-slice-clock-stage check-parasitics check-floorplan-slice check-ir-top check-ir-total-sum \
  check-floorplan-top

# Every check runs, and the target fails if any of them did.
own-checks: eco-sources
	$(MAKE) -k $(CHECKS)

own-checks-fail:
	$(MAKE) -k $(CHECK_FAILURES)

# $(call run_check,SCRIPT,LOG,ENVIRONMENT) runs a script in place and route, and passes on a
# clean exit with PASS as the verdict of its last line.
define run_check
@mkdir -p $(dir $(2))
@env $(3) $(PNR) -exit -no_init -threads $(CHECK_THREADS) $(1) > $(2) 2>&1; status=$$?; \
  grep -E "^(PASS|FAIL)|^Error|^flat clock:" $(2); \
  if [ $$status -ne 0 ] || [ "$$(grep -E '^(PASS|FAIL)' $(2) | tail -1 | cut -d' ' -f1)" != "PASS:" ]; then \
    echo "$(1): failed, see $(2)"; exit 1; fi
endef

# $(call expect_failure,TARGET AND SETTINGS,LOG,PATTERN) passes when the target fails and its
# log holds a line that matches the pattern.
define expect_failure
@mkdir -p $(dir $(2))
@if $(MAKE) --no-print-directory $(1) > $(2) 2>&1; then \
  echo "$(firstword $(1)) passed a bad input, see $(2)"; exit 1; \
elif grep -E "$(3)" $(2); then \
  echo "$(firstword $(1)) rejected its bad input"; \
else tail -20 $(2); echo "$(firstword $(1)) failed without its verdict, see $(2)"; exit 1; fi
endef

# FLOORPLAN RULES ON THE FINAL LAYOUTS
# The placement's rule check, read again on the routed layouts: utilization, SRAM channel and
# halo, channels between slices, pin sides and order, link pins, layers, chains and the spare
# groups. The slice's rules also run on its placed layout with FLOORPLAN_SLICE_DEF and
# FLOORPLAN_STAGE=placed.
FINAL_PIN_ORDER ?= flow/evr_slice_pins.txt
FLOORPLAN_SLICE_DEF ?= $(SLICE_FINAL)/6_final.def
FLOORPLAN_STAGE ?= routed
FLOORPLAN_SLICE_LOG ?= $(CHECKS_BUILD)/evr_slice/floorplan.log
# The slice's spare gates that a metal fix uses, which only the slice's rules may read: the top's
# groups carry the same names.
SLICE_USED_SPARES ?=

check-floorplan-final: check-floorplan-slice check-floorplan-top

check-floorplan-slice:
	$(call run_check,scripts/check_floorplan.tcl,$(FLOORPLAN_SLICE_LOG),\
		STAGE=$(FLOORPLAN_STAGE) LEVEL=evr_slice DEF=$(FLOORPLAN_SLICE_DEF) PIN_ORDER=$(FINAL_PIN_ORDER) \
		ROUTING_LAYERS=$(SLICE_LAYERS) $(if $(SLICE_USED_SPARES),USED_SPARES=$(SLICE_USED_SPARES)))

check-floorplan-top:
	$(call run_check,scripts/check_floorplan.tcl,$(CHECKS_BUILD)/evr_top/floorplan.log,\
		LEVEL=evr_top DEF=$(TOP_FINAL)/6_final.def SLICE_LEF=$(SLICE_FINAL)/evr_slice.lef ROUTING_LAYERS=$(TOP_LAYERS))

check-floorplan-final-fail:
	$(call expect_failure,check-floorplan-slice FINAL_PIN_ORDER=tests/cases/evr_slice_pins_swapped.txt,\
		$(CHECKS_BUILD)/bad/floorplan.log,^FAIL pin_order)

# A pin order with one west link pin moved from the left edge to the bottom.
check-floorplan-links-fail:
	$(call expect_failure,check-floorplan-slice FINAL_PIN_ORDER=tests/cases/evr_slice_pins_link_moved.txt,\
		$(CHECKS_BUILD)/bad/floorplan_links.log,^FAIL link_pins)

# SPARE GROUPS AND UTILIZATION
# $(call break_spares,CASE) reads the slice's layout as the rule check does, breaks it with
# tests/cases/CASE.tcl and writes the copy to $(CHECKS_BUILD)/bad/CASE.def.
define break_spares
@mkdir -p $(CHECKS_BUILD)/bad
@env DEF=$(FLOORPLAN_SLICE_DEF) OUTPUT=$(CHECKS_BUILD)/bad/$(1).def \
  $(PNR) -exit -no_init -threads $(CHECK_THREADS) tests/cases/$(1).tcl > $(CHECKS_BUILD)/bad/$(1).log 2>&1 \
  || { tail -20 $(CHECKS_BUILD)/bad/$(1).log; echo "tests/cases/$(1).tcl: failed, see $(CHECKS_BUILD)/bad/$(1).log"; exit 1; }
endef

spare_case_settings = FLOORPLAN_SLICE_DEF=$(CHECKS_BUILD)/bad/$(1).def FLOORPLAN_SLICE_LOG=$(CHECKS_BUILD)/bad/$(1)_rules.log

# $(call expect_spare_failure,CASE,RULE) passes when the slice's rules reject the case's copy for the rule.
define expect_spare_failure
$(call break_spares,$(1))
$(call expect_failure,check-floorplan-slice $(call spare_case_settings,$(1)),$(CHECKS_BUILD)/bad/floorplan_$(1).log,^FAIL $(2):)
endef

# A copy without group 01's cells
check-floorplan-spares-fail:
	$(call expect_spare_failure,spares_group_removed,spares)

# A copy with every group stacked on group 00
check-floorplan-spare-spread-fail:
	$(call expect_spare_failure,spares_crowded,spare_spread)

# Copies with a NAND2 input off its tie, and with an inverter output on a net of the function
check-floorplan-spare-ties-fail:
	$(call expect_spare_failure,spares_untied_input,spare_ties)
	$(call expect_spare_failure,spares_output_used,spare_ties)

# A copy with group 00 out of its mirror region's group
check-floorplan-spare-regions-fail:
	$(call expect_spare_failure,spares_region_left,spare_regions)

# A copy with buffers added outside the spare groups up to 54% of the core
check-floorplan-utilization-fail:
	$(call expect_spare_failure,spares_utilization_over,utilization)

# ROW PINS OF THE TOP
# Each slice's row pins on the die's top edge, over the slice and in the slice's own order.
check-top-pins:
	$(call run_check,scripts/top_pin_order.tcl,$(CHECKS_BUILD)/evr_top/pin_order.log,\
		DEF=$(TOP_FINAL)/6_final.def SLICE_LEF=$(SLICE_FINAL)/evr_slice.lef PIN_ORDER=$(FINAL_PIN_ORDER))

check-top-pins-fail:
	$(call expect_failure,check-top-pins FINAL_PIN_ORDER=tests/cases/evr_slice_pins_swapped.txt,\
		$(CHECKS_BUILD)/bad/pin_order.log,^FAIL top_pin_order)

# SLVT SHARE
SLVT_SLICE_DEF ?= $(SLICE_FINAL)/6_final.def

check-slvt:
	$(call run_check,scripts/slvt_share.tcl,$(CHECKS_BUILD)/slvt.log,\
		SLICE_LEF=$(SLICE_FINAL)/evr_slice.lef SLICE_DEF=$(SLVT_SLICE_DEF) TOP_DEF=$(TOP_FINAL)/6_final.def)

# A copy of the slice with every RVT cell turned SLVT.
check-slvt-fail:
	@mkdir -p $(CHECKS_BUILD)/bad
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(SLICE_FINAL)/6_final.def > $(CHECKS_BUILD)/bad/slice_slvt.def
	$(call expect_failure,check-slvt SLVT_SLICE_DEF=$(CHECKS_BUILD)/bad/slice_slvt.def,\
		$(CHECKS_BUILD)/bad/slvt.log,^FAIL slvt_evr_slice)

# FLAT PARASITICS
# Each level is extracted from its own final layout, and the flat session reads the slice's
# extraction under every slice instance.
check-parasitics:
	@mkdir -p $(CHECKS_BUILD)/evr_slice $(CHECKS_BUILD)/evr_top
	@rm -f $(CHECKS_BUILD)/evr_slice/final.spef $(CHECKS_BUILD)/evr_top/final.spef
	@DEF=$(SLICE_FINAL)/6_final.def SPEF=$(CHECKS_BUILD)/evr_slice/final.spef \
	  $(PNR) -exit -no_init -threads $(CHECK_THREADS) scripts/flat_parasitics.tcl > $(CHECKS_BUILD)/evr_slice/parasitics.log 2>&1 \
	  || { tail -20 $(CHECKS_BUILD)/evr_slice/parasitics.log; exit 1; }
	@DEF=$(TOP_FINAL)/6_final.def SLICE_LEF=$(SLICE_FINAL)/evr_slice.lef SPEF=$(CHECKS_BUILD)/evr_top/final.spef \
	  $(PNR) -exit -no_init -threads $(CHECK_THREADS) scripts/flat_parasitics.tcl > $(CHECKS_BUILD)/evr_top/parasitics.log 2>&1 \
	  || { tail -20 $(CHECKS_BUILD)/evr_top/parasitics.log; exit 1; }
	@grep -h "^parasitics:" $(CHECKS_BUILD)/evr_slice/parasitics.log $(CHECKS_BUILD)/evr_top/parasitics.log

# FLAT TIMING
FLAT_SDC ?= constraints/evr_top.sdc
FLAT_TOP_SPEF ?= $(CHECKS_BUILD)/evr_top/final.spef
FLAT_ENVIRONMENT = SLICE_NETLIST=$(SLICE_FINAL)/6_final.v TOP_NETLIST=$(TOP_FINAL)/6_final.v \
  SLICE_SPEF=$(CHECKS_BUILD)/evr_slice/final.spef TOP_SPEF=$(FLAT_TOP_SPEF)

check-flat-timing: check-parasitics
	$(call run_check,scripts/flat_timing.tcl,$(CHECKS_BUILD)/flat_timing_func.log,\
		$(FLAT_ENVIRONMENT) SDC=$(FLAT_SDC) SIGNOFF_MODE=func)
	$(call run_check,scripts/flat_timing.tcl,$(CHECKS_BUILD)/flat_timing_shift.log,\
		$(FLAT_ENVIRONMENT) SDC=$(FLAT_SDC) SIGNOFF_MODE=shift)

check-flat-timing-fail:
	$(call expect_failure,check-flat-timing FLAT_SDC=tests/cases/flat_hold_uncertainty.sdc,\
		$(CHECKS_BUILD)/bad/flat_timing.log,^FAIL hold_top_to_slice)

# FLAT CLOCK TREE
# The slice's share of the insertion delay at each corner, against the plan's stage budget. It
# reports and judges nothing.
report-slice-clock-stage: check-parasitics
	@for corner in slow fast; do \
	  env $(FLAT_ENVIRONMENT) SDC=constraints/evr_top.sdc SIGNOFF_MODE=func CORNERS=$$corner \
	    $(PNR) -exit -no_init -threads $(CHECK_THREADS) scripts/slice_clock_stage.tcl \
	    > $(CHECKS_BUILD)/slice_clock_stage_$$corner.log 2>&1 || { tail -5 $(CHECKS_BUILD)/slice_clock_stage_$$corner.log; exit 1; }; \
	  grep "^slice stage:" $(CHECKS_BUILD)/slice_clock_stage_$$corner.log; \
	done

check-flat-clock: check-parasitics
	$(call run_check,scripts/flat_clock.tcl,$(CHECKS_BUILD)/flat_clock_slow.log,\
		$(FLAT_ENVIRONMENT) SDC=constraints/evr_top.sdc SIGNOFF_MODE=func CORNERS=slow)
	$(call run_check,scripts/flat_clock.tcl,$(CHECKS_BUILD)/flat_clock_fast.log,\
		$(FLAT_ENVIRONMENT) SDC=constraints/evr_top.sdc SIGNOFF_MODE=func CORNERS=fast)

# A copy of the top's extraction with ten times the capacitance, which slows the trunk and the
# top's own taps against the slices.
check-flat-clock-fail: check-parasitics
	@mkdir -p $(CHECKS_BUILD)/bad
	perl -pe 'if (/^\*CAP/) { $$cap = 1 } elsif (/^\*/) { $$cap = 0 } s/(\S+)$$/$$1 * 10/e if $$cap && /^\d+ /' \
	  $(CHECKS_BUILD)/evr_top/final.spef > $(CHECKS_BUILD)/bad/top_heavy.spef
	$(call expect_failure,check-flat-clock FLAT_TOP_SPEF=$(CHECKS_BUILD)/bad/top_heavy.spef,\
		$(CHECKS_BUILD)/bad/flat_clock.log,^FAIL (insertion|skew)_clk)

# STATIC DROP OF THE TOP
# The sign-off check feeds a slice's whole current into its straps at one height. This analysis
# of the same grid, bumps and powers spreads it along the straps, as the slice's own grid draws it.
SLICE_REPORT ?= build/signoff/evr_slice/report.json
TOP_REPORT ?= build/signoff/evr_top/report.json
IR_CONFIG ?= signoff/evr_top.toml
IR_TOP_OUT ?= $(CHECKS_BUILD)/ir_top
TOP_JUDGED ?= $(TOP_FINAL)/6_final.def

check-ir-top:
	@rm -rf $(IR_TOP_OUT)
	PNR=$(PNR) CHECK_THREADS=$(CHECK_THREADS) python3 scripts/ir_top.py $(IR_CONFIG) $(SLICE_REPORT) $(SLICE_FINAL)/6_final.def \
		$(TOP_REPORT) $(TOP_JUDGED) $(TOP_FINAL)/6_final.def $(SLICE_FINAL)/evr_slice.lef $(IR_TOP_OUT)

# The same grid fed from one bump a rail.
check-ir-top-fail:
	$(call expect_failure,check-ir-top IR_CONFIG=tests/cases/ir_top/one_bump.toml IR_TOP_OUT=$(CHECKS_BUILD)/bad/ir_top,\
		$(CHECKS_BUILD)/bad/ir_top.log,^FAIL ir_VDD)

# STATIC DROP OF BOTH LEVELS
# The slice's share and the top's add up on each rail: the slice's from its sign-off report, the
# top's from the spread analysis, both of the final layouts.
check-ir-total: check-ir-top
	python3 scripts/ir_total.py $(SLICE_REPORT) $(SLICE_FINAL)/6_final.def $(IR_TOP_OUT)/ir_top.json $(TOP_FINAL)/6_final.def

check-ir-total-fail:
	$(call expect_failure,check-ir-total-sum SLICE_REPORT=tests/cases/ir_total/slice_report.json \
		IR_TOP_RESULT=tests/cases/ir_total/top_spread.json SLICE_FINAL=tests/cases/ir_total TOP_FINAL=tests/cases/ir_total,\
		$(CHECKS_BUILD)/bad/ir_total.log,^FAIL ir_VDD)

# The sum alone, on a given result of the top.
check-ir-total-sum:
	python3 scripts/ir_total.py $(SLICE_REPORT) $(SLICE_FINAL)/6_final.def $(IR_TOP_RESULT) $(TOP_FINAL)/6_final.def

# CELL MODELS
# The kit models RVT cells alone. LVT and SLVT cells behave alike and get the same models under
# their own names. Flop outputs change 10 ps after the clock, so that a tree of zero-delay buffers
# can't let a flop take its neighbour's new value.
CELL_MODELS = $(CHECKS_BUILD)/cells/asap7_cells.v
SRAM_MODELS = models/fakeram_256x64.sv models/fakeram7_128x64.sv

$(CELL_MODELS): $(wildcard $(PLATFORM_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) $(PLATFORM_MODELS)/empty.v
	@mkdir -p $(@D)
	for flavor in R L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" \
	    -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' $^; \
	done > $@.new
	mv $@.new $@

# $(call run_bench,TOP,FILES,DEFINES,PLUSARGS,LOG,VERDICT) runs a bench in four states and passes on
# a clean exit with the bench's verdict line.
define run_bench
@mkdir -p $(dir $(5))
@$(call simulate_gates,$(1),$(2),$(3),$(4),$(5)); status=$$?; \
  grep -E "^(PASS|FAIL)|$(6)" $(5); \
  if [ $$status -ne 0 ] || ! grep -q "^$(6) PASS$$" $(5); then \
    tail -5 $(5); echo "$(1): failed, see $(5)"; exit 1; fi
endef

# SCAN FLUSH
# Every scan flop of a level counts, so that the chains must hold them all. At the top that is
# its own and eight slices' worth.
SCAN_SLICE_NETLIST ?= $(SLICE_FINAL)/6_final.v
CHECK_TB ?= build/eco/tb
SCAN_FLUSH_ARGS ?=
scan_flops = $$(grep -cE '^\s*SDF\w+_ASAP7_75t_\w+ ' $(1))

check-scan-flush: $(CELL_MODELS)
	$(call run_bench,evr_scan_flush_tb,$(CELL_MODELS) $(SRAM_MODELS) $(SCAN_SLICE_NETLIST) $(CHECK_TB)/evr_scan_flush_tb.sv,,\
		+scan_flops=$(call scan_flops,$(SCAN_SLICE_NETLIST)) $(SCAN_FLUSH_ARGS),$(CHECKS_BUILD)/evr_slice/scan_flush.log,SCAN FLUSH)
	$(call run_bench,evr_scan_flush_tb,$(CELL_MODELS) $(SRAM_MODELS) $(SLICE_FINAL)/6_final.v $(TOP_FINAL)/6_final.v \
		$(CHECK_TB)/evr_scan_flush_tb.sv,TOP_LEVEL,\
		+scan_flops=$$(( $(call scan_flops,$(TOP_FINAL)/6_final.v) + 8 * $(call scan_flops,$(SLICE_FINAL)/6_final.v) )) $(SCAN_FLUSH_ARGS),\
		$(CHECKS_BUILD)/evr_top/scan_flush.log,SCAN FLUSH)

# A copy of the slice in which the first scan flop takes a constant for its scan input, and a
# switch into test mode with the clocks running.
check-scan-flush-fail: $(CELL_MODELS)
	@mkdir -p $(CHECKS_BUILD)/bad
	perl -pe '$$done = 1 if !$$done && s/\.SI\([^)]*\)/.SI(1'"'"'b0)/' $(SLICE_FINAL)/6_final.v > $(CHECKS_BUILD)/bad/slice_broken_chain.v
	@! cmp -s $(SLICE_FINAL)/6_final.v $(CHECKS_BUILD)/bad/slice_broken_chain.v || { echo "no scan input to break"; exit 1; }
	$(call expect_failure,check-scan-flush SCAN_SLICE_NETLIST=$(CHECKS_BUILD)/bad/slice_broken_chain.v,\
		$(CHECKS_BUILD)/bad/scan_flush.log,^FAIL chain)
	$(call expect_failure,check-scan-flush SCAN_FLUSH_ARGS=+switch_running,\
		$(CHECKS_BUILD)/bad/scan_flush_switch.log,^FAIL test_rule)

# FOUR-STATE RESET
# No ring write: the settings come from the ring nodes' own resend after the core reset.
CHECK_RTL ?= build/eco/rtl
CHECK_SLICE_RTL = $(patsubst rtl/%,$(CHECK_RTL)/%,$(SLICE_RTL))
CHECK_TOP_RTL = $(patsubst rtl/%,$(CHECK_RTL)/%,$(TOP_RTL))
RESET_SLICE_RTL ?= $(CHECK_SLICE_RTL)

check-reset-x: $(CELL_MODELS)
	$(call run_bench,evr_reset_x_tb,$(CELL_MODELS) $(SRAM_MODELS) $(RESET_SLICE_RTL) $(CHECK_TB)/evr_reset_x_tb.sv,,,\
		$(CHECKS_BUILD)/evr_slice/reset_x_rtl.log,RESET X)
	$(call run_bench,evr_reset_x_tb,$(CELL_MODELS) $(SRAM_MODELS) $(CHECK_TOP_RTL) $(CHECK_TB)/evr_reset_x_tb.sv,TOP_LEVEL,,\
		$(CHECKS_BUILD)/evr_top/reset_x_rtl.log,RESET X)
	$(call run_bench,evr_reset_x_tb,$(CELL_MODELS) $(SRAM_MODELS) $(SLICE_FINAL)/6_final.v $(CHECK_TB)/evr_reset_x_tb.sv,,,\
		$(CHECKS_BUILD)/evr_slice/reset_x.log,RESET X)
	$(call run_bench,evr_reset_x_tb,$(CELL_MODELS) $(SRAM_MODELS) $(SLICE_FINAL)/6_final.v $(TOP_FINAL)/6_final.v \
		$(CHECK_TB)/evr_reset_x_tb.sv,TOP_LEVEL,,$(CHECKS_BUILD)/evr_top/reset_x.log,RESET X)

# A copy of the slice's row arbiter whose grant lines are left out of the reset.
check-reset-x-fail: $(CELL_MODELS)
	@mkdir -p $(CHECKS_BUILD)/bad
	perl -0pe 's/\n\s*grant_state <= .0;//' $(CHECK_RTL)/slice/evr_row_arbiter.sv > $(CHECKS_BUILD)/bad/evr_row_arbiter.sv
	@! cmp -s $(CHECK_RTL)/slice/evr_row_arbiter.sv $(CHECKS_BUILD)/bad/evr_row_arbiter.sv || { echo "no grant reset to remove"; exit 1; }
	$(call expect_failure,check-reset-x \
		RESET_SLICE_RTL="$(filter-out $(CHECK_RTL)/slice/evr_row_arbiter.sv,$(CHECK_SLICE_RTL)) $(CHECKS_BUILD)/bad/evr_row_arbiter.sv",\
		$(CHECKS_BUILD)/bad/reset_x.log,^FAIL controls)

# BOUND MONITORS
# The scrub and status monitors watch the scrubber and every status crossing from inside, which a
# bench that sign-off runs may not do and a netlist would not allow. They run here on the RTL, in
# every round of both benches, with each bench's own file list and the monitors after the model.
MONITORS = $(CHECK_TB)/evr_scrub_monitor.sv $(CHECK_TB)/evr_status_monitor.sv
MONITOR_SLICE_RTL ?= $(CHECK_SLICE_RTL)
SLICE_DESIGN ?= designs/evr_slice.json
TOP_DESIGN ?= designs/evr_top.json
bench_key = $(shell python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; \
  print(" ".join(bench["files"]) if sys.argv[2] == "files" else " ".join(entry.split()[0].split("=", 1)[1] for entry in bench["plusargs"]))' $(1) $(2))
with_monitors = $(firstword $(1)) $(MONITORS) $(wordlist 2,$(words $(1)),$(1))
MONITOR_SLICE_BENCH = $(call with_monitors,$(call bench_key,$(SLICE_DESIGN),files))
MONITOR_TOP_BENCH = $(call with_monitors,$(call bench_key,$(TOP_DESIGN),files))
MONITOR_SLICE_ROUNDS := $(call bench_key,$(SLICE_DESIGN),plusargs)
MONITOR_TOP_ROUNDS := $(call bench_key,$(TOP_DESIGN),plusargs)

check-monitors: $(addprefix check-monitors-slice-,$(MONITOR_SLICE_ROUNDS)) $(addprefix check-monitors-top-,$(MONITOR_TOP_ROUNDS))

# $(call run_monitored,TOP,FILES,ROUND,LOG) runs one round as run_bench does, and shows the
# monitors' first messages and figures.
define run_monitored
@mkdir -p $(dir $(4))
@$(call simulate_gates,$(1),$(2),,+test=$(3),$(4)); status=$$?; \
  grep -m 10 -E "(scrub|status): " $(4); grep -E "^BENCH|^FIGURE scrub" $(4); \
  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS$$" $(4); then \
    tail -5 $(4); echo "$(1) +test=$(3): failed, see $(4)"; exit 1; fi
endef

check-monitors-slice-%: $(CELL_MODELS)
	$(call run_monitored,evr_slice_tb,$(CELL_MODELS) $(SRAM_MODELS) $(MONITOR_SLICE_RTL) $(MONITOR_SLICE_BENCH),$*,\
		$(CHECKS_BUILD)/monitors/evr_slice_$*.log)

check-monitors-top-%: $(CELL_MODELS)
	$(call run_monitored,evr_top_tb,$(CELL_MODELS) $(SRAM_MODELS) $(CHECK_TOP_RTL) $(MONITOR_TOP_BENCH),$*,\
		$(CHECKS_BUILD)/monitors/evr_top_$*.log)

# Copies of the scrubber whose pair pointers move on only at every other write, whose activity
# pointer steps by five, and whose visited flags clear in RUN.
check-scrub-monitor-fail: $(CELL_MODELS)
	@mkdir -p $(CHECKS_BUILD)/bad/order $(CHECKS_BUILD)/bad/visited
	perl -pe 's/^(\s*)logic \[3:0\]\s+pair_advance;/$$&\n$$1logic pair_turn;\n$$1always_ff \@(posedge clk) pair_turn <= reset_n && (pair_turn ^ stage_write);/; \
	  s/(pair_advance\[p\] = run && stage_write)/$$1 && pair_turn/' $(CHECK_RTL)/slice/evr_scrub.sv > $(CHECKS_BUILD)/bad/evr_scrub.sv
	@[ $$(diff $(CHECK_RTL)/slice/evr_scrub.sv $(CHECKS_BUILD)/bad/evr_scrub.sv | grep -c '^>') -eq 3 ] || { echo "no pair pointer to slow down"; exit 1; }
	$(call expect_failure,check-monitors-slice-smoke \
		MONITOR_SLICE_RTL="$(filter-out $(CHECK_RTL)/slice/evr_scrub.sv,$(CHECK_SLICE_RTL)) $(CHECKS_BUILD)/bad/evr_scrub.sv",\
		$(CHECKS_BUILD)/bad/scrub_monitor.log,scrub: [^ ]*u_scrub_monitor)
	perl -pe 's/activity_pointer <= activity_pointer \+ 7.d1;/activity_pointer <= activity_pointer + 7'"'"'d5;/' \
	  $(CHECK_RTL)/slice/evr_scrub.sv > $(CHECKS_BUILD)/bad/order/evr_scrub.sv
	@! cmp -s $(CHECK_RTL)/slice/evr_scrub.sv $(CHECKS_BUILD)/bad/order/evr_scrub.sv || { echo "no activity step to change"; exit 1; }
	$(call expect_failure,check-monitors-slice-smoke \
		MONITOR_SLICE_RTL="$(filter-out $(CHECK_RTL)/slice/evr_scrub.sv,$(CHECK_SLICE_RTL)) $(CHECKS_BUILD)/bad/order/evr_scrub.sv",\
		$(CHECKS_BUILD)/bad/scrub_monitor_order.log,scrub: [^ ]*u_scrub_monitor)
	perl -pe 's/else if \(visited_clear \|\| !run\)/else if (visited_clear || run)/' \
	  $(CHECK_RTL)/slice/evr_scrub.sv > $(CHECKS_BUILD)/bad/visited/evr_scrub.sv
	@! cmp -s $(CHECK_RTL)/slice/evr_scrub.sv $(CHECKS_BUILD)/bad/visited/evr_scrub.sv || { echo "no visited clear to change"; exit 1; }
	$(call expect_failure,check-monitors-slice-smoke \
		MONITOR_SLICE_RTL="$(filter-out $(CHECK_RTL)/slice/evr_scrub.sv,$(CHECK_SLICE_RTL)) $(CHECKS_BUILD)/bad/visited/evr_scrub.sv",\
		$(CHECKS_BUILD)/bad/scrub_monitor_visited.log,scrub: [^ ]*u_scrub_monitor)

# A copy of the status crossing whose snapshot loads for as long as the request is high.
check-status-monitor-fail: $(CELL_MODELS)
	@mkdir -p $(CHECKS_BUILD)/bad
	perl -pe 's/assign capture = !status_req && !ack_seen;/assign capture = !ack_seen;/' \
	  $(CHECK_RTL)/common/evr_status_crossing.sv > $(CHECKS_BUILD)/bad/evr_status_crossing.sv
	@! cmp -s $(CHECK_RTL)/common/evr_status_crossing.sv $(CHECKS_BUILD)/bad/evr_status_crossing.sv || { echo "no snapshot capture to change"; exit 1; }
	$(call expect_failure,check-monitors-slice-smoke \
		MONITOR_SLICE_RTL="$(filter-out $(CHECK_RTL)/common/evr_status_crossing.sv,$(CHECK_SLICE_RTL)) $(CHECKS_BUILD)/bad/evr_status_crossing.sv",\
		$(CHECKS_BUILD)/bad/status_monitor.log,status: [^ ]*u_status_monitor)
