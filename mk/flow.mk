FLOW_HOME ?= /opt/orfs/flow
LANE_BANK_CORES ?= 8
LANE_BANK_OUT ?= build/lane_bank

# Synthesis reads the list in the configuration, or LANE_BANK_RTL given on the command line. The hash takes every file it may name.
LANE_BANK_SOURCES = $(or $(LANE_BANK_RTL),rtl/cowes_pkg.sv rtl/lane_bank.sv $(sort $(wildcard rtl/lib/*.sv rtl/bank/*.sv rtl/lane/*.sv)))

# The platform sets DONT_USE_CELLS itself, so only the command line can add DFFHQx4, which has no scan twin.
LANE_BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

LANE_BANK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/lane_bank/config.mk) \
  WORK_HOME=$(abspath $(LANE_BANK_OUT)/orfs) \
  'DONT_USE_CELLS=$(LANE_BANK_DONT_USE)' \
  NUM_CORES=$(LANE_BANK_CORES) \
  OPENROAD_EXE=$(shell command -v openroad) \
  OPENSTA_EXE=$(shell command -v sta) \
  YOSYS_EXE=$(shell command -v yosys)
LANE_BANK_RESULTS = $(LANE_BANK_OUT)/orfs/results/asap7/lane_bank/base
COMMA = ,

# A stage runs again only when the hash of its inputs, its section of the configuration and the stage before it changes.
define lane_bank_stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { echo '$(LANE_BANK_DONT_USE)'; sha256sum $(filter-out FORCE,$^) $(1); sed -n '$(2)' flow/lane_bank/config.mk; } | sha256sum >$$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: lane_bank-synth lane_bank-floorplan lane_bank-place lane_bank-cts lane_bank-route lane_bank-eco lane_bank-final lane_bank-views lane_bank-check FORCE
FORCE:

# SYNTHESIS
$(LANE_BANK_OUT)/synth.hash: FORCE
	$(call lane_bank_stamp,$(LANE_BANK_SOURCES) flow/common/synth.tcl constraints/lane_bank_func.sdc,1$(COMMA)/^# FLOORPLAN/p)

$(LANE_BANK_OUT)/synth.odb: $(LANE_BANK_OUT)/synth.hash
	$(LANE_BANK_ORFS) clean_synth
	$(LANE_BANK_ORFS) synth
	cp $(LANE_BANK_RESULTS)/1_2_yosys.v $(LANE_BANK_OUT)/synth.v
	cp $(LANE_BANK_RESULTS)/1_synth.odb $@

lane_bank-synth: $(LANE_BANK_OUT)/synth.odb

# FLOORPLAN
$(LANE_BANK_OUT)/floorplan.hash: $(LANE_BANK_OUT)/synth.hash FORCE
	$(call lane_bank_stamp,flow/lane_bank/macros.tcl flow/lane_bank/pins.tcl flow/lane_bank/pdn.tcl flow/common/scan_swap.tcl,/^# FLOORPLAN/$(COMMA)/^# PLACEMENT/p)

$(LANE_BANK_OUT)/floorplan.odb: $(LANE_BANK_OUT)/floorplan.hash $(LANE_BANK_OUT)/synth.odb
	$(LANE_BANK_ORFS) clean_floorplan
	$(LANE_BANK_ORFS) do-floorplan
	cp $(LANE_BANK_RESULTS)/2_floorplan.odb $@

lane_bank-floorplan: $(LANE_BANK_OUT)/floorplan.odb

# PLACEMENT
$(LANE_BANK_OUT)/place.hash: $(LANE_BANK_OUT)/floorplan.hash FORCE
	$(call lane_bank_stamp,flow/common/scan_stitch.tcl flow/common/buffers.tcl,/^# PLACEMENT/$(COMMA)/^# CLOCK TREE/p)

$(LANE_BANK_OUT)/placed.odb: $(LANE_BANK_OUT)/place.hash $(LANE_BANK_OUT)/floorplan.odb
	$(LANE_BANK_ORFS) clean_place
	$(LANE_BANK_ORFS) do-place
	cp $(LANE_BANK_RESULTS)/3_3_place_gp.odb $(LANE_BANK_OUT)/global_placed.odb
	cp $(LANE_BANK_RESULTS)/3_place.odb $@
	cp $(LANE_BANK_RESULTS)/3_place.sdc $(LANE_BANK_OUT)/placed.sdc

lane_bank-place: $(LANE_BANK_OUT)/placed.odb

# CLOCK TREE
$(LANE_BANK_OUT)/cts.hash: $(LANE_BANK_OUT)/place.hash FORCE
	$(call lane_bank_stamp,flow/lane_bank/cts_pre.tcl flow/lane_bank/cts_post.tcl constraints/lane_bank_func.sdc,/^# CLOCK TREE/$(COMMA)/^# ROUTING/p)

$(LANE_BANK_OUT)/cts.odb: $(LANE_BANK_OUT)/cts.hash $(LANE_BANK_OUT)/placed.odb
	$(LANE_BANK_ORFS) clean_cts
	$(LANE_BANK_ORFS) do-cts
	cp $(LANE_BANK_RESULTS)/4_cts.odb $@
	cp $(LANE_BANK_RESULTS)/4_cts.sdc $(LANE_BANK_OUT)/cts.sdc

lane_bank-cts: $(LANE_BANK_OUT)/cts.odb

# ROUTING
# Global routing stops on overflow, before detailed routing starts.
$(LANE_BANK_OUT)/route.hash: $(LANE_BANK_OUT)/cts.hash FORCE
	$(call lane_bank_stamp,flow/lane_bank/fill.tcl,/^# ROUTING/$(COMMA)$$p)

$(LANE_BANK_OUT)/routed.odb: $(LANE_BANK_OUT)/route.hash $(LANE_BANK_OUT)/cts.odb
	$(LANE_BANK_ORFS) clean_route
	$(LANE_BANK_ORFS) do-5_1_grt
	cp $(LANE_BANK_RESULTS)/5_1_grt.odb $(LANE_BANK_OUT)/global_routed.odb
	$(LANE_BANK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(LANE_BANK_RESULTS)/5_route.odb $@
	cp $(LANE_BANK_RESULTS)/5_route.sdc $(LANE_BANK_OUT)/routed.sdc

lane_bank-route: $(LANE_BANK_OUT)/routed.odb

# ECO
# Last fixes on the finished partition (flow/lane_bank/eco.tcl), routed incrementally and finished again as the ORFS
# variant eco. Its result stands in build/lane_bank/eco/ until it is judged. Its route has not converged yet: the
# router's passes rework every region of the block, so one buffer costs about a full detailed route (run 25: 805 and
# 612 violations after two passes; run 30: 790 and 675, and untouched pins lost their access points, DRT-1231). The
# chain's views, sign-off and the top therefore take the finished partition.
LANE_BANK_ECO = $(LANE_BANK_OUT)/eco
LANE_BANK_ECO_RESULTS = $(LANE_BANK_OUT)/orfs/results/asap7/lane_bank/eco
LANE_BANK_ECO_ROUTE_PASSES ?= 64
LANE_BANK_ECO_HOLD_MARGIN ?= 5
LANE_BANK_ECO_REROUTE_NETS ?=
LANE_BANK_ECO_FULL_ROUTE ?= 1
LANE_BANK_ECO_SETTINGS = $(LANE_BANK_ECO_ROUTE_PASSES) $(LANE_BANK_ECO_HOLD_MARGIN) '$(LANE_BANK_ECO_REROUTE_NETS)' $(LANE_BANK_ECO_FULL_ROUTE)
$(LANE_BANK_OUT)/eco.hash: $(LANE_BANK_OUT)/route.hash FORCE
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { cat $(LANE_BANK_OUT)/route.hash; echo "$(LANE_BANK_ECO_SETTINGS)"; sha256sum flow/lane_bank/eco.tcl scripts/def_trim_stubs.py; } | sha256sum >$$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(LANE_BANK_ECO)/final.odb: $(LANE_BANK_OUT)/eco.hash $(LANE_BANK_OUT)/final.odb
	@mkdir -p $(LANE_BANK_ECO) $(LANE_BANK_ECO_RESULTS)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) run \
	  DESIGN_CONFIG=$(abspath flow/lane_bank/config.mk) \
	  WORK_HOME=$(abspath $(LANE_BANK_OUT)/orfs) \
	  'DONT_USE_CELLS=$(LANE_BANK_DONT_USE)' \
	  NUM_CORES=$(LANE_BANK_CORES) \
	  OPENROAD_EXE=$(shell command -v openroad) OPENSTA_EXE=$(shell command -v sta) YOSYS_EXE=$(shell command -v yosys) \
	  RUN_SCRIPT=$(abspath flow/lane_bank/eco.tcl) RUN_LOG_NAME_STEM=eco \
	  ECO_IN=$(abspath $(LANE_BANK_RESULTS)/6_1_fill.odb) ECO_SDC=$(abspath $(LANE_BANK_OUT)/final.sdc) \
	  ECO_SPEF=$(abspath $(LANE_BANK_OUT)/final.spef) ECO_OUT=$(abspath $(LANE_BANK_ECO_RESULTS)/6_1_fill.odb) \
	  ECO_OUT_SDC=$(abspath $(LANE_BANK_ECO_RESULTS)/6_1_fill.sdc) ECO_OUT_DIR=$(abspath $(LANE_BANK_ECO)) \
	  ECO_PORT_BUFFER=BUFx4_ASAP7_75t_L ECO_CLOCK_PORTS=core_clk ECO_ROUTE_PASSES=$(LANE_BANK_ECO_ROUTE_PASSES) ECO_HOLD_MARGIN=$(LANE_BANK_ECO_HOLD_MARGIN) 'ECO_REROUTE_NETS=$(LANE_BANK_ECO_REROUTE_NETS)' ECO_FULL_ROUTE=$(LANE_BANK_ECO_FULL_ROUTE) \
	  >$(LANE_BANK_ECO)/eco.log 2>&1
	$(LANE_BANK_ORFS) FLOW_VARIANT=eco do-6_report
	python3 scripts/def_trim_stubs.py $(LANE_BANK_ECO_RESULTS)/6_final.def
	$(LANE_BANK_ORFS) FLOW_VARIANT=eco do-gds
	cp $(LANE_BANK_ECO_RESULTS)/6_final.gds $(LANE_BANK_ECO)/final.gds
	cp $(LANE_BANK_ECO_RESULTS)/6_final.v $(LANE_BANK_ECO)/final.v
	# The variant has no routed stage, whose SDC the flow's finishing takes: the ECO writes its own.
	cp $(LANE_BANK_ECO_RESULTS)/6_1_fill.sdc $(LANE_BANK_ECO)/final.sdc
	cp $(LANE_BANK_ECO_RESULTS)/6_final.spef $(LANE_BANK_ECO)/final.spef
	cp $(LANE_BANK_ECO_RESULTS)/6_final.odb $@

lane_bank-eco: $(LANE_BANK_ECO)/final.odb

# DELIVERED PARTITION
# The partition that the sign-off views, the top's abstract and GDS, the scan simulation and the level scripts take:
# the ECO's result (run 33, record 021). LANE_BANK_DONE=$(LANE_BANK_OUT) takes the finished partition before it.
LANE_BANK_DONE ?= $(LANE_BANK_ECO)

# FINISHING
$(LANE_BANK_OUT)/final.odb: $(LANE_BANK_OUT)/routed.odb
	$(LANE_BANK_ORFS) clean_finish
	$(LANE_BANK_ORFS) do-finish
	$(LANE_BANK_ORFS) do-gds
	cp $(LANE_BANK_RESULTS)/6_final.gds $(LANE_BANK_OUT)/final.gds
	cp $(LANE_BANK_RESULTS)/6_final.v $(LANE_BANK_OUT)/final.v
	cp $(LANE_BANK_RESULTS)/6_final.sdc $(LANE_BANK_OUT)/final.sdc
	cp $(LANE_BANK_RESULTS)/6_final.spef $(LANE_BANK_OUT)/final.spef
	cp $(LANE_BANK_RESULTS)/6_final.odb $@

lane_bank-final: $(LANE_BANK_OUT)/final.odb

# SIGN-OFF VIEWS
# One session for each corner: with several corners loaded, every view gets the slow clock-to-output.
LANE_BANK_SIGNOFF_VIEWS = $(LANE_BANK_OUT)/views

$(LANE_BANK_SIGNOFF_VIEWS)/views.hash: $(LANE_BANK_DONE)/final.odb FORCE
	$(call lane_bank_stamp,flow/abstract/views.tcl constraints/lane_bank_func.sdc,1$(COMMA)$$p)

$(LANE_BANK_SIGNOFF_VIEWS)/lane_bank.lef: $(LANE_BANK_SIGNOFF_VIEWS)/views.hash
	@mkdir -p $(dir $@)
	for view in slow:WC fast:BC typical:TC; do \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) run \
	    DESIGN_CONFIG=$(abspath flow/lane_bank/config.mk) \
	    WORK_HOME=$(abspath $(LANE_BANK_SIGNOFF_VIEWS)/orfs) \
	    CORNER=$${view#*:} NUM_CORES=2 \
	    OPENROAD_EXE=$(shell command -v openroad) OPENSTA_EXE=$(shell command -v sta) YOSYS_EXE=$(shell command -v yosys) \
	    RUN_SCRIPT=$(abspath flow/abstract/views.tcl) RUN_LOG_NAME_STEM=views_$${view%:*} \
	    VIEW_ODB=$(abspath $(LANE_BANK_DONE)/final.odb) VIEW_PARASITICS=extracted VIEW_SDC=$(abspath constraints/lane_bank_func.sdc) \
	    VIEW_OUT=$(abspath $(LANE_BANK_SIGNOFF_VIEWS)) VIEW_CORNER=$${view%:*} >$(LANE_BANK_SIGNOFF_VIEWS)/views_$${view%:*}.log 2>&1 || exit 1; \
	  test -s $(LANE_BANK_SIGNOFF_VIEWS)/lane_bank_$${view%:*}.lib || { echo "no $${view%:*} view, see $(LANE_BANK_SIGNOFF_VIEWS)/views_$${view%:*}.log"; exit 1; }; \
	done
	touch $@

lane_bank-views: $(LANE_BANK_SIGNOFF_VIEWS)/lane_bank.lef

# CHECKS
lane_bank-check: $(LANE_BANK_OUT)/placed.odb
	CHECK_ODB=$< CHECK_CONFIG=flow/lane_bank/config.mk openroad -no_init -exit -threads 2 scripts/check_floorplan.tcl
