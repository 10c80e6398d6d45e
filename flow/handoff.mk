# HAND-OFF
# The views of both levels for chip integration, from the finished layouts in the flow's folders.
# The targets read those layouts and rebuild none of them, so a missing view fails the hand-off.
HANDOFF ?= build/handoff
HANDOFF_JOBS ?= 3
HANDOFF_THREADS ?= 1
HANDOFF_MODES := func shift
STA ?= sta
PYTHON ?= python3
SIGNOFF_RESULTS ?= build/signoff

SLICE_HANDOFF := $(HANDOFF)/evr_slice
TOP_HANDOFF := $(HANDOFF)/evr_top
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_BAD := $(HANDOFF)/bad

.PHONY: handoff handoff-files handoff-check handoff-check-fail

handoff:
	rm -rf $(SLICE_HANDOFF) $(TOP_HANDOFF) $(HANDOFF_LOGS)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-files
	$(PYTHON) scripts/handoff_manifest.py $(SLICE_HANDOFF) $(SLICE_RUNS)
	$(PYTHON) scripts/handoff_manifest.py $(TOP_HANDOFF) $(TOP_RUNS)
	$(MAKE) --no-print-directory handoff-check
	@cat $(HANDOFF_LOGS)/*.parasitics $(HANDOFF_LOGS)/*.readback

# COPIED VIEWS
SLICE_COPIES := 6_final.gds evr_slice.lef evr_slice_slow.lib evr_slice_typical.lib evr_slice_fast.lib evr_slice.v
TOP_COPIES := 6_final.gds evr_top.lef evr_top_slow.lib evr_top_typical.lib evr_top_fast.lib evr_top.v

$(addprefix $(SLICE_HANDOFF)/,$(SLICE_COPIES)): $(SLICE_HANDOFF)/%:
	@mkdir -p $(@D)
	cp $(SLICE_DIR)/$* $@

$(addprefix $(TOP_HANDOFF)/,$(TOP_COPIES)): $(TOP_HANDOFF)/%:
	@mkdir -p $(@D)
	cp $(TOP_DIR)/$* $@

# CONSTRAINTS BY MODE
# $(call handoff_sdc,MODE,SDC,LAYOUT FOLDER,ENVIRONMENT) writes the mode's constraints with every
# port delay resolved.
define handoff_sdc
@mkdir -p $(@D) $(HANDOFF_LOGS)
@echo "handoff: $@"
@env SIGNOFF_MODE=$(1) SDC=$(2) RESULTS=$(3) OUTPUT=$@ $(4) \
	$(PNR) -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(@F).log 2>&1 \
	|| { tail -20 $(HANDOFF_LOGS)/$(@F).log; rm -f $@; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES),$(SLICE_HANDOFF)/evr_slice_$(mode).sdc): $(SLICE_HANDOFF)/evr_slice_%.sdc:
	$(call handoff_sdc,$*,$(SLICE_SDC),$(SLICE_DIR))

$(foreach mode,$(HANDOFF_MODES),$(TOP_HANDOFF)/evr_top_$(mode).sdc): $(TOP_HANDOFF)/evr_top_%.sdc:
	$(call handoff_sdc,$*,$(TOP_SDC),$(TOP_DIR),SLICE_VIEWS=$(SLICE_DIR))

# PARASITICS BY EXTRACTION CORNER
# Sign-off's extraction, redone on the same exported DEF with the same rules. It runs in OpenROAD
# because the router's own extractor gives about 7% more wire capacitance on the same input.
define handoff_spef
@mkdir -p $(@D) $(HANDOFF_LOGS)
@echo "handoff: $@"
@env RC_CORNER=$(1) RESULTS=$(2) OUTPUT=$@ $(3) \
	$(OPENROAD) -exit -no_init -no_splash -threads $(HANDOFF_THREADS) flow/handoff_spef.tcl > $(HANDOFF_LOGS)/$(@F).log 2>&1 \
	|| { tail -20 $(HANDOFF_LOGS)/$(@F).log; rm -f $@; exit 1; }
endef

$(SLICE_HANDOFF)/evr_slice_max_rc.spef $(SLICE_HANDOFF)/evr_slice_min_rc.spef: $(SLICE_HANDOFF)/evr_slice_%_rc.spef:
	$(call handoff_spef,$*,$(SLICE_DIR))

$(TOP_HANDOFF)/evr_top_max_rc.spef $(TOP_HANDOFF)/evr_top_min_rc.spef: $(TOP_HANDOFF)/evr_top_%_rc.spef:
	$(call handoff_spef,$*,$(TOP_DIR),SLICE_LEF=$(SLICE_DIR)/evr_slice.lef)

# Each file must equal the one that sign-off timed at the corner, apart from the date and the
# corner note, or the integrator would time another block.
SPEF_TOTAL := awk '/^\*D_NET/ { nets++; total += $$3 } END { printf "%d nets %.3f pF", nets, total }'

# $(call compare_spef,LEVEL,RC,SIGN-OFF CORNER)
define compare_spef
HANDOFF_COMPARISONS += $(HANDOFF_LOGS)/$(1)_$(2)_rc.parasitics
$(HANDOFF_LOGS)/$(1)_$(2)_rc.parasitics: $(HANDOFF)/$(1)/$(1)_$(2)_rc.spef
	@mkdir -p $$(@D)
	@test -f $(SIGNOFF_RESULTS)/$(1)/parasitics/$(3).spef \
		|| { echo "handoff: no sign-off parasitics $(SIGNOFF_RESULTS)/$(1)/parasitics/$(3).spef"; exit 1; }
	@if ! cmp -s <(grep -v '^//\|^\*DATE ' $$<) <(grep -v '^\*DATE ' $(SIGNOFF_RESULTS)/$(1)/parasitics/$(3).spef); then \
		diff <(grep -v '^//\|^\*DATE ' $$<) <(grep -v '^\*DATE ' $(SIGNOFF_RESULTS)/$(1)/parasitics/$(3).spef) | head -10; \
		echo "handoff: $$< differs from sign-off's $(3) parasitics"; exit 1; fi
	@echo "parasitics: $(1) $(2) RC $$$$($$(SPEF_TOTAL) $$<), the same as sign-off's $(3) \
		($$$$($$(SPEF_TOTAL) $(SIGNOFF_RESULTS)/$(1)/parasitics/$(3).spef))" > $$@
endef

HANDOFF_COMPARISONS :=
$(foreach level,evr_slice evr_top,\
	$(eval $(call compare_spef,$(level),max,SS))\
	$(eval $(call compare_spef,$(level),min,FF)))

# PIN ORDER
$(SLICE_HANDOFF)/evr_slice_pins.txt:
	@mkdir -p $(@D)
	cp flow/evr_slice_pins.txt $@

$(TOP_HANDOFF)/evr_top_row_pins.txt:
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "handoff: $@"
	@env DB=$(TOP_DIR)/6_final.odb OUTPUT=$@ \
		$(PNR) -exit -no_init -threads $(HANDOFF_THREADS) scripts/top_row_pins.tcl > $(HANDOFF_LOGS)/$(@F).log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/$(@F).log; rm -f $@; exit 1; }

# MEMORY MAP
$(SLICE_HANDOFF)/memory_map.rst $(TOP_HANDOFF)/memory_map.rst:
	@mkdir -p $(@D)
	cp doc/memory_map.rst $@
	@echo "handoff: memory_map.rst has $$(wc -l < $@) lines and $$(wc -w < $@) words"

# READ-BACK
# Each mode's constraints are read back in a fresh timer session with the hand-off netlist and
# parasitics and the kit's views of one corner: setup at SS with max RC, hold at FF with min RC.
# A constraint that the timer warns about or rejects fails the hand-off. The slack is set beside
# sign-off's figure of the same check, and a whole run's report without it fails the read-back.
SIGNOFF_SLACK = $(PYTHON) -c 'import json, sys; \
	items = {item["name"]: item["text"] for item in json.load(open(sys.argv[1]))["checks"]["slack"]["items"]}; \
	words = items[sys.argv[2]].split(); assert words[1] == "ns", items[sys.argv[2]]; print(words[0])'

# $(call handoff_readback,LEVEL,MODE,CORNER,RC,CHECK,SIGN-OFF ITEM,SLICE LIBERTY)
define handoff_readback
@mkdir -p $(@D)
@signoff=$$($(SIGNOFF_SLACK) $(SIGNOFF_RESULTS)/$(1)/report.json $(6)) \
	|| { echo "handoff: no figure $(6) in $(SIGNOFF_RESULTS)/$(1)/report.json"; exit 1; }; \
	env LEVEL=$(1) MODE=$(2) CORNER=$(3) RC=$(4) CHECK=$(5) SIGNOFF_ITEM=$(6) SIGNOFF_NS=$$signoff \
	NETLIST=$(HANDOFF)/$(1)/$(1).v SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc SPEF=$(HANDOFF)/$(1)/$(1)_$(4)_rc.spef \
	$(if $(7),SLICE_LIB=$(7)) $(STA) -no_splash -exit flow/handoff_readback.tcl > $@.log 2>&1 \
	|| { tail -20 $@.log; exit 1; }
@if grep -E '^(Warning|Error).*$(1)_$(2)\.sdc' $@.log; then \
	echo "handoff: $(1)_$(2).sdc does not read cleanly, see $@.log"; exit 1; fi
@grep '^readback:' $@.log > $@ || { tail -20 $@.log; echo "handoff: no figures in $@.log"; exit 1; }
endef

# corner:RC:check:sign-off corner
HANDOFF_CORNERS := slow:max:setup:SS fast:min:hold:FF
HANDOFF_READBACKS :=

# $(call readback_rule,LEVEL,MODE,CORNER,RC,CHECK,SIGN-OFF CORNER,SLICE LIBERTY)
define readback_rule
HANDOFF_READBACKS += $(HANDOFF_LOGS)/$(1)_$(2)_$(3).readback
$(HANDOFF_LOGS)/$(1)_$(2)_$(3).readback: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(2).sdc \
		$(HANDOFF)/$(1)/$(1)_$(4)_rc.spef $(7)
	$$(call handoff_readback,$(1),$(2),$(3),$(4),$(strip $(5)),$(strip $(5))/$(2)/$(strip $(6)),$(strip $(7)))
endef

field = $(word $(1),$(subst :, ,$(2)))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call readback_rule,evr_slice,$(mode),$(call field,1,$(corner)),$(call field,2,$(corner)),\
		$(call field,3,$(corner)),$(call field,4,$(corner)),))\
	$(eval $(call readback_rule,evr_top,$(mode),$(call field,1,$(corner)),$(call field,2,$(corner)),\
		$(call field,3,$(corner)),$(call field,4,$(corner)),$(SLICE_HANDOFF)/evr_slice_$(call field,1,$(corner)).lib))))

# FOLDERS
SLICE_HANDOFF_FILES := $(addprefix $(SLICE_HANDOFF)/,$(SLICE_COPIES) evr_slice_func.sdc evr_slice_shift.sdc \
	evr_slice_max_rc.spef evr_slice_min_rc.spef evr_slice_pins.txt memory_map.rst)
TOP_HANDOFF_FILES := $(addprefix $(TOP_HANDOFF)/,$(TOP_COPIES) evr_top_func.sdc evr_top_shift.sdc \
	evr_top_max_rc.spef evr_top_min_rc.spef evr_top_row_pins.txt memory_map.rst)

handoff-files: $(SLICE_HANDOFF_FILES) $(TOP_HANDOFF_FILES) $(HANDOFF_COMPARISONS) $(HANDOFF_READBACKS)

# MANIFESTS
# The run that made each file: its make stage and the log it came from.
SLICE_RUNS := \
	'6_final.gds=make slice-final, $(SLICE_DIR)/6_final.log' \
	'evr_slice.lef=make slice-final, $(SLICE_DIR)/views_slow.log' \
	'evr_slice.v=make slice-final, $(SLICE_DIR)/views_slow.log' \
	'evr_slice_slow.lib=make slice-final, $(SLICE_DIR)/views_slow.log' \
	'evr_slice_typical.lib=make slice-final, $(SLICE_DIR)/views_typical.log' \
	'evr_slice_fast.lib=make slice-final, $(SLICE_DIR)/views_fast.log' \
	$(foreach mode,$(HANDOFF_MODES),'evr_slice_$(mode).sdc=make handoff, $(HANDOFF_LOGS)/evr_slice_$(mode).sdc.log') \
	$(foreach rc,max min,'evr_slice_$(rc)_rc.spef=make handoff, $(HANDOFF_LOGS)/evr_slice_$(rc)_rc.spef.log') \
	'evr_slice_pins.txt=make handoff, copy of flow/evr_slice_pins.txt' \
	'memory_map.rst=make handoff, copy of doc/memory_map.rst'

TOP_RUNS := \
	'6_final.gds=make top-final, $(TOP_DIR)/6_final.log' \
	'evr_top.lef=make top-views, $(TOP_DIR)/views_slow.log' \
	'evr_top.v=make top-views, $(TOP_DIR)/views_slow.log' \
	'evr_top_slow.lib=make top-views, $(TOP_DIR)/views_slow.log' \
	'evr_top_typical.lib=make top-views, $(TOP_DIR)/views_typical.log' \
	'evr_top_fast.lib=make top-views, $(TOP_DIR)/views_fast.log' \
	$(foreach mode,$(HANDOFF_MODES),'evr_top_$(mode).sdc=make handoff, $(HANDOFF_LOGS)/evr_top_$(mode).sdc.log') \
	$(foreach rc,max min,'evr_top_$(rc)_rc.spef=make handoff, $(HANDOFF_LOGS)/evr_top_$(rc)_rc.spef.log') \
	'evr_top_row_pins.txt=make handoff, $(HANDOFF_LOGS)/evr_top_row_pins.txt.log' \
	'memory_map.rst=make handoff, copy of doc/memory_map.rst'

# FOLDER CHECKS
# No file of a hand-off folder may name a folder of this machine (the checkout, the build cache,
# the tools, temporary files or the home folder), and no constraints may source a file or read
# the environment, which an integrator's timer doesn't have.
MACHINE_PATHS := $(sort /var/cache /work /opt /tmp $(filter-out /,$(HOME)) $(CURDIR) $(realpath build))
MACHINE_PATTERN := (^|[^A-Za-z0-9_.])($(subst .,\.,$(subst $() ,|,$(MACHINE_PATHS))))(/|[^A-Za-z0-9_.-]|$$)
UNRESOLVED_PATTERN := ^[[:space:]]*source[[:space:]]|::env|\$$env|getenv
HANDOFF_CHECKED ?= $(SLICE_HANDOFF) $(TOP_HANDOFF)

handoff-check:
	@for folder in $(HANDOFF_CHECKED); do \
		[ -d $$folder ] || { echo "handoff: no folder $$folder to check"; exit 1; }; done
	@found=$$(find $(HANDOFF_CHECKED) -name '*.sdc' -exec grep -H -n -E '$(UNRESOLVED_PATTERN)' {} +); \
	if [ -n "$$found" ]; then echo "$$found"; echo "handoff: the constraints above source a file or read the environment"; \
		exit 1; fi
	@grep -a -r -l -E '$(MACHINE_PATTERN)' $(HANDOFF_CHECKED); status=$$?; \
	if [ $$status -eq 0 ]; then echo "handoff: the files above name a path of this machine"; exit 1; \
	elif [ $$status -ne 1 ]; then echo "handoff: the path check could not read $(HANDOFF_CHECKED)"; exit 1; fi
	@for folder in $(HANDOFF_CHECKED); do [ ! -f $$folder/evr_slice.lef ] || \
		$(LINK_PIN_CHECK) $$folder/evr_slice_pins.txt $$folder/evr_slice.lef || exit 1; done
	@echo "handoff: $(HANDOFF_CHECKED) hold no path of this machine and no unresolved constraints"

# Every link pin of the slice's abstract must touch its own side edge (west at x = 0, east at the
# macro's width) and be listed on that side in the pin order, and every link pin of the pin order
# must be in the abstract, or abutted slices would not meet.
LINK_PIN_CHECK := awk ' \
	FNR == 1 { file++ } \
	file == 1 && $$1 ~ /^(left|right|top|bottom)$$/ && $$2 ~ /^edge_(west|east)_/ { listed[$$2] = $$1 } \
	file == 2 && $$1 == "SIZE" { width = $$2 } \
	file == 2 && $$1 == "PIN" { pin = ($$2 ~ /^edge_(west|east)_/) ? $$2 : ""; if (pin != "") pins[pin] = 0 } \
	file == 2 && ($$1 == "OBS" || ($$1 == "END" && $$2 == pin)) { pin = "" } \
	file == 2 && $$1 == "RECT" && pin != "" { \
		pins[pin]++; \
		if (pin ~ /^edge_west_/ && $$2 != 0) off[pin] = "west edge at x = 0"; \
		if (pin ~ /^edge_east_/ && $$4 != width) off[pin] = "east edge at x = " width } \
	END { \
		for (pin in pins) { \
			count++; side = (pin ~ /^edge_west_/) ? "left" : "right"; \
			if (!pins[pin]) { print "handoff: link pin " pin " has no shape"; bad++ } \
			if (pin in off) { print "handoff: link pin " pin " is off the " off[pin]; bad++ } \
			if (listed[pin] != side) { print "handoff: link pin " pin " is not listed on the " side " side of the pin order"; bad++ } } \
		for (pin in listed) if (!(pin in pins)) { print "handoff: link pin " pin " of the pin order is not in the abstract"; bad++ } \
		if (!count) { print "handoff: the abstract has no link pins"; bad++ } \
		if (bad) exit 1; \
		print "handoff: " count " link pins on their side edges and in the pin order" }'

# $(call expect_rejection,FOLDER,MESSAGE) passes when the check fails on the folder with the message.
define expect_rejection
@if $(MAKE) --no-print-directory handoff-check HANDOFF_CHECKED=$(1) > $(1).log 2>&1; then \
	echo "handoff-check-fail: the check passed $(1)"; exit 1; \
elif grep "$(2)" $(1).log; then \
	echo "handoff-check-fail: $(1) rejected as expected"; \
else tail -20 $(1).log; echo "handoff-check-fail: the check did not run on $(1)"; exit 1; fi
endef

# The check must pass a clean copy of hand-off files, reject the same copy with the checkout's
# path planted in it, reject the source constraints, which source the sign-off helper and read
# the mode from the environment, and reject an abstract with one link pin moved 1 um into the
# slice. The parasitics comparison must reject a slice SPEF with one net's capacitance raised 1%.
MOVED_LINK_PIN := edge_west_in_valid
handoff-check-fail:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/clean $(HANDOFF_BAD)/path $(HANDOFF_BAD)/source $(HANDOFF_BAD)/pins
	@cp $(addprefix $(SLICE_HANDOFF)/,evr_slice_func.sdc evr_slice.lef evr_slice_pins.txt) doc/memory_map.rst \
		$(HANDOFF_BAD)/clean/
	@$(MAKE) --no-print-directory handoff-check HANDOFF_CHECKED=$(HANDOFF_BAD)/clean > $(HANDOFF_BAD)/clean.log 2>&1 \
		|| { cat $(HANDOFF_BAD)/clean.log; echo "handoff-check-fail: the check rejected a clean copy"; exit 1; }
	@cp $(HANDOFF_BAD)/clean/* $(HANDOFF_BAD)/path/
	@echo "Constraints read from $(CURDIR)/$(SLICE_SDC)." >> $(HANDOFF_BAD)/path/memory_map.rst
	$(call expect_rejection,$(HANDOFF_BAD)/path,name a path of this machine)
	@cp $(SLICE_SDC) $(HANDOFF_BAD)/source/evr_slice_func.sdc
	$(call expect_rejection,$(HANDOFF_BAD)/source,source a file or read the environment)
	@cp $(HANDOFF_BAD)/clean/* $(HANDOFF_BAD)/pins/
	@awk '$$1 == "PIN" { pin = $$2 } pin == "$(MOVED_LINK_PIN)" && $$1 == "RECT" { $$2 += 1; $$4 += 1 } { print }' \
		$(HANDOFF_BAD)/clean/evr_slice.lef > $(HANDOFF_BAD)/pins/evr_slice.lef
	$(call expect_rejection,$(HANDOFF_BAD)/pins,link pin $(MOVED_LINK_PIN) is off the west edge)
	@mkdir -p $(HANDOFF_BAD)/spef/evr_slice
	@awk '/^\*D_NET/ && !changed { $$3 *= 1.01; changed = 1 } { print }' $(SLICE_HANDOFF)/evr_slice_max_rc.spef \
		> $(HANDOFF_BAD)/spef/evr_slice/evr_slice_max_rc.spef
	@if $(MAKE) --no-print-directory HANDOFF=$(HANDOFF_BAD)/spef $(HANDOFF_BAD)/spef/logs/evr_slice_max_rc.parasitics \
		> $(HANDOFF_BAD)/spef.log 2>&1; then echo "handoff-check-fail: the comparison passed a changed SPEF"; exit 1; \
	elif grep "differs from sign-off's SS parasitics" $(HANDOFF_BAD)/spef.log; then \
		echo "handoff-check-fail: $(HANDOFF_BAD)/spef rejected as expected"; \
	else tail -20 $(HANDOFF_BAD)/spef.log; echo "handoff-check-fail: the comparison did not run"; exit 1; fi
