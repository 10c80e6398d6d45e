# SHIFT ROUNDS ON THE RELEASE 1.3 RTL
# The patched benches run each shift round alone on the unpatched RTL. Every round on the bound
# must fail there, and both guard rounds must pass, so that a decode wider than address 0x01 or
# than shifts 13 to 15 would show. A bench that does not build or run fails the target, and so
# does a bound round that fails without the bench's own verdict (a crash or a time-out).
ECO_BASE_DIR := $(ECO_DIR)/base
ECO_BOUND_ROUNDS := shift_clamp shift_period_clamp shift_broadcast shift_no_pass shift_core_reset \
  shift_core_release shift_ring_release
ECO_GUARD_ROUNDS := shift_below_bound shift_other_registers
ECO_BASE_CORES ?= 6
ECO_BASE_RTL ?= rtl

eco-bench-base: eco-bench-base-slice eco-bench-base-top

eco-bench-base-slice eco-bench-base-top: eco-bench-base-%: $(ECO_SOURCES)
	@rm -rf $(ECO_BASE_DIR)/$* && mkdir -p $(ECO_BASE_DIR)/$*
	@$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  files = [name.replace(sys.argv[2], sys.argv[3], 1) for name in design["files"]]; \
	  assert all(name.startswith(sys.argv[3]) for name in files), "a design file outside " + sys.argv[3]; \
	  design["files"] = files; \
	  design["bench"]["plusargs"] = ["+test=" + name for name in sys.argv[5:]]; \
	  json.dump(design, open(sys.argv[4], "w"), indent=2)' \
	  designs/evr_$*.json $(ECO_DIR)/rtl/ $(ECO_BASE_RTL)/ $(ECO_BASE_DIR)/$*/evr_$*_base.json \
	  $(ECO_GUARD_ROUNDS) $(ECO_BOUND_ROUNDS)
	@sed 's#^design = .*#design = "$(ECO_BASE_DIR)/$*/evr_$*_base.json"#' signoff/evr_$*.toml > $(ECO_BASE_DIR)/$*/evr_$*_base.toml
	signoff run $(ECO_BASE_DIR)/$*/evr_$*_base.toml --only design,bench -v -j $(ECO_BASE_CORES) \
	  --out build/signoff/eco_bench_base_$* > $(ECO_BASE_DIR)/$*/run.log 2>&1 || true
	@grep "^SIGNOFF" $(ECO_BASE_DIR)/$*/run.log || true
	@log=$(ECO_BASE_DIR)/$*/run.log; status=0; \
	grep -q "^PASS  design" $$log || { tail -5 $$log; echo "eco-bench-base: the $* design did not elaborate"; exit 1; }; \
	for round in $(ECO_GUARD_ROUNDS); do \
	  if grep -q "^ *pass run/test=$$round: BENCH PASS$$" $$log; then echo "$* $$round: passes on $(ECO_BASE_RTL)/, as a guard must"; \
	  else grep "run/test=$$round:" $$log; echo "eco-bench-base: guard round $$round does not pass on $(ECO_BASE_RTL)/"; status=1; fi; \
	done; \
	for round in $(ECO_BOUND_ROUNDS); do \
	  if grep -q "^ *fail run/test=$$round: .*BENCH FAIL" $$log; then echo "$* $$round: fails on $(ECO_BASE_RTL)/"; \
	  else grep "run/test=$$round:" $$log; echo "eco-bench-base: bound round $$round does not fail on $(ECO_BASE_RTL)/"; status=1; fi; \
	done; \
	exit $$status

.PHONY: eco-bench-base eco-bench-base-slice eco-bench-base-top

# INITIALIZATION PASS ROUNDS ON THE RELEASE 1.4 RTL
# The patched slice bench runs each initialization pass round alone on rtl/ with the release 1.4
# patch, without the mend of the pass. Every round must fail there with the bench's own verdict;
# one that passes, crashes or times out fails the target.
INIT_BASE_DIR := $(ECO_DIR)/init_pass_base
INIT_BASE_PATCHES ?= eco/rtl.patch
INIT_BASE_OUT ?= build/signoff/init_pass_bench_base
INIT_PASS_ROUNDS := init_core_reset init_core_reset_traffic init_settings_run init_settings_restart

init-pass-bench-base: $(ECO_SOURCES)
	@rm -rf $(INIT_BASE_DIR) && mkdir -p $(INIT_BASE_DIR)
	@cp -r rtl $(INIT_BASE_DIR)/
	@for patch in $(INIT_BASE_PATCHES); do patch -s -d $(INIT_BASE_DIR) -p1 < $$patch || exit 1; done
	@$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  files = [name.replace(sys.argv[2], sys.argv[3], 1) for name in design["files"]]; \
	  assert all(name.startswith(sys.argv[3]) for name in files), "a design file outside " + sys.argv[3]; \
	  design["files"] = files; \
	  design["bench"]["plusargs"] = ["+test=" + name for name in sys.argv[5:]]; \
	  json.dump(design, open(sys.argv[4], "w"), indent=2)' \
	  designs/evr_slice.json $(ECO_DIR)/rtl/ $(INIT_BASE_DIR)/rtl/ $(INIT_BASE_DIR)/evr_slice_base.json $(INIT_PASS_ROUNDS)
	@sed 's#^design = .*#design = "$(INIT_BASE_DIR)/evr_slice_base.json"#' signoff/evr_slice.toml > $(INIT_BASE_DIR)/evr_slice_base.toml
	signoff run $(INIT_BASE_DIR)/evr_slice_base.toml --only design,bench -v -j 4 --out $(INIT_BASE_OUT) \
	  > $(INIT_BASE_DIR)/run.log 2>&1 || true
	@grep "^SIGNOFF" $(INIT_BASE_DIR)/run.log || true
	@log=$(INIT_BASE_DIR)/run.log; status=0; \
	grep -q "^PASS  design" $$log || { tail -5 $$log; echo "init-pass-bench-base: the design did not elaborate"; exit 1; }; \
	for round in $(INIT_PASS_ROUNDS); do \
	  if grep -q "^ *fail run/test=$$round: .*BENCH FAIL" $$log; then echo "$$round: fails without the mend"; \
	  else grep "run/test=$$round:" $$log; echo "init-pass-bench-base: round $$round does not fail without the mend"; status=1; fi; \
	done; \
	exit $$status

.PHONY: init-pass-bench-base
