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

# LAYOUTS
HANDOFF_SLICE_DIR ?= $(FLOW_BUILD)/evr_slice
HANDOFF_TOP_DIR ?= $(FLOW_BUILD)/evr_top
HANDOFF_SLICE_SIGNOFF ?= $(SIGNOFF_RESULTS)/evr_slice
HANDOFF_TOP_SIGNOFF ?= $(SIGNOFF_RESULTS)/evr_top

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
	cp $(HANDOFF_SLICE_DIR)/$* $@

$(addprefix $(TOP_HANDOFF)/,$(TOP_COPIES)): $(TOP_HANDOFF)/%:
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_DIR)/$* $@

# CONSTRAINTS BY MODE
# $(call handoff_sdc,MODE,SDC,LAYOUT FOLDER,SPEF,ENVIRONMENT) writes the mode's constraints with
# every port delay resolved against the reference pins of sign-off's SS session.
# The session holds the slow corner alone with the max-RC parasitics and runs in OpenROAD, as
# sign-off's timing does. On the same input the router's session puts the slice's mean clock
# arrival 0.01 ps higher and picks a register whose late arrival is 2.7 ps later, which left the
# func setup read-back 2.7 ps under sign-off.
define handoff_sdc
@mkdir -p $(@D) $(HANDOFF_LOGS)
@echo "handoff: $@"
@env SIGNOFF_MODE=$(1) SDC=$(2) RESULTS=$(3) OUTPUT=$@ CORNERS=slow SPEF=$(4) $(5) \
	$(OPENROAD) -exit -no_init -no_splash -threads $(HANDOFF_THREADS) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(@F).log 2>&1 \
	|| { tail -20 $(HANDOFF_LOGS)/$(@F).log; rm -f $@; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES),$(SLICE_HANDOFF)/evr_slice_$(mode).sdc): $(SLICE_HANDOFF)/evr_slice_%.sdc: \
		$(SLICE_SDC) $(SLICE_HANDOFF)/evr_slice_max_rc.spef
	$(call handoff_sdc,$*,$(SLICE_SDC),$(HANDOFF_SLICE_DIR),$(SLICE_HANDOFF)/evr_slice_max_rc.spef)

$(foreach mode,$(HANDOFF_MODES),$(TOP_HANDOFF)/evr_top_$(mode).sdc): $(TOP_HANDOFF)/evr_top_%.sdc: \
		$(TOP_SDC) $(TOP_HANDOFF)/evr_top_max_rc.spef
	$(call handoff_sdc,$*,$(TOP_SDC),$(HANDOFF_TOP_DIR),$(TOP_HANDOFF)/evr_top_max_rc.spef,\
		SLICE_VIEWS=$(HANDOFF_SLICE_DIR))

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
	$(call handoff_spef,$*,$(HANDOFF_SLICE_DIR))

$(TOP_HANDOFF)/evr_top_max_rc.spef $(TOP_HANDOFF)/evr_top_min_rc.spef: $(TOP_HANDOFF)/evr_top_%_rc.spef:
	$(call handoff_spef,$*,$(HANDOFF_TOP_DIR),SLICE_LEF=$(HANDOFF_SLICE_DIR)/evr_slice.lef)

# Each file must equal the one that sign-off timed at the corner, apart from the date and the
# corner note, or the integrator would time another block.
SPEF_TOTAL := awk '/^\*D_NET/ { nets++; total += $$3 } END { printf "%d nets %.3f pF", nets, total }'

# $(call compare_spef,LEVEL,RC,SIGN-OFF CORNER,SIGN-OFF FOLDER)
define compare_spef
HANDOFF_COMPARISONS += $(HANDOFF_LOGS)/$(1)_$(2)_rc.parasitics
$(HANDOFF_LOGS)/$(1)_$(2)_rc.parasitics: $(HANDOFF)/$(1)/$(1)_$(2)_rc.spef
	@mkdir -p $$(@D)
	@test -f $(4)/parasitics/$(3).spef \
		|| { echo "handoff: no sign-off parasitics $(4)/parasitics/$(3).spef"; exit 1; }
	@if ! cmp -s <(grep -v '^//\|^\*DATE ' $$<) <(grep -v '^\*DATE ' $(4)/parasitics/$(3).spef); then \
		diff <(grep -v '^//\|^\*DATE ' $$<) <(grep -v '^\*DATE ' $(4)/parasitics/$(3).spef) | head -10; \
		echo "handoff: $$< differs from sign-off's $(3) parasitics"; exit 1; fi
	@echo "parasitics: $(1) $(2) RC $$$$($$(SPEF_TOTAL) $$<), the same as sign-off's $(3) \
		($$$$($$(SPEF_TOTAL) $(4)/parasitics/$(3).spef))" > $$@
endef

HANDOFF_COMPARISONS :=
$(eval $(call compare_spef,evr_slice,max,SS,$(HANDOFF_SLICE_SIGNOFF)))
$(eval $(call compare_spef,evr_slice,min,FF,$(HANDOFF_SLICE_SIGNOFF)))
$(eval $(call compare_spef,evr_top,max,SS,$(HANDOFF_TOP_SIGNOFF)))
$(eval $(call compare_spef,evr_top,min,FF,$(HANDOFF_TOP_SIGNOFF)))

# PIN ORDER
$(SLICE_HANDOFF)/evr_slice_pins.txt:
	@mkdir -p $(@D)
	cp flow/evr_slice_pins.txt $@

$(TOP_HANDOFF)/evr_top_row_pins.txt:
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "handoff: $@"
	@env DB=$(HANDOFF_TOP_DIR)/6_final.odb OUTPUT=$@ \
		$(PNR) -exit -no_init -threads $(HANDOFF_THREADS) scripts/top_row_pins.tcl > $(HANDOFF_LOGS)/$(@F).log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/$(@F).log; rm -f $@; exit 1; }

# SPARE CELLS
# Every spare cell of the level with its group, master, place and orientation, from the final layout.
define spare_list
@mkdir -p $(@D) $(HANDOFF_LOGS)
@echo "handoff: $@"
@env DEF=$(1)/6_final.def OUTPUT=$@ $(2) \
	$(PNR) -exit -no_init -threads $(HANDOFF_THREADS) scripts/spare_list.tcl > $(HANDOFF_LOGS)/$(@F).log 2>&1 \
	|| { tail -20 $(HANDOFF_LOGS)/$(@F).log; rm -f $@; exit 1; }
@grep "^spares:" $(HANDOFF_LOGS)/$(@F).log
endef

$(SLICE_HANDOFF)/evr_slice_spares.txt:
	$(call spare_list,$(HANDOFF_SLICE_DIR),)

$(TOP_HANDOFF)/evr_top_spares.txt:
	$(call spare_list,$(HANDOFF_TOP_DIR),SLICE_LEF=$(HANDOFF_SLICE_DIR)/evr_slice.lef)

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

# $(call handoff_readback,LEVEL,MODE,CORNER,RC,CHECK,SIGN-OFF ITEM,SIGN-OFF FOLDER,SLICE LIBERTY)
define handoff_readback
@mkdir -p $(@D)
@signoff=$$($(SIGNOFF_SLACK) $(7)/report.json $(6)) \
	|| { echo "handoff: no figure $(6) in $(7)/report.json"; exit 1; }; \
	env LEVEL=$(1) MODE=$(2) CORNER=$(3) RC=$(4) CHECK=$(5) SIGNOFF_ITEM=$(6) SIGNOFF_NS=$$signoff \
	NETLIST=$(HANDOFF)/$(1)/$(1).v SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc SPEF=$(HANDOFF)/$(1)/$(1)_$(4)_rc.spef \
	$(if $(8),SLICE_LIB=$(8)) $(STA) -no_splash -exit flow/handoff_readback.tcl > $@.log 2>&1 \
	|| { tail -20 $@.log; exit 1; }
@if grep -E '^(Warning|Error).*$(1)_$(2)\.sdc' $@.log; then \
	echo "handoff: $(1)_$(2).sdc does not read cleanly, see $@.log"; exit 1; fi
@grep '^readback:' $@.log > $@ || { tail -20 $@.log; echo "handoff: no figures in $@.log"; exit 1; }
endef

# corner:RC:check:sign-off corner
HANDOFF_CORNERS := slow:max:setup:SS fast:min:hold:FF
HANDOFF_READBACKS :=

# $(call readback_rule,LEVEL,MODE,CORNER,RC,CHECK,SIGN-OFF CORNER,SIGN-OFF FOLDER,SLICE LIBERTY)
define readback_rule
HANDOFF_READBACKS += $(HANDOFF_LOGS)/$(1)_$(2)_$(3).readback
$(HANDOFF_LOGS)/$(1)_$(2)_$(3).readback: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(2).sdc \
		$(HANDOFF)/$(1)/$(1)_$(4)_rc.spef $(8)
	$$(call handoff_readback,$(1),$(2),$(3),$(4),$(strip $(5)),$(strip $(5))/$(2)/$(strip $(6)),$(strip $(7)),$(strip $(8)))
endef

field = $(word $(1),$(subst :, ,$(2)))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call readback_rule,evr_slice,$(mode),$(call field,1,$(corner)),$(call field,2,$(corner)),\
		$(call field,3,$(corner)),$(call field,4,$(corner)),$(HANDOFF_SLICE_SIGNOFF),))\
	$(eval $(call readback_rule,evr_top,$(mode),$(call field,1,$(corner)),$(call field,2,$(corner)),\
		$(call field,3,$(corner)),$(call field,4,$(corner)),$(HANDOFF_TOP_SIGNOFF),\
		$(SLICE_HANDOFF)/evr_slice_$(call field,1,$(corner)).lib))))

# FOLDERS
SLICE_HANDOFF_FILES := $(addprefix $(SLICE_HANDOFF)/,$(SLICE_COPIES) evr_slice_func.sdc evr_slice_shift.sdc \
	evr_slice_max_rc.spef evr_slice_min_rc.spef evr_slice_pins.txt evr_slice_spares.txt memory_map.rst)
TOP_HANDOFF_FILES := $(addprefix $(TOP_HANDOFF)/,$(TOP_COPIES) evr_top_func.sdc evr_top_shift.sdc \
	evr_top_max_rc.spef evr_top_min_rc.spef evr_top_row_pins.txt evr_top_spares.txt memory_map.rst)

handoff-files: $(SLICE_HANDOFF_FILES) $(TOP_HANDOFF_FILES) $(HANDOFF_COMPARISONS) $(HANDOFF_READBACKS)

# MANIFESTS
# The run that made each file: its make stage and the log it came from.
HANDOFF_SLICE_STAGE ?= make slice-final
HANDOFF_TOP_STAGE ?= make top-final
HANDOFF_TOP_VIEWS_STAGE ?= make top-views

SLICE_RUNS := \
	'6_final.gds=$(HANDOFF_SLICE_STAGE), $(HANDOFF_SLICE_DIR)/6_final.log' \
	'evr_slice.lef=$(HANDOFF_SLICE_STAGE), $(HANDOFF_SLICE_DIR)/views_slow.log' \
	'evr_slice.v=$(HANDOFF_SLICE_STAGE), $(HANDOFF_SLICE_DIR)/views_slow.log' \
	'evr_slice_slow.lib=$(HANDOFF_SLICE_STAGE), $(HANDOFF_SLICE_DIR)/views_slow.log' \
	'evr_slice_typical.lib=$(HANDOFF_SLICE_STAGE), $(HANDOFF_SLICE_DIR)/views_typical.log' \
	'evr_slice_fast.lib=$(HANDOFF_SLICE_STAGE), $(HANDOFF_SLICE_DIR)/views_fast.log' \
	$(foreach mode,$(HANDOFF_MODES),'evr_slice_$(mode).sdc=make handoff, $(HANDOFF_LOGS)/evr_slice_$(mode).sdc.log') \
	$(foreach rc,max min,'evr_slice_$(rc)_rc.spef=make handoff, $(HANDOFF_LOGS)/evr_slice_$(rc)_rc.spef.log') \
	'evr_slice_pins.txt=make handoff, copy of flow/evr_slice_pins.txt' \
	'evr_slice_spares.txt=make handoff, $(HANDOFF_LOGS)/evr_slice_spares.txt.log' \
	'memory_map.rst=make handoff, copy of doc/memory_map.rst'

TOP_RUNS := \
	'6_final.gds=$(HANDOFF_TOP_STAGE), $(HANDOFF_TOP_DIR)/6_final.log' \
	'evr_top.lef=$(HANDOFF_TOP_VIEWS_STAGE), $(HANDOFF_TOP_DIR)/views_slow.log' \
	'evr_top.v=$(HANDOFF_TOP_VIEWS_STAGE), $(HANDOFF_TOP_DIR)/views_slow.log' \
	'evr_top_slow.lib=$(HANDOFF_TOP_VIEWS_STAGE), $(HANDOFF_TOP_DIR)/views_slow.log' \
	'evr_top_typical.lib=$(HANDOFF_TOP_VIEWS_STAGE), $(HANDOFF_TOP_DIR)/views_typical.log' \
	'evr_top_fast.lib=$(HANDOFF_TOP_VIEWS_STAGE), $(HANDOFF_TOP_DIR)/views_fast.log' \
	$(foreach mode,$(HANDOFF_MODES),'evr_top_$(mode).sdc=make handoff, $(HANDOFF_LOGS)/evr_top_$(mode).sdc.log') \
	$(foreach rc,max min,'evr_top_$(rc)_rc.spef=make handoff, $(HANDOFF_LOGS)/evr_top_$(rc)_rc.spef.log') \
	'evr_top_row_pins.txt=make handoff, $(HANDOFF_LOGS)/evr_top_row_pins.txt.log' \
	'evr_top_spares.txt=make handoff, $(HANDOFF_LOGS)/evr_top_spares.txt.log' \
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
	@for folder in $(HANDOFF_CHECKED); do [ ! -f $$folder/evr_top.lef ] || \
		$(ROW_PIN_CHECK) $(ROW_ORDER) $$folder/evr_top_row_pins.txt $$folder/evr_top.lef || exit 1; done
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

# The top's abstract must hold every row pin on its top edge, once for each of the eight slices
# in the slice's top-edge order (slice k from bit 64k of row_req and row_grant, 128k of row_data,
# 3k of row_sel and bit k of row_strobe), and each pin where the top's pin order puts it.
ROW_ORDER := flow/evr_slice_pins.txt
ROW_PIN_CHECK := awk ' \
	BEGIN { split("row_req 64 row_grant 64 row_data 128 row_sel 3 row_strobe 1", list, " "); \
		for (i = 1; i < 10; i += 2) width[list[i]] = list[i + 1] } \
	FNR == 1 { file = (FILENAME == ARGV[1]) ? 1 : (FILENAME == ARGV[2]) ? 2 : 3 } \
	file == 1 && $$1 == "top" { order[++count] = $$2 } \
	file == 2 && NF == 5 && $$1 ~ /^(top|bottom|left|right|inside)$$/ { listed[$$2] = $$1 " " $$3 " " $$4 " " $$5 } \
	file == 3 && $$1 == "SIZE" { height = $$4 } \
	file == 3 && $$1 == "PIN" { pin = ($$2 ~ /^row_(req|grant|data|sel|strobe)\[/) ? $$2 : ""; if (pin != "") shapes[pin] = 0 } \
	file == 3 && ($$1 == "OBS" || ($$1 == "END" && $$2 == pin)) { pin = "" } \
	file == 3 && $$1 == "LAYER" { layer = $$2 } \
	file == 3 && $$1 == "RECT" && pin != "" { \
		shapes[pin]++; layers[pin] = layer; edge[pin] = ($$5 == height) ? "top" : "off"; \
		x[pin] = ($$2 + $$4) / 2; y[pin] = ($$3 + $$5) / 2 } \
	END { \
		if (!count) { print "handoff: the row order has no top edge"; exit 1 } \
		for (slice = 0; slice < 8; slice++) for (i = 1; i <= count; i++) { \
			bus = order[i]; bit = 0; \
			if (match(bus, /\[[0-9]+\]$$/)) { bit = substr(bus, RSTART + 1, RLENGTH - 2); bus = substr(bus, 1, RSTART - 1) } \
			if (!(bus in width)) { print "handoff: " order[i] " of the row order is no row pin"; bad++; continue } \
			expected[++total] = bus "[" (bit + width[bus] * slice) "]" } \
		for (i = 1; i <= total; i++) { \
			pin = expected[i]; wanted[pin] = 1; \
			if (!(pin in shapes)) { print "handoff: row pin " pin " is not in the abstract"; bad++; continue } \
			if (shapes[pin] != 1) { print "handoff: row pin " pin " has " shapes[pin] " shapes"; bad++ } \
			if (edge[pin] != "top") { print "handoff: row pin " pin " is off the top edge"; bad++ } \
			place = layers[pin] " " sprintf("%.3f %.3f", x[pin], y[pin]); \
			if (!(pin in listed)) { print "handoff: row pin " pin " is not in the pin order"; bad++ } \
			else { split(listed[pin], item, " "); \
				if (item[1] != "top" || item[2] != layers[pin] || (item[3] - x[pin]) ^ 2 + (item[4] - y[pin]) ^ 2 > 1e-6) { \
					print "handoff: row pin " pin " is at " place " in the abstract and at " listed[pin] " in the pin order"; bad++ } } \
			if (i > 1 && (previous in shapes) && x[pin] <= x[previous]) { \
				print "handoff: row pin " pin " stands left of " previous ", out of the row order"; bad++ } \
			previous = pin } \
		for (pin in shapes) if (!(pin in wanted)) { print "handoff: row pin " pin " of the abstract is not in the row order"; bad++ } \
		for (pin in listed) if (!(pin in wanted)) { print "handoff: row pin " pin " of the pin order is not in the row order"; bad++ } \
		if (bad) exit 1; \
		print "handoff: " total " row pins on the top edge, in the row order and where the pin order puts them" }'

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
# the mode from the environment, reject an abstract with one link pin moved 1 um into the
# slice, and reject a top abstract with two neighboring row pins swapped or one row pin moved
# 1 um below the top edge. The parasitics comparison must reject a slice SPEF with one net's
# capacitance raised 1%.
MOVED_LINK_PIN := edge_west_in_valid
SWAPPED_ROW_PINS := row_grant[0] row_data[0]
MOVED_ROW_PIN := row_req[64]
handoff-check-fail:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(addprefix $(HANDOFF_BAD)/,clean path source pins rows_swapped rows_moved)
	@cp $(addprefix $(SLICE_HANDOFF)/,evr_slice_func.sdc evr_slice.lef evr_slice_pins.txt) doc/memory_map.rst \
		$(addprefix $(TOP_HANDOFF)/,evr_top.lef evr_top_row_pins.txt) $(HANDOFF_BAD)/clean/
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
	@cp $(HANDOFF_BAD)/clean/* $(HANDOFF_BAD)/rows_swapped/
	@awk 'FNR == NR { if ($$1 == "PIN") pin = $$2; else if ($$1 == "END") pin = ""; \
			if ($$1 == "RECT" && pin != "") rect[pin] = $$0; next } \
		$$1 == "PIN" { pin = $$2 } \
		$$1 == "RECT" && pin == "$(word 1,$(SWAPPED_ROW_PINS))" { $$0 = rect["$(word 2,$(SWAPPED_ROW_PINS))"] } \
		$$1 == "RECT" && pin == "$(word 2,$(SWAPPED_ROW_PINS))" { $$0 = rect["$(word 1,$(SWAPPED_ROW_PINS))"] } { print }' \
		$(HANDOFF_BAD)/clean/evr_top.lef $(HANDOFF_BAD)/clean/evr_top.lef > $(HANDOFF_BAD)/rows_swapped/evr_top.lef
	$(call expect_rejection,$(HANDOFF_BAD)/rows_swapped,out of the row order)
	@cp $(HANDOFF_BAD)/clean/* $(HANDOFF_BAD)/rows_moved/
	@awk '$$1 == "PIN" { pin = $$2 } pin == "$(MOVED_ROW_PIN)" && $$1 == "RECT" { $$3 -= 1; $$5 -= 1 } { print }' \
		$(HANDOFF_BAD)/clean/evr_top.lef > $(HANDOFF_BAD)/rows_moved/evr_top.lef
	$(call expect_rejection,$(HANDOFF_BAD)/rows_moved,is off the top edge)
	@mkdir -p $(HANDOFF_BAD)/spef/evr_slice
	@awk '/^\*D_NET/ && !changed { $$3 *= 1.01; changed = 1 } { print }' $(SLICE_HANDOFF)/evr_slice_max_rc.spef \
		> $(HANDOFF_BAD)/spef/evr_slice/evr_slice_max_rc.spef
	@if $(MAKE) --no-print-directory HANDOFF=$(HANDOFF_BAD)/spef $(HANDOFF_BAD)/spef/logs/evr_slice_max_rc.parasitics \
		> $(HANDOFF_BAD)/spef.log 2>&1; then echo "handoff-check-fail: the comparison passed a changed SPEF"; exit 1; \
	elif grep "differs from sign-off's SS parasitics" $(HANDOFF_BAD)/spef.log; then \
		echo "handoff-check-fail: $(HANDOFF_BAD)/spef rejected as expected"; \
	else tail -20 $(HANDOFF_BAD)/spef.log; echo "handoff-check-fail: the comparison did not run"; exit 1; fi
