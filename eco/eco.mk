# RELEASE 1.2 ECO
# The release 1.1 sources stay as they are. The ECO's RTL and benches are those sources with
# the patches below applied, in a copy under build/eco.
ECO_DIR := build/eco
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_SOURCES := $(ECO_DIR)/sources.sha

$(ECO_DIR)/inputs.sha: $(sort $(wildcard rtl/*/*.sv) $(wildcard tb/*.sv)) $(ECO_PATCHES) FORCE
	$(stamp)

$(ECO_SOURCES): $(ECO_DIR)/inputs.sha
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_DIR) -p1 < $$patch || exit 1; done
	sha256sum $$(find $(ECO_DIR)/rtl $(ECO_DIR)/tb -type f | sort) > $@

eco-sources: $(ECO_SOURCES)

.PHONY: eco-sources

# SYNTHESIS OF THE PATCHED SLICE
# The top keeps its release 1.1 netlist, since its node has no aliases.
ECO_SLICE_RTL = $(addprefix $(ECO_DIR)/,$(SLICE_RTL))
ECO_SLICE_NETLIST := $(ECO_DIR)/synth/evr_slice/evr_slice.v

$(ECO_DIR)/synth/evr_slice/inputs.sha: $(ECO_SOURCES) constraints/evr_slice.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(stamp)

$(ECO_SLICE_NETLIST): $(ECO_DIR)/synth/evr_slice/inputs.sha
	$(call synthesize,evr_slice,$(ECO_SLICE_RTL))

eco-synth: $(ECO_SLICE_NETLIST)

.PHONY: eco-synth

# SLICE ECO
# The stage starts from the signed-off release 1.1 slice and sign-off's parasitics of it.
ECO_SLICE_DIR := $(FLOW_BUILD)/evr_slice_eco
ECO_TOP_DIR := $(FLOW_BUILD)/evr_top_eco
SLICE_SIGNOFF_SPEF := build/signoff/evr_slice/parasitics
ECO_LIBERTY = $(foreach vt,$(FLOW_VTS),$(wildcard $(KIT_LIBS)/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib.gz) \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) $(SRAM_LIBS)

eco-slice-cones: $(ECO_SLICE_DIR)/cones.tcl
eco-slice: $(ECO_SLICE_DIR)/5_eco.odb
eco-slice-final: $(ECO_SLICE_DIR)/6_final.gds eco-slice-views
eco-slice-views: $(ECO_SLICE_DIR)/evr_slice.lef $(ECO_SLICE_DIR)/evr_slice_slow.lib \
  $(ECO_SLICE_DIR)/evr_slice_typical.lib $(ECO_SLICE_DIR)/evr_slice_fast.lib
eco-slice-picture: $(ECO_SLICE_DIR)/evr_slice_eco.png

$(ECO_SLICE_DIR)/cones.sum: $(SLICE_DIR)/6_final.v $(ECO_SLICE_NETLIST) eco/cones.py FORCE
	$(flow_sum)

$(ECO_SLICE_DIR)/cones.tcl $(ECO_SLICE_DIR)/cones.json $(ECO_SLICE_DIR)/touched.txt &: $(ECO_SLICE_DIR)/cones.sum
	python3 eco/cones.py --old $(SLICE_DIR)/6_final.v --new $(ECO_SLICE_NETLIST) --scope u_ring_node. \
		--liberty $(ECO_LIBERTY) --tcl $(ECO_SLICE_DIR)/cones.tcl --report $(ECO_SLICE_DIR)/cones.json \
		--touched $(ECO_SLICE_DIR)/touched.txt

$(ECO_SLICE_DIR)/eco.sum: $(SLICE_DIR)/6_final.def $(ECO_SLICE_DIR)/cones.tcl $(ECO_SLICE_DIR)/touched.txt \
		$(SLICE_SIGNOFF_SPEF)/SS.spef $(SLICE_SIGNOFF_SPEF)/FF.spef $(SLICE_SDC) eco/slice_eco.tcl $(BACK_END_COMMON) FORCE
	$(flow_sum)

$(ECO_SLICE_DIR)/5_eco.odb $(ECO_SLICE_DIR)/5_eco.def &: $(ECO_SLICE_DIR)/eco.sum
	$(call flow_run,eco/slice_eco.tcl,$(ECO_SLICE_DIR)/5_eco.log,\
		START=$(SLICE_DIR)/6_final.odb SPEF_SLOW=$(SLICE_SIGNOFF_SPEF)/SS.spef SPEF_FAST=$(SLICE_SIGNOFF_SPEF)/FF.spef \
		CONES=$(ECO_SLICE_DIR)/cones.tcl TOUCHED=$(ECO_SLICE_DIR)/touched.txt SDC=$(SLICE_SDC) RESULTS=$(ECO_SLICE_DIR))

$(ECO_SLICE_DIR)/finish.sum: $(ECO_SLICE_DIR)/5_eco.def flow/finish.tcl flow/gds_merge.py $(BACK_END_COMMON) FORCE
	$(flow_sum)

$(ECO_SLICE_DIR)/6_final.odb $(ECO_SLICE_DIR)/6_final.def $(ECO_SLICE_DIR)/6_final.v $(ECO_SLICE_DIR)/6_final.gds &: \
		$(ECO_SLICE_DIR)/finish.sum
	$(call flow_run,flow/finish.tcl,$(ECO_SLICE_DIR)/6_final.log,\
		RESULTS=$(ECO_SLICE_DIR) DESIGN=evr_slice,$(STEP_THREADS))

$(ECO_SLICE_DIR)/views.sum: $(ECO_SLICE_DIR)/6_final.def $(SLICE_SDC) flow/slice_views.tcl $(BACK_END_COMMON) FORCE
	$(flow_sum)

$(ECO_SLICE_DIR)/evr_slice.lef $(ECO_SLICE_DIR)/evr_slice.v $(ECO_SLICE_DIR)/evr_slice.spef $(ECO_SLICE_DIR)/evr_slice_slow.lib &: \
		$(ECO_SLICE_DIR)/views.sum
	$(call flow_run,flow/slice_views.tcl,$(ECO_SLICE_DIR)/views_slow.log,\
		CORNERS=slow SDC=$(SLICE_SDC) SDC_WITHOUT_DRIVERS=1 RESULTS=$(ECO_SLICE_DIR),$(STEP_THREADS))

$(ECO_SLICE_DIR)/evr_slice_typical.lib $(ECO_SLICE_DIR)/evr_slice_fast.lib: $(ECO_SLICE_DIR)/evr_slice_%.lib: $(ECO_SLICE_DIR)/views.sum
	$(call flow_run,flow/slice_views.tcl,$(ECO_SLICE_DIR)/views_$*.log,\
		CORNERS=$* SDC=$(SLICE_SDC) SDC_WITHOUT_DRIVERS=1 RESULTS=$(ECO_SLICE_DIR),$(STEP_THREADS))

.PHONY: eco-slice-cones eco-slice eco-slice-final eco-slice-views eco-slice-picture

# TOP
# The top takes the new slice views and GDS. Its own netlist and layout are those of release
# 1.1, which holds the slice as its 1.1 abstract, so the new abstract must equal that one.
eco-top-final: $(ECO_TOP_DIR)/6_final.gds $(ECO_TOP_DIR)/6_final_signoff.odb
eco-top-views: $(ECO_TOP_DIR)/evr_top.lef $(ECO_TOP_DIR)/evr_top_slow.lib $(ECO_TOP_DIR)/evr_top_typical.lib \
  $(ECO_TOP_DIR)/evr_top_fast.lib
eco-final: eco-slice-final eco-top-final eco-top-views

$(ECO_TOP_DIR)/slice_abstract.checked: $(SLICE_DIR)/evr_slice.lef $(ECO_SLICE_DIR)/evr_slice.lef
	@mkdir -p $(@D)
	cmp $^ || { echo "eco: the new slice abstract differs from the one the top was built with"; exit 1; }
	touch $@

$(ECO_TOP_DIR)/eco.sum: $(ECO_TOP_DIR)/slice_abstract.checked $(TOP_DIR)/6_final.def $(TOP_SDC) \
		$(ECO_SLICE_DIR)/evr_slice.lef $(ECO_SLICE_DIR)/evr_slice_slow.lib $(ECO_SLICE_DIR)/evr_slice_fast.lib \
		$(ECO_SLICE_DIR)/6_final.gds eco/top_eco.tcl flow/gds_merge.py $(BACK_END_COMMON) FORCE
	$(flow_sum)

$(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/6_final.def $(ECO_TOP_DIR)/6_final.v $(ECO_TOP_DIR)/6_final.gds &: \
		$(ECO_TOP_DIR)/eco.sum
	$(call flow_run,eco/top_eco.tcl,$(ECO_TOP_DIR)/6_final.log,\
		START=$(TOP_DIR)/6_final.odb SDC=$(TOP_SDC) RESULTS=$(ECO_TOP_DIR) SLICE_VIEWS=$(ECO_SLICE_DIR) \
		SLICE_LEF=$(ECO_SLICE_DIR)/evr_slice.lef SLICE_GDS=$(ECO_SLICE_DIR)/6_final.gds,$(STEP_THREADS))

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

# PICTURE
$(ECO_SLICE_DIR)/evr_slice_eco.png $(ECO_SLICE_DIR)/evr_slice_eco_zoom.png &: $(ECO_SLICE_DIR)/6_final.def eco/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(ECO_SLICE_DIR)/evr_slice_eco.png ZOOM_IMAGE=$(ECO_SLICE_DIR)/evr_slice_eco_zoom.png \
		timeout 900 $(OPENROAD) -no_init -no_splash -gui eco/picture.tcl > $(ECO_SLICE_DIR)/picture.log 2>&1

$(ECO_TOP_DIR)/6_final_signoff.odb: $(ECO_TOP_DIR)/6_final.def $(ECO_SLICE_DIR)/evr_slice.lef eco/top_database.tcl
	DEF=$< ODB=$@ SLICE_LEF=$(ECO_SLICE_DIR)/evr_slice.lef $(OPENROAD) -no_init -no_splash -exit eco/top_database.tcl \
		> $(ECO_TOP_DIR)/database.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/database.log; exit 1; }
	@grep "^database:" $(ECO_TOP_DIR)/database.log

# BROKEN ALIAS DECODES
# Each case is the patched RTL with its alias decode broken. The level's bench must fail on it;
# the slice's cases run the slice bench and the eco_alias_top_* cases the top bench.
ECO_BAD_CASES := $(patsubst tests/cases/%.patch,%,$(wildcard tests/cases/eco_alias_*.patch))
ECO_BAD_CORES ?= 4

eco-bench-fail: $(addprefix eco-bench-fail-,$(ECO_BAD_CASES))

eco-bench-fail-%: $(ECO_SOURCES)
	@rm -rf $(ECO_DIR)/bad/$* && mkdir -p $(ECO_DIR)/bad/$*
	@cp -r $(ECO_DIR)/rtl $(ECO_DIR)/bad/$*/rtl
	@patch -s -d $(ECO_DIR)/bad/$* -p1 < tests/cases/$*.patch
	@level=$(if $(findstring _top_,$*),top,slice); \
	sed 's#"$(ECO_DIR)/rtl/#"$(ECO_DIR)/bad/$*/rtl/#' designs/evr_$${level}_eco.json > $(ECO_DIR)/bad/$*/evr_$${level}_eco.json; \
	sed "s#designs/evr_$${level}_eco.json#$(ECO_DIR)/bad/$*/evr_$${level}_eco.json#" signoff/evr_$${level}_eco.toml \
	  > $(ECO_DIR)/bad/$*/evr_$${level}_eco.toml; \
	grep -q "^design = \"$(ECO_DIR)/bad/$*/" $(ECO_DIR)/bad/$*/evr_$${level}_eco.toml || { echo "eco-bench-fail: no configuration for $*"; exit 1; }; \
	if signoff run $(ECO_DIR)/bad/$*/evr_$${level}_eco.toml --only design,bench -j $(ECO_BAD_CORES) \
	  --out $(ECO_DIR)/bad/$*/run > $(ECO_DIR)/bad/$*/run.log 2>&1; then \
	  echo "eco-bench-fail: the $$level bench passed $*"; exit 1; \
	elif grep -q "^FAIL  bench" $(ECO_DIR)/bad/$*/run.log; then \
	  echo "eco-bench-fail: $* rejected, $$(grep -c '^ *fail ' $(ECO_DIR)/bad/$*/run.log) failing runs"; \
	else tail -5 $(ECO_DIR)/bad/$*/run.log; echo "eco-bench-fail: the $$level bench did not run on $*"; exit 1; fi

.PHONY: eco-bench-fail
