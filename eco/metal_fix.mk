# RELEASE 1.4 METAL FIX
# The stages that made release 1.4 as a metal-only fix of the release 1.3 layouts. Release 1.5 lays
# the block out again, so the build no longer includes this file. The stages run at commit 78215fb,
# where make signoff rebuilds the 1.3 levels first.

# SYNTHESIS OF THE PATCHED SLICE
# The top's own RTL does not change, so it keeps its release 1.3 netlist.
ECO_SLICE_RTL = $(addprefix $(ECO_DIR)/,$(SLICE_RTL))
ECO_SLICE_NETLIST := $(ECO_DIR)/synth/evr_slice/evr_slice.v

$(ECO_SLICE_RTL): $(ECO_SOURCES) ;

$(ECO_DIR)/synth/evr_slice/inputs.sha: $(ECO_SLICE_RTL) constraints/evr_slice.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(stamp)

$(ECO_SLICE_NETLIST): $(ECO_DIR)/synth/evr_slice/inputs.sha
	$(call synthesize,evr_slice,$(ECO_SLICE_RTL))

eco-synth: $(ECO_SLICE_NETLIST)

.PHONY: eco-synth


-include eco/digest.mk

# SLICE ECO
# The stage starts from the rebuilt 1.3 slice once it equals the released one, with sign-off's
# parasitics of it. It routes the changed nets in a session of its own and splices their wiring
# into the 1.3 DEF, so every other net keeps its 1.3 entry.
ECO_SLICE_DIR := $(FLOW_BUILD)/evr_slice_eco
ECO_TOP_DIR := $(FLOW_BUILD)/evr_top_eco
SLICE_SIGNOFF_SPEF := build/signoff/evr_slice/parasitics

eco-slice: $(ECO_SLICE_DIR)/5_eco.def
eco-slice-final: $(ECO_SLICE_DIR)/6_final.gds eco-slice-views
eco-slice-views: $(ECO_SLICE_DIR)/evr_slice.lef $(ECO_SLICE_DIR)/evr_slice_slow.lib \
  $(ECO_SLICE_DIR)/evr_slice_typical.lib $(ECO_SLICE_DIR)/evr_slice_fast.lib

$(ECO_SLICE_DIR)/eco.sum: $(BASE_CHECK) $(SLICE_DIR)/6_final.def $(SLICE_SIGNOFF_SPEF)/SS.spef $(SLICE_SIGNOFF_SPEF)/FF.spef \
		$(SLICE_SDC) eco/spare_fix.tcl eco/wiring.tcl $(ECO_HOOKS) $(BACK_END_COMMON) FORCE
	$(flow_sum)

$(ECO_SLICE_DIR)/eco_scratch.def $(ECO_SLICE_DIR)/changed_nets.txt $(ECO_SLICE_DIR)/branches.txt \
		$(ECO_SLICE_DIR)/shapes_before.txt &: $(ECO_SLICE_DIR)/eco.sum
	$(call flow_run,eco/spare_fix.tcl,$(ECO_SLICE_DIR)/5_eco.log,\
		START=$(SLICE_DIR)/6_final.odb SPEF_SLOW=$(SLICE_SIGNOFF_SPEF)/SS.spef SPEF_FAST=$(SLICE_SIGNOFF_SPEF)/FF.spef \
		SDC=$(SLICE_SDC) RESULTS=$(ECO_SLICE_DIR) ECO_HOOKS=$(ECO_HOOKS),$(STEP_THREADS))

$(ECO_SLICE_DIR)/5_eco.def: $(ECO_SLICE_DIR)/eco_scratch.def eco/splice_def.py
	$(PYTHON) eco/splice_def.py --start $(SLICE_DIR)/6_final.def --routed $< --changed $(ECO_SLICE_DIR)/changed_nets.txt \
		--branches $(ECO_SLICE_DIR)/branches.txt --out $@

$(ECO_SLICE_DIR)/finish.sum: $(ECO_SLICE_DIR)/5_eco.def eco/slice_finish.tcl eco/wiring.tcl $(ECO_HOOKS) flow/gds_merge.py \
		$(BACK_END_COMMON) FORCE
	$(flow_sum)

$(ECO_SLICE_DIR)/6_final.odb $(ECO_SLICE_DIR)/6_final.def $(ECO_SLICE_DIR)/6_final.v $(ECO_SLICE_DIR)/6_final.gds \
		$(ECO_SLICE_DIR)/shapes_after.txt &: $(ECO_SLICE_DIR)/finish.sum
	$(call flow_run,eco/slice_finish.tcl,$(ECO_SLICE_DIR)/6_final.log,RESULTS=$(ECO_SLICE_DIR) ECO_HOOKS=$(ECO_HOOKS),$(STEP_THREADS))
	$(PYTHON) eco/compare_shapes.py $(ECO_SLICE_DIR)/shapes_before.txt $(ECO_SLICE_DIR)/shapes_after.txt \
		--nets $(ECO_SLICE_DIR)/changed_nets.txt > $(ECO_SLICE_DIR)/layers.txt || { cat $(ECO_SLICE_DIR)/layers.txt; exit 1; }
	@tail -1 $(ECO_SLICE_DIR)/layers.txt

# Each corner's view comes from a session that holds that corner alone.
$(ECO_SLICE_DIR)/views.sum: $(ECO_SLICE_DIR)/6_final.def $(SLICE_SDC) flow/slice_views.tcl $(BACK_END_COMMON) FORCE
	$(flow_sum)

$(ECO_SLICE_DIR)/evr_slice.lef $(ECO_SLICE_DIR)/evr_slice.v $(ECO_SLICE_DIR)/evr_slice.spef $(ECO_SLICE_DIR)/evr_slice_slow.lib &: \
		$(ECO_SLICE_DIR)/views.sum
	$(call flow_run,flow/slice_views.tcl,$(ECO_SLICE_DIR)/views_slow.log,\
		CORNERS=slow SDC=$(SLICE_SDC) SDC_WITHOUT_DRIVERS=1 RESULTS=$(ECO_SLICE_DIR),$(STEP_THREADS))

$(ECO_SLICE_DIR)/evr_slice_typical.lib $(ECO_SLICE_DIR)/evr_slice_fast.lib: $(ECO_SLICE_DIR)/evr_slice_%.lib: $(ECO_SLICE_DIR)/views.sum
	$(call flow_run,flow/slice_views.tcl,$(ECO_SLICE_DIR)/views_$*.log,\
		CORNERS=$* SDC=$(SLICE_SDC) SDC_WITHOUT_DRIVERS=1 RESULTS=$(ECO_SLICE_DIR),$(STEP_THREADS))

.PHONY: eco-slice eco-slice-final eco-slice-views

# TOP
# The top takes the new slice views and GDS. Its own netlist and layout are those of release
# 1.3, which holds the slice as its 1.3 abstract, so the new abstract must equal that one.
eco-top-final: $(ECO_TOP_DIR)/6_final.gds $(ECO_TOP_DIR)/6_final_signoff.odb
eco-top-views: $(ECO_TOP_DIR)/evr_top.lef $(ECO_TOP_DIR)/evr_top_slow.lib $(ECO_TOP_DIR)/evr_top_typical.lib \
  $(ECO_TOP_DIR)/evr_top_fast.lib
eco-final: eco-slice-final eco-top-final eco-top-views

$(ECO_TOP_DIR)/slice_abstract.txt: $(SLICE_DIR)/evr_slice.lef $(ECO_SLICE_DIR)/evr_slice.lef eco/same_abstract.py
	@mkdir -p $(@D)
	$(PYTHON) eco/same_abstract.py $(SLICE_DIR)/evr_slice.lef $(ECO_SLICE_DIR)/evr_slice.lef > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@ && cat $@

$(ECO_TOP_DIR)/eco.sum: $(ECO_TOP_DIR)/slice_abstract.txt $(TOP_DIR)/6_final.def $(TOP_SDC) \
		$(ECO_SLICE_DIR)/evr_slice.lef $(ECO_SLICE_DIR)/evr_slice_slow.lib $(ECO_SLICE_DIR)/evr_slice_fast.lib \
		$(ECO_SLICE_DIR)/6_final.gds eco/top_eco.tcl flow/gds_merge.py $(BACK_END_COMMON) FORCE
	$(flow_sum)

$(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/6_final.def $(ECO_TOP_DIR)/6_final.v $(ECO_TOP_DIR)/6_final.gds &: \
		$(ECO_TOP_DIR)/eco.sum
	$(call flow_run,eco/top_eco.tcl,$(ECO_TOP_DIR)/6_final.log,\
		START=$(TOP_DIR)/6_final.odb SDC=$(TOP_SDC) RESULTS=$(ECO_TOP_DIR) SLICE_VIEWS=$(ECO_SLICE_DIR) \
		SLICE_LEF=$(ECO_SLICE_DIR)/evr_slice.lef SLICE_GDS=$(ECO_SLICE_DIR)/6_final.gds,$(STEP_THREADS))

# The top's DEF equals the frozen comparison's start byte for byte, which that comparison takes
# for a misnamed start, so sign-off reads the same layout as a database written from the DEF.
$(ECO_TOP_DIR)/6_final_signoff.odb: $(ECO_TOP_DIR)/6_final.def $(ECO_SLICE_DIR)/evr_slice.lef eco/top_database.tcl
	DEF=$< ODB=$@ SLICE_LEF=$(ECO_SLICE_DIR)/evr_slice.lef $(OPENROAD) -no_init -no_splash -exit eco/top_database.tcl \
		> $(ECO_TOP_DIR)/database.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/database.log; exit 1; }
	@grep "^database:" $(ECO_TOP_DIR)/database.log

$(ECO_TOP_DIR)/views.sum: $(ECO_TOP_DIR)/6_final.def $(TOP_SDC) $(ECO_SLICE_DIR)/evr_slice_slow.lib \
		$(ECO_SLICE_DIR)/evr_slice_typical.lib $(ECO_SLICE_DIR)/evr_slice_fast.lib flow/top_views.tcl $(BACK_END_COMMON) FORCE
	$(flow_sum)

$(ECO_TOP_DIR)/evr_top.lef $(ECO_TOP_DIR)/evr_top.v $(ECO_TOP_DIR)/evr_top.spef $(ECO_TOP_DIR)/evr_top_slow.lib &: \
		$(ECO_TOP_DIR)/views.sum
	$(call flow_run,flow/top_views.tcl,$(ECO_TOP_DIR)/views_slow.log,\
		CORNERS=slow SDC=$(TOP_SDC) SDC_WITHOUT_DRIVERS=1 RESULTS=$(ECO_TOP_DIR) SLICE_VIEWS=$(ECO_SLICE_DIR),$(STEP_THREADS))

$(ECO_TOP_DIR)/evr_top_typical.lib $(ECO_TOP_DIR)/evr_top_fast.lib: $(ECO_TOP_DIR)/evr_top_%.lib: $(ECO_TOP_DIR)/views.sum
	$(call flow_run,flow/top_views.tcl,$(ECO_TOP_DIR)/views_$*.log,\
		CORNERS=$* SDC=$(TOP_SDC) SDC_WITHOUT_DRIVERS=1 RESULTS=$(ECO_TOP_DIR) SLICE_VIEWS=$(ECO_SLICE_DIR),$(STEP_THREADS))

.PHONY: eco-top-final eco-top-views eco-final

# RING PATHS
# Setup at the slow corner and hold at the fast one in both modes, through the gates that the fix
# uses, and on the 1.3 slice to the same two registers.
ECO_RING_REPORTS = $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_SLICE_DIR)/ring_paths_$(mode)_$(corner).log \
  $(ECO_SLICE_DIR)/base_ring_paths_$(mode)_$(corner).log))

eco-ring-paths: $(ECO_RING_REPORTS)
	@grep -h "^ring paths:" $(filter $(ECO_SLICE_DIR)/base_%,$^) | sed 's/^/1.3 /'
	@grep -h "^ring paths:" $(filter-out $(ECO_SLICE_DIR)/base_%,$^) | sed 's/^/1.4 /'

$(ECO_SLICE_DIR)/ring_paths_%.log: $(ECO_SLICE_DIR)/6_final.odb $(ECO_SLICE_DIR)/changed_nets.txt eco/ring_paths.tcl
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	RESULTS=$(ECO_SLICE_DIR) SDC=$(SLICE_SDC) SIGNOFF_MODE=$$mode CORNERS=$$corner \
	  $(PNR) -exit -no_init -threads $(STEP_THREADS) eco/ring_paths.tcl > $@ 2>&1 || { tail -20 $@; rm -f $@; exit 1; }

$(ECO_SLICE_DIR)/base_ring_paths_%.log: $(SLICE_DIR)/6_final.odb eco/ring_paths.tcl
	@mkdir -p $(@D)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	RESULTS=$(SLICE_DIR) SDC=$(SLICE_SDC) SIGNOFF_MODE=$$mode CORNERS=$$corner \
	  $(PNR) -exit -no_init -threads $(STEP_THREADS) eco/ring_paths.tcl > $@ 2>&1 || { tail -20 $@; rm -f $@; exit 1; }

.PHONY: eco-ring-paths


# HELD MASKS
# The merged M1, M4, V4 and M5 of the patched slice's GDS, flat, against those of the 1.3 slice.
# The frozen comparison counts a V1 as a change of M1 too, though its landing lies inside the
# pin that it reaches; this comparison reads the masks themselves.
eco-masks: $(ECO_SLICE_DIR)/masks.txt

$(ECO_SLICE_DIR)/masks.txt: $(SLICE_DIR)/6_final.gds $(ECO_SLICE_DIR)/6_final.gds eco/mask_compare.py
	$(PYTHON) eco/mask_compare.py $(SLICE_DIR)/6_final.gds $(ECO_SLICE_DIR)/6_final.gds --cell evr_slice > $@.new \
		|| { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@ && cat $@

# A copy of the patched slice with one M1 box added must fail it.
eco-masks-fail: $(ECO_SLICE_DIR)/6_final.gds
	@mkdir -p $(ECO_DIR)/bad_masks
	$(PYTHON) tests/cases/mask_m1_added.py $< $(ECO_DIR)/bad_masks/6_final.gds evr_slice
	@if $(PYTHON) eco/mask_compare.py $(SLICE_DIR)/6_final.gds $(ECO_DIR)/bad_masks/6_final.gds --cell evr_slice \
	    > $(ECO_DIR)/bad_masks/masks.log 2>&1; then \
	  cat $(ECO_DIR)/bad_masks/masks.log; echo "eco-masks passed a slice with an M1 box added"; exit 1; \
	elif grep "^FAIL mask_M1" $(ECO_DIR)/bad_masks/masks.log; then echo "eco-masks rejected its bad input"; \
	else cat $(ECO_DIR)/bad_masks/masks.log; echo "eco-masks failed without naming M1"; exit 1; fi

.PHONY: eco-masks eco-masks-fail

# OWN CHECKS OF RELEASE 1.4
# The checks of release 1.3 on the patched layouts, RTL and benches, with sign-off's reports of
# the ECO levels, the spare gates in use listed for the slice's floorplan rules, and the top's
# drop judged against the database that its sign-off run read.
ECO_CHECK_SETTINGS = CHECKS_BUILD=build/own-checks-eco SLICE_FINAL=$(ECO_SLICE_DIR) TOP_FINAL=$(ECO_TOP_DIR) \
  SLICE_REPORT=build/signoff/evr_slice_eco/report.json TOP_REPORT=build/signoff/evr_top_eco/report.json \
  IR_CONFIG=signoff/evr_top_eco.toml CHECK_RTL=$(ECO_DIR)/rtl CHECK_TB=$(ECO_DIR)/tb \
  SLICE_DESIGN=designs/evr_slice_eco.json TOP_DESIGN=designs/evr_top_eco.json \
  SLICE_USED_SPARES=$(ECO_SLICE_DIR)/spares_used.txt TOP_JUDGED=$(ECO_TOP_DIR)/6_final_signoff.odb

own-checks-eco: eco-sources
	$(MAKE) -k $(CHECKS) eco-masks eco-ring-paths $(ECO_CHECK_SETTINGS)

.PHONY: own-checks-eco

# PICTURE
eco-picture: $(ECO_SLICE_DIR)/evr_slice_eco.png

$(ECO_SLICE_DIR)/evr_slice_eco.png $(ECO_SLICE_DIR)/evr_slice_eco_zoom.png &: $(ECO_SLICE_DIR)/6_final.def \
		$(ECO_SLICE_DIR)/spares_used.txt $(ECO_SLICE_DIR)/changed_nets.txt eco/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< USED_SPARES=$(ECO_SLICE_DIR)/spares_used.txt CHANGED_NETS=$(ECO_SLICE_DIR)/changed_nets.txt \
		IMAGE=$(ECO_SLICE_DIR)/evr_slice_eco.png ZOOM_IMAGE=$(ECO_SLICE_DIR)/evr_slice_eco_zoom.png \
		timeout 900 $(OPENROAD) -no_init -no_splash -gui eco/picture.tcl > $(ECO_SLICE_DIR)/picture.log 2>&1 \
		|| { tail -20 $(ECO_SLICE_DIR)/picture.log; exit 1; }
	@grep "^picture:" $(ECO_SLICE_DIR)/picture.log

.PHONY: eco-picture

# The 1.3 slice with the list of gates that 1.4 uses: their taken inputs are still on the ties
# there, so the spare rule must reject it.
check-floorplan-used-spares-fail: $(ECO_SLICE_DIR)/spares_used.txt
	$(call expect_failure,check-floorplan-slice SLICE_USED_SPARES=$(ECO_SLICE_DIR)/spares_used.txt \
		FLOORPLAN_SLICE_LOG=$(CHECKS_BUILD)/bad/used_spares_rules.log,$(CHECKS_BUILD)/bad/used_spares.log,^FAIL spare_ties:)

.PHONY: check-floorplan-used-spares-fail
