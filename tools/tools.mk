# TOOLS
SYNTH_TOOL = gatesyn
PNR = laypnr
EQUIV_TOOL = eqcheck

KIT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The router's own commands that the metal fix uses
ECO_HOOKS = tools/eco_hooks.tcl
SRAM_LIBS = $(KIT_LIBS)/fakeram_256x64.lib $(KIT_LIBS)/fakeram7_128x64.lib

# SYNTHESIS
# $(call synthesize,TOP,SOURCES) writes $(@D)/TOP.v with its reports and stages beside it.
SYNTH_SCRIPT = tools/synth.tcl
define synthesize
	@mkdir -p $(@D)
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(@D) $(2) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-046" $(@D)/synth.log
endef

# EQUIVALENCE
# The checker refuses a path through a link and inputs in its own folder, so it runs in the
# resolved folder with every input one level down. The scan outputs are taken off both sides,
# and the scan enable is held off. The reference keeps the RTL's x values, which may then
# match either value.
EQUIV_VTS = R L SL
EQUIV_LIBS = $(foreach vt,$(EQUIV_VTS),$(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(wildcard $(KIT_LIBS)/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib.gz)) $(SRAM_LIBS)
EQUIV_WALL_SECONDS = 1200
comma = ,
empty =
space = $(empty) $(empty)
quoted_list = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))]

# $(call equivalence,TOP,NETLIST,STAGES,SOURCES) proves NETLIST equal to the RTL in $(@D).
define equivalence
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --remove-port scan_ring_out \
	  --findings $(@D)/in/findings.txt -o $(@D)/in/reference.v $(4) > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }
	perl -0pe 's/,\s*scan_out\b//; s/,\s*scan_ring_out\b//; s/^(\s*)output (\[7:0\] )?scan_out;/$$1wire $$2scan_out;/m; s/^(\s*)output scan_ring_out;/$$1wire scan_ring_out;/m' \
	  $(2) > $(@D)/in/netlist.v
	cp -r $(3) $(@D)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: $(call quoted_list,$(EQUIV_LIBS))" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'ring_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: $(EQUIV_WALL_SECONDS)" \
	  "report_json: report.json" > $(@D)/job.yaml
	cd "$$(realpath $(@D))" && $(EQUIV_TOOL) --config job.yaml > equivalence.log 2>&1; status=$$?; \
	  grep "Verdict" equivalence.log || tail -20 equivalence.log; exit $$status
	touch $@
endef

# TARGETS NAMED AFTER THE CHECKER
eqcheck-slice: equivalence-slice
.PHONY: eqcheck-slice

# FOUR-STATE SIMULATION
# $(call simulate_gates,TOP,FILES,DEFINES,PLUSARGS,LOG) runs a bench on RTL or on a netlist with
# the kit's cell models, whose specify blocks are left out, and fails on any $error.
SIMULATOR = poppy
SIMULATION_THREADS = 4
define simulate_gates
	$(SIMULATOR) sim --top $(1) -nospecify --threads $(SIMULATION_THREADS) --seed 1 \
	  $(addprefix -D,$(3)) $(2) $(4) > $(5) 2>&1
endef
