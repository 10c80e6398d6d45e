# BASE OF THE ECO
# The ECO starts from the release 1.3 layouts as make rebuilds them, and they must equal the
# released ones. eco/base_digests.txt holds the digests of the release run's final layouts.
BASE_DIGESTS := eco/base_digests.txt
BASE_SLICE_DIR ?= $(SLICE_DIR)
BASE_TOP_DIR ?= $(TOP_DIR)
BASE_CHECK ?= $(ECO_DIR)/base_check.txt
BASE_LAYOUTS = $(BASE_SLICE_DIR)/6_final.def $(BASE_SLICE_DIR)/6_final.gds $(BASE_TOP_DIR)/6_final.def $(BASE_TOP_DIR)/6_final.gds

# The check reads the final layouts as they stand and never starts the flow, so the base is
# built first (make slice-final top-final) and a missing layout fails the check. A failed check
# leaves its lines in base_check.txt.new and removes the stamp.
$(BASE_CHECK): eco/layout_digest.py $(BASE_DIGESTS) FORCE
	@mkdir -p $(@D)
	@$(PYTHON) eco/layout_digest.py --against $(BASE_DIGESTS) $(BASE_LAYOUTS) > $@.new 2>&1 || \
		{ cat $@.new; rm -f $@; exit 1; }
	@cat $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-base-check: $(BASE_CHECK)

# BAD BASE
# A copy of the slice with its first logic cell moved one site to the right, in the DEF and the
# GDS alike. The check must fail on it and name both placement items.
BAD_BASE := $(ECO_DIR)/bad_base

eco-base-check-fail:
	@rm -rf $(BAD_BASE)
	@mkdir -p $(BAD_BASE)
	$(PYTHON) tests/cases/base_cell_moved.py $(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.gds $(BAD_BASE)
	@if $(MAKE) --no-print-directory eco-base-check BASE_SLICE_DIR=$(BAD_BASE) \
		BASE_CHECK=$(BAD_BASE)/base_check.txt > $(BAD_BASE)/check.log 2>&1; then \
	  cat $(BAD_BASE)/check.log; echo "eco-base-check passed a slice with a moved cell"; exit 1; fi
	@grep "^FAIL" $(BAD_BASE)/check.log || true
	@if grep -q "^FAIL evr_slice.def.components:" $(BAD_BASE)/check.log && \
		grep -q "^FAIL evr_slice.gds.instances:" $(BAD_BASE)/check.log; then \
	  echo "eco-base-check rejected its bad input"; \
	else tail -20 $(BAD_BASE)/check.log; echo "eco-base-check failed without naming the moved cell's items"; exit 1; fi

# RELEASE DIGESTS
# Made once, from the final layouts of the release run's own build folder, never from a rebuild.
RELEASE_RUN = release run of 09e8dae

eco-base-digests:
	@test -n "$(RELEASE_BUILD)" || { echo "eco-base-digests: give RELEASE_BUILD, the release run's build folder"; exit 1; }
	{ echo "# Made by eco/layout_digest.py from the $(RELEASE_RUN)"; \
	  $(PYTHON) eco/layout_digest.py $(RELEASE_BUILD)/flow/evr_slice/6_final.def $(RELEASE_BUILD)/flow/evr_slice/6_final.gds \
	    $(RELEASE_BUILD)/flow/evr_top/6_final.def $(RELEASE_BUILD)/flow/evr_top/6_final.gds; } > $(BASE_DIGESTS).new
	mv $(BASE_DIGESTS).new $(BASE_DIGESTS)

.PHONY: eco-base-check eco-base-check-fail eco-base-digests
