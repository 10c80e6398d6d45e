# PATCHED SOURCES
# The release 1.3 sources stay as they are. The RTL and benches of the block are those sources
# with the patches below applied in order, in a copy under build/eco: release 1.4's clamp of
# coarse_shift, then release 1.5's start of the initialization pass.
ECO_DIR := build/eco
ECO_PATCHES := eco/rtl.patch eco/bench.patch eco/init_pass_rtl.patch eco/init_pass_bench.patch
ECO_SOURCES := $(ECO_DIR)/sources.sha

$(ECO_DIR)/inputs.sha: $(sort $(wildcard rtl/*/*.sv) $(wildcard tb/*.sv)) $(wildcard $(ECO_PATCHES)) FORCE
	$(stamp)

$(ECO_SOURCES): $(ECO_DIR)/inputs.sha
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(wildcard $(ECO_PATCHES)); do patch -s -d $(ECO_DIR) -p1 < $$patch || exit 1; done
	sha256sum $$(find $(ECO_DIR)/rtl $(ECO_DIR)/tb -type f | sort) > $@

eco-sources: $(ECO_SOURCES)

.PHONY: eco-sources

$(addprefix $(ECO_DIR)/,$(TOP_RTL)): $(ECO_SOURCES) ;

-include eco/bench.mk
