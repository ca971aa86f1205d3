CHECKS_DIR := build/checks

.PHONY: fourstate vt-mix-lane_bank vt-mix-cowes_gemv checks-selftest

# FOUR-STATE SIMULATION
fourstate:
	FOURSTATE_OUT=$(CHECKS_DIR)/fourstate scripts/fourstate.sh $(RTL_FILES) $(SRAM_MODELS)

# VT MIX
VT_MIX_LANE_BANK_ODB ?= $(LANE_BANK_OUT)/placed.odb
VT_MIX_COWES_GEMV_ODB ?= $(COWES_GEMV_OUT)/placed.odb

vt-mix-lane_bank: $(VT_MIX_LANE_BANK_ODB)
	VT_MIX_ODB=$< openroad -no_init -exit -threads 2 scripts/vt_mix.tcl

vt-mix-cowes_gemv: $(VT_MIX_COWES_GEMV_ODB)
	VT_MIX_ODB=$< openroad -no_init -exit -threads 2 scripts/vt_mix.tcl

# SELF-TEST
SELFTEST_DIR := $(CHECKS_DIR)/selftest
SELFTEST_LEF = $(FLOW_HOME)/platforms/asap7/lef
MUTANT_INGRESS := $(SELFTEST_DIR)/act_ingress.sv

# A case passes when its command fails and its log holds the expected message.
define expect_failure
	@if $(3) >$(SELFTEST_DIR)/$(1).log 2>&1; then \
	  echo "selftest: FAIL, $(1) passed, see $(SELFTEST_DIR)/$(1).log"; exit 1; \
	elif ! grep -q '$(2)' $(SELFTEST_DIR)/$(1).log; then \
	  tail -5 $(SELFTEST_DIR)/$(1).log; \
	  echo "selftest: FAIL, $(1) failed without the message '$(2)'"; exit 1; \
	else \
	  echo "selftest: $(1) fails as expected: $$(grep -m1 '$(2)' $(SELFTEST_DIR)/$(1).log)"; \
	fi
endef

# Each made-up database is built from a netlist of unconnected cells.
define selftest_database
	@{ echo 'module $(1);'; \
	  for n in $$(seq $(2)); do echo "  INVx1_ASAP7_75t_R r$$n ();"; done; \
	  for n in $$(seq $(3)); do echo "  INVx1_ASAP7_75t_SL s$$n ();"; done; \
	  echo '  TAPCELL_ASAP7_75t_R t1 ();'; \
	  echo '  DECAPx1_ASAP7_75t_SL d1 ();'; \
	  echo 'endmodule'; } >$(SELFTEST_DIR)/$(1).v
	@printf '%s\n' 'read_lef $(SELFTEST_LEF)/asap7_tech_1x_201209.lef' \
	  'read_lef $(SELFTEST_LEF)/asap7sc7p5t_28_R_1x_220121a.lef' \
	  'read_lef $(SELFTEST_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef' \
	  'read_verilog $(SELFTEST_DIR)/$(1).v' \
	  'link_design $(1)' \
	  'write_db $(SELFTEST_DIR)/$(1).odb' >$(SELFTEST_DIR)/$(1).tcl
	@openroad -no_init -exit -threads 2 $(SELFTEST_DIR)/$(1).tcl >$(SELFTEST_DIR)/$(1)_db.log 2>&1 \
	  || { tail -5 $(SELFTEST_DIR)/$(1)_db.log; exit 1; }
endef

checks-selftest:
	@rm -rf $(SELFTEST_DIR)
	@mkdir -p $(SELFTEST_DIR)

# FOUR-STATE CASES
	@sed "/if (!rst_n) begin/{n;/sweep_wait_q <= 1'b1;/d}" rtl/top/act_ingress.sv >$(MUTANT_INGRESS)
	@! cmp -s rtl/top/act_ingress.sv $(MUTANT_INGRESS) || { echo "selftest: FAIL, act_ingress.sv has no sweep_wait_q reset to remove"; exit 1; }
	$(call expect_failure,fourstate_reset_removed,s_axis_act_tready is x,\
	  FOURSTATE_OUT=$(SELFTEST_DIR)/fourstate scripts/fourstate.sh \
	  $(patsubst rtl/top/act_ingress.sv,$(MUTANT_INGRESS),$(RTL_FILES)) $(SRAM_MODELS))
	$(call expect_failure,fourstate_missing_file,not found,\
	  FOURSTATE_OUT=$(SELFTEST_DIR)/fourstate scripts/fourstate.sh $(RTL_FILES) $(SELFTEST_DIR)/none.sv)
	$(call expect_failure,fourstate_no_simulator,iverilog not found,\
	  FOURSTATE_OUT=$(SELFTEST_DIR)/fourstate IVERILOG=$(SELFTEST_DIR)/none/iverilog scripts/fourstate.sh $(RTL_FILES) $(SRAM_MODELS))

# VT MIX CASES
	$(call selftest_database,vt_slvt,7,3)
	$(call expect_failure,vt_mix_slvt,SLVT share 30.0% above 28%,\
	  VT_MIX_ODB=$(SELFTEST_DIR)/vt_slvt.odb openroad -no_init -exit -threads 2 scripts/vt_mix.tcl)
	$(call selftest_database,vt_empty,0,0)
	$(call expect_failure,vt_mix_no_cells,no standard cells,\
	  VT_MIX_ODB=$(SELFTEST_DIR)/vt_empty.odb openroad -no_init -exit -threads 2 scripts/vt_mix.tcl)
	$(call expect_failure,vt_mix_missing_database,cannot read,\
	  VT_MIX_ODB=$(SELFTEST_DIR)/none.odb openroad -no_init -exit -threads 2 scripts/vt_mix.tcl)
	@echo "selftest: PASS, every check failed on its bad input"

# OPEN-NET CHECK
# scripts/open_nets.tcl, which the top's ECO stages run after their final report, on a small finished block: the
# flow's own example design gcd, built here through the flow (about three minutes on two threads). It must pass on the
# block as routed, and fail on a copy with three nets' wires taken off (tests/cases/open_nets_break.tcl) and on a
# missing SPEF.
OPEN_NETS_SELFTEST_DIR := $(CHECKS_DIR)/open_nets
OPEN_NETS_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk \
  WORK_HOME=$(abspath $(OPEN_NETS_SELFTEST_DIR)/orfs) NUM_CORES=2 \
  OPENROAD_EXE=$(shell command -v openroad) OPENSTA_EXE=$(shell command -v sta) YOSYS_EXE=$(shell command -v yosys)
OPEN_NETS_GCD = $(abspath $(OPEN_NETS_SELFTEST_DIR)/orfs/results/asap7/gcd/base)
OPEN_NETS_RUN = $(OPEN_NETS_ORFS) run RUN_SCRIPT=$(abspath scripts/open_nets.tcl) OPEN_ANNOTATION_TCL=$(abspath scripts/unannotated.tcl)

.PHONY: open-nets-selftest
open-nets-selftest:
	@rm -rf $(OPEN_NETS_SELFTEST_DIR)
	@mkdir -p $(OPEN_NETS_SELFTEST_DIR)
	$(OPEN_NETS_ORFS) >$(OPEN_NETS_SELFTEST_DIR)/gcd.log 2>&1 || { tail -20 $(OPEN_NETS_SELFTEST_DIR)/gcd.log; exit 1; }
	test -s $(OPEN_NETS_GCD)/6_final.odb && test -s $(OPEN_NETS_GCD)/6_final.spef
	$(OPEN_NETS_RUN) RUN_LOG_NAME_STEM=open_nets_routed OPEN_ODB=$(OPEN_NETS_GCD)/6_final.odb OPEN_SPEF=$(OPEN_NETS_GCD)/6_final.spef \
	  >$(OPEN_NETS_SELFTEST_DIR)/routed.log 2>&1
	@grep -q '^open nets: none' $(OPEN_NETS_SELFTEST_DIR)/routed.log \
	  || { tail -20 $(OPEN_NETS_SELFTEST_DIR)/routed.log; echo "open-nets selftest: FAIL, the routed block did not pass"; exit 1; }
	@echo "open-nets selftest: the routed block passes: $$(grep -m1 '^open nets' $(OPEN_NETS_SELFTEST_DIR)/routed.log)"
	$(OPEN_NETS_ORFS) run RUN_SCRIPT=$(abspath tests/cases/open_nets_break.tcl) RUN_LOG_NAME_STEM=open_nets_break \
	  BREAK_ODB=$(OPEN_NETS_GCD)/6_final.odb BREAK_OUT_ODB=$(abspath $(OPEN_NETS_SELFTEST_DIR))/broken.odb \
	  BREAK_OUT_SPEF=$(abspath $(OPEN_NETS_SELFTEST_DIR))/broken.spef >$(OPEN_NETS_SELFTEST_DIR)/break.log 2>&1
	@grep -q '^open_nets_break: done' $(OPEN_NETS_SELFTEST_DIR)/break.log || { tail -20 $(OPEN_NETS_SELFTEST_DIR)/break.log; exit 1; }
	# The flow's run target hides the exit status: a case passes when the log names the fault and lacks the passing line.
	$(OPEN_NETS_RUN) RUN_LOG_NAME_STEM=open_nets_broken OPEN_ODB=$(abspath $(OPEN_NETS_SELFTEST_DIR))/broken.odb \
	  OPEN_SPEF=$(abspath $(OPEN_NETS_SELFTEST_DIR))/broken.spef >$(OPEN_NETS_SELFTEST_DIR)/broken.log 2>&1 || true
	@grep -q '^Error: .*open nets: 3 drivers with loads are not fully extracted' $(OPEN_NETS_SELFTEST_DIR)/broken.log \
	  && ! grep -q '^open nets: none' $(OPEN_NETS_SELFTEST_DIR)/broken.log \
	  || { tail -20 $(OPEN_NETS_SELFTEST_DIR)/broken.log; echo "open-nets selftest: FAIL, three open nets were not found"; exit 1; }
	@echo "open-nets selftest: three open nets fail as expected: $$(grep -m1 '^Error' $(OPEN_NETS_SELFTEST_DIR)/broken.log)"
	$(OPEN_NETS_RUN) RUN_LOG_NAME_STEM=open_nets_no_spef OPEN_ODB=$(OPEN_NETS_GCD)/6_final.odb \
	  OPEN_SPEF=$(abspath $(OPEN_NETS_SELFTEST_DIR))/none.spef >$(OPEN_NETS_SELFTEST_DIR)/no_spef.log 2>&1 || true
	@grep -q '^Error: .*open nets: no file' $(OPEN_NETS_SELFTEST_DIR)/no_spef.log && ! grep -q '^open nets: none' $(OPEN_NETS_SELFTEST_DIR)/no_spef.log \
	  || { tail -20 $(OPEN_NETS_SELFTEST_DIR)/no_spef.log; echo "open-nets selftest: FAIL, a missing SPEF was not an error"; exit 1; }
	@echo "open-nets selftest: a missing SPEF fails as expected: $$(grep -m1 '^Error' $(OPEN_NETS_SELFTEST_DIR)/no_spef.log)"
	@echo "open-nets selftest: PASS"
