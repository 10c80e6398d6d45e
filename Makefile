SHELL = /bin/bash
.DEFAULT_GOAL = all

# BUILD FOLDER
# build/ is a link to a cache on the team's machines; a fresh checkout gets a plain folder.
$(shell [ -d build ] || { rm -f build; mkdir build; })

include tools/tools.mk
-include flow/flow.mk
-include formal/model.mk
-include scripts/checks.mk
-include flow/handoff.mk

# SOURCES
# rtl/ and tb/ hold the sources of release 1.3. The later releases change them by the patches in
# eco/, which make applies to a copy under build/eco, and the block is built from that copy.
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
SLICE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL := $(SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))
-include eco/eco.mk
BUILD_SLICE_RTL = $(addprefix $(ECO_DIR)/,$(SLICE_RTL))
BUILD_TOP_RTL = $(addprefix $(ECO_DIR)/,$(TOP_RTL))

SLICE_NETLIST = build/synth/evr_slice/evr_slice.v
TOP_NETLIST = build/synth/evr_top/evr_top.v
SLICE_PLACED ?= build/flow/evr_slice/2_place.def
SLICE_PLACED_NETLIST ?= build/flow/evr_slice/2_place.v

# CONTENT STAMPS
# A stamp's date moves only when the content of its inputs changes, so a stage is redone on a
# real change alone and never on a fresh checkout's dates.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

all: synth-slice synth-top place-slice place-top

# SYNTHESIS
build/synth/evr_slice/inputs.sha: $(BUILD_SLICE_RTL) constraints/evr_slice.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(stamp)

$(SLICE_NETLIST): build/synth/evr_slice/inputs.sha
	$(call synthesize,evr_slice,$(BUILD_SLICE_RTL))

build/synth/evr_top/inputs.sha: $(BUILD_TOP_RTL) constraints/evr_top.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(stamp)

$(TOP_NETLIST): build/synth/evr_top/inputs.sha
	$(call synthesize,evr_top,$(BUILD_TOP_RTL))

synth-slice: $(SLICE_NETLIST)
synth-top: $(TOP_NETLIST)

# PLACEMENT
place-slice: slice-place
place-top: top-place

# EQUIVALENCE
# Placement writes its netlist beside the database.
$(SLICE_PLACED_NETLIST): build/flow/evr_slice/2_place.odb ;

build/equivalence/evr_slice.sha: $(SLICE_PLACED_NETLIST) $(SLICE_NETLIST) $(BUILD_SLICE_RTL) tools/tools.mk FORCE
	$(stamp)

build/equivalence/evr_slice/proved: build/equivalence/evr_slice.sha
	$(call equivalence,evr_slice,$(SLICE_PLACED_NETLIST),build/synth/evr_slice/stages,$(BUILD_SLICE_RTL))

equivalence-slice: build/equivalence/evr_slice/proved

# BENCHES
SIGNOFF_CORES = 8

bench: eco-sources
	signoff run signoff/evr_slice.toml --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/evr_slice.bench
	signoff run signoff/evr_top.toml --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/evr_top.bench

# EARLY SIGN-OFF
early: early-slice early-top

early-slice: place-slice
	signoff run signoff/evr_slice.toml --early $(SLICE_PLACED) -j $(SIGNOFF_CORES) --out build/signoff/evr_slice.early

early-top: $(TOP_NETLIST)
	signoff run signoff/evr_top.toml --early $(TOP_NETLIST) -j $(SIGNOFF_CORES) --out build/signoff/evr_top.early

# SIGN-OFF
# Both levels are built from the patched sources and judged whole. The whole runs keep the
# command's own folders, since the top's power and static drop take each slice's power from the
# slice's run.
signoff:
	rm -rf build/eco build/synth build/flow build/equivalence build/signoff build/own-checks
	$(MAKE) synth-slice synth-top slice-final top-final top-views
	status=0; \
	signoff run signoff/evr_slice.toml -j $(SIGNOFF_CORES) --record || status=1; \
	signoff run signoff/evr_top.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# CI
# Each level runs its lock, design, bench, mutant and coverage checks on the patched sources, and
# the scrub and status monitors follow the slice's checks with their bad inputs. Three jobs share
# the machine's 15 cores: the top's checks, whose mutants take longest, the slice's checks, and
# the slice's flow with its equivalence check and the early runs of both levels.
CI_CHECKS = lock,design,bench,mutants,coverage
CI_TOP_CORES = 9
CI_SLICE_CORES = 3
CI_FLOW_CORES = 3

ci-slice-checks: eco-sources
	signoff run signoff/evr_slice.toml --only $(CI_CHECKS) -j $(CI_SLICE_CORES) --out build/signoff/evr_slice.ci
	$(MAKE) -k check-monitors check-scrub-monitor-fail check-status-monitor-fail

ci-top-checks: eco-sources
	signoff run signoff/evr_top.toml --only $(CI_CHECKS) -j $(CI_TOP_CORES) --out build/signoff/evr_top.ci

ci-flow: flow-check equivalence-slice
	$(MAKE) early SIGNOFF_CORES=$(CI_FLOW_CORES)

ci: eco-sources
	$(MAKE) -k -j 3 --output-sync=target ci-top-checks ci-slice-checks ci-flow

FORCE:

.PHONY: all synth-slice synth-top place-slice place-top equivalence-slice bench early early-slice \
  early-top signoff ci-slice-checks ci-top-checks ci-flow ci FORCE
