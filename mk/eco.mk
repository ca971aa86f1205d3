# FAIRNESS ECO
ECO_OUT ?= build/eco_fairness
ECO_SRC := $(ECO_OUT)/src
ECO_PATCH ?= eco/fairness.patch
ECO_DESIGN ?= designs/cowes_gemv_eco.json
ECO_JOBS ?= 2
ECO_CORES ?= 2
ECO_COPIED := rtl tb model tests/cases
ECO_INPUTS = $(shell find $(ECO_COPIED) -type f | LC_ALL=C sort) designs/cowes_gemv.json $(ECO_PATCH)

ECO_SIM_DIR := $(ECO_OUT)/sim
ECO_SIM_BIN := $(ECO_SIM_DIR)/obj/cowes_gemv_tb
# The pointer check is bound into the arbiters, and sign-off refuses a bench that reaches inside the design, so the
# check joins this bench but stays out of designs/cowes_gemv_eco.json.
ECO_CHECKS = $(ECO_SRC)/tb/fairness_check.sv
ECO_BENCH_SOURCES = $(shell python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))') \
                    $(addprefix $(ECO_SRC)/,$(SRAM_MODELS)) $(ECO_CHECKS)

ECO_TOP_RTL = $(addprefix $(abspath $(ECO_SRC))/,$(COWES_GEMV_RTL))
ECO_RESULTS = $(ECO_OUT)/orfs/results/asap7/cowes_gemv/base
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/cowes_gemv/config.mk) \
  WORK_HOME=$(abspath $(ECO_OUT)/orfs) \
  COWES_GEMV_RTL="$(ECO_TOP_RTL)" \
  LANE_BANK_VIEWS=$(abspath $(LANE_BANK_VIEWS)) \
  'DONT_USE_CELLS=$(COWES_GEMV_DONT_USE)' \
  NUM_CORES=$(ECO_CORES) \
  $(ORFS_TOOLS)

.PHONY: eco-source eco-bench eco-wait eco-grant eco-synth eco-selftest eco-unpatched-bench

# A stamp is rewritten only when the hash of what it covers changes.
define eco_stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { $(1); } | sha256sum >$$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# PATCHED COPY
$(ECO_OUT)/source.hash: FORCE
	$(call eco_stamp,sha256sum $(ECO_INPUTS))

# The patch is tried on a scratch copy first, so that a patch that does not apply leaves no copy behind. A hunk that
# lands at an offset fails too, because it means the frozen RTL under the patch has changed.
$(ECO_SRC)/patched: $(ECO_OUT)/source.hash
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new/tests $(ECO_SRC).new/designs
	cp -r rtl tb model $(ECO_SRC).new/
	cp -r tests/cases $(ECO_SRC).new/tests/
	cp designs/cowes_gemv.json $(ECO_SRC).new/designs/
	@cd $(ECO_SRC).new && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    <$(abspath $(ECO_PATCH)) >../patch.log 2>&1 \
	    || { cat ../patch.log; echo "eco-source: FAIL, $(ECO_PATCH) does not apply cleanly"; exit 1; }
	@! grep -q -i -E 'fuzz|offset' $(ECO_OUT)/patch.log \
	    || { cat $(ECO_OUT)/patch.log; echo "eco-source: FAIL, $(ECO_PATCH) applies only with offset or fuzz"; exit 1; }
	mv $(ECO_SRC).new $(ECO_SRC)
	touch $@

$(ECO_DESIGN): designs/cowes_gemv.json scripts/eco_design.py
	python3 scripts/eco_design.py designs/cowes_gemv.json $(ECO_SRC) >$@.new
	mv $@.new $@

eco-source: $(ECO_SRC)/patched $(ECO_DESIGN)

# BENCH
# The runs start in the patched copy, so that the bench reads the copy's golden timeline.
$(ECO_SIM_BIN): $(ECO_SRC)/patched $(ECO_DESIGN)
	mkdir -p $(ECO_SIM_DIR)
	verilator --binary --timing -j $(ECO_JOBS) -Wno-fatal --assert --top-module cowes_gemv_tb -I$(ECO_SRC)/tb \
	    --Mdir $(ECO_SIM_DIR)/obj -o cowes_gemv_tb $(ECO_BENCH_SOURCES) >$(ECO_SIM_DIR)/build.log 2>&1 \
	    || { tail -30 $(ECO_SIM_DIR)/build.log; exit 1; }

# Each run passes as in make bench. A failed run also shows its first failure.
define eco_runs
	@passed=0; failed=0; \
	for run in $(4); do \
	    args="$${run//@/ }"; name="$$(echo "$$args" | tr -d '+' | tr ' ' ',')"; log=$(abspath $(2))/$$name.log; \
	    (cd $(3) && timeout 120 $(abspath $(1)) $$args +period_ns=1.176) >$$log 2>&1; \
	    if [[ "$$(grep -v '^- ' $$log | tail -1)" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" $$log; then \
	        passed=$$((passed + 1)); echo "pass  $$name"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL  $$name  ($(2)/$$name.log)"; \
	        grep -m1 "BENCH FAIL" $$log | sed 's/^/      /'; \
	    fi; \
	done; \
	echo "$(5): $$passed passed, $$failed failed"; \
	[[ $$failed -eq 0 ]]
endef

eco-bench: $(ECO_SIM_BIN)
	$(call eco_runs,$(ECO_SIM_BIN),$(ECO_SIM_DIR),$(ECO_SRC),$(BENCH_RUNS),eco-bench)

# WAIT BETWEEN MERGING LANES
# One bank arbiter alone: a lane between two lanes that merge on every grant waits until the pair leaves the bank.
ECO_WAIT_DIR ?= $(ECO_OUT)/wait
ECO_WAIT_RTL ?= $(ECO_SRC)/rtl

eco-wait: $(ECO_SRC)/patched
	@mkdir -p $(ECO_WAIT_DIR)
	@verilator --binary --timing -j $(ECO_JOBS) -Wno-fatal --assert --top-module fairness_wait_tb \
	    --Mdir $(ECO_WAIT_DIR)/obj -o fairness_wait_tb $(addprefix $(ECO_WAIT_RTL)/,cowes_pkg.sv top/bank_arbiter.sv top/rr_pointer.sv) \
	    $(ECO_SRC)/tb/fairness/fairness_wait_tb.sv >$(ECO_WAIT_DIR)/build.log 2>&1 \
	    || { tail -20 $(ECO_WAIT_DIR)/build.log; exit 1; }
	@$(ECO_WAIT_DIR)/obj/fairness_wait_tb >$(ECO_WAIT_DIR)/run.log 2>&1; grep -v '^- ' $(ECO_WAIT_DIR)/run.log; \
	[[ "$$(grep -v '^- ' $(ECO_WAIT_DIR)/run.log | tail -1)" == "fairness_wait: PASS" ]]

# REGISTERED GRANT LOOP
# The reference cluster carries the same patch, so the check still compares the registered loop with the old one.
ECO_GRANT_REFERENCE ?= $(ECO_SRC)/tests/cases/grant_reference
ECO_GRANT_OUT ?= $(ECO_OUT)/grant_equivalence

eco-grant: $(ECO_SRC)/patched
	GRANT_RTL=$(ECO_SRC)/rtl/top GRANT_REFERENCE=$(ECO_GRANT_REFERENCE) \
	  GRANT_OUT=$(ECO_GRANT_OUT) GRANT_THREADS=$(ECO_JOBS) scripts/grant_equivalence.sh

# SYNTHESIS
# The patched top as the top's flow synthesizes it, the reference of the equivalence check. The frozen views of the
# partition are read, never rebuilt here.
ECO_VIEW_FILES = $(addprefix $(LANE_BANK_VIEWS)/,lane_bank.lef lane_bank_slow.lib lane_bank_fast.lib)

$(ECO_OUT)/synth.hash: $(ECO_SRC)/patched FORCE
	@for view in $(ECO_VIEW_FILES); do \
	  test -s $$view || { echo "eco-synth: FAIL, no partition view $$view; make lane_bank-abstract builds the views"; exit 1; }; \
	done
	$(call eco_stamp,echo '$(COWES_GEMV_DONT_USE)'; sha256sum $(ECO_TOP_RTL) $(ECO_VIEW_FILES) flow/common/synth.tcl \
	  constraints/cowes_gemv_func.sdc; sed -n '1$(COMMA)/^# FLOORPLAN/p' flow/cowes_gemv/config.mk)

$(ECO_OUT)/synth.v: $(ECO_OUT)/synth.hash
	@start=$$SECONDS; \
	$(ECO_ORFS) clean_synth >$(ECO_OUT)/synth.log 2>&1 && $(ECO_ORFS) synth >>$(ECO_OUT)/synth.log 2>&1 \
	  || { tail -30 $(ECO_OUT)/synth.log; echo "eco-synth: FAIL, see $(ECO_OUT)/synth.log"; exit 1; }; \
	cp $(ECO_RESULTS)/1_2_yosys.v $@; \
	echo "eco-synth: $@ in $$((SECONDS - start)) s"

eco-synth: $(ECO_OUT)/synth.v

# SELF-TEST
ECO_SELFTEST_DIR := $(ECO_OUT)/selftest
ECO_UNPATCHED_BIN := $(ECO_SELFTEST_DIR)/obj/cowes_gemv_tb

# A case passes when its command fails and its log holds the expected message.
define eco_expect_failure
	@if $(3) >$(ECO_SELFTEST_DIR)/$(1).log 2>&1; then \
	  echo "eco selftest: FAIL, $(1) passed, see $(ECO_SELFTEST_DIR)/$(1).log"; exit 1; \
	elif ! grep -q '$(2)' $(ECO_SELFTEST_DIR)/$(1).log; then \
	  tail -5 $(ECO_SELFTEST_DIR)/$(1).log; \
	  echo "eco selftest: FAIL, $(1) failed without the message '$(2)'"; exit 1; \
	else \
	  echo "eco selftest: $(1) fails as expected: $$(grep -m1 '$(2)' $(ECO_SELFTEST_DIR)/$(1).log)"; \
	fi
endef

# The patch's bench check on the frozen RTL.
$(ECO_UNPATCHED_BIN): $(BENCH_SOURCES) $(BENCH_INCLUDES) $(ECO_SRC)/patched
	mkdir -p $(ECO_SELFTEST_DIR)
	verilator --binary --timing -j $(ECO_JOBS) -Wno-fatal --assert --top-module cowes_gemv_tb -Itb \
	    --Mdir $(ECO_SELFTEST_DIR)/obj -o cowes_gemv_tb $(BENCH_SOURCES) $(ECO_CHECKS) \
	    >$(ECO_SELFTEST_DIR)/build.log 2>&1 || { tail -30 $(ECO_SELFTEST_DIR)/build.log; exit 1; }

ECO_UNPATCHED_RUNS ?= +test=merge

eco-unpatched-bench: $(ECO_UNPATCHED_BIN)
	$(call eco_runs,$(ECO_UNPATCHED_BIN),$(ECO_SELFTEST_DIR),.,$(ECO_UNPATCHED_RUNS),eco-unpatched-bench)

eco-selftest: $(ECO_UNPATCHED_BIN)
	@rm -rf $(ECO_SELFTEST_DIR)/bad_patch $(ECO_SELFTEST_DIR)/*.log
	@mkdir -p $(ECO_SELFTEST_DIR)/bad_patch
	$(call eco_expect_failure,unpatched_merge,after a grant of lanes,$(MAKE) --no-print-directory eco-unpatched-bench)
	$(call eco_expect_failure,unpatched_wait,served at grant 2$(COMMA) 9 expected,\
	  $(MAKE) --no-print-directory eco-wait ECO_WAIT_RTL=rtl ECO_WAIT_DIR=$(ECO_SELFTEST_DIR)/wait)
	$(call eco_expect_failure,grant_reference_frozen,grant_equivalence: cycle,\
	  $(MAKE) --no-print-directory eco-grant ECO_GRANT_REFERENCE=tests/cases/grant_reference \
	  ECO_GRANT_OUT=$(ECO_SELFTEST_DIR)/grant)
	@sed 's/^-  input  logic \[LANES-1:0\] winner,/-  input  logic [LANES-1:0] winners,/' $(ECO_PATCH) \
	    >$(ECO_SELFTEST_DIR)/bad_patch/fairness.patch
	@! cmp -s $(ECO_PATCH) $(ECO_SELFTEST_DIR)/bad_patch/fairness.patch \
	    || { echo "eco selftest: FAIL, the patch has no winner port to change"; exit 1; }
	$(call eco_expect_failure,patch_not_applying,does not apply cleanly,\
	  $(MAKE) --no-print-directory eco-source ECO_OUT=$(ECO_SELFTEST_DIR)/bad_patch \
	  ECO_PATCH=$(ECO_SELFTEST_DIR)/bad_patch/fairness.patch ECO_DESIGN=$(ECO_SELFTEST_DIR)/bad_patch/design.json)
	$(call eco_expect_failure,views_missing,no partition view,\
	  $(MAKE) --no-print-directory eco-synth LANE_BANK_VIEWS=$(ECO_SELFTEST_DIR)/no_views)
	@echo "eco selftest: PASS, every check failed on its bad input"
