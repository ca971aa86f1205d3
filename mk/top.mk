COWES_GEMV_CORES ?= 8
COWES_GEMV_OUT ?= build/cowes_gemv
LANE_BANK_VIEWS ?= $(COWES_GEMV_OUT)/abstract
# The top's flow starts from views of the delivered partition, routed and extracted, the ones that sign-off reads
# (make lane_bank-views). Up to run 29 it started from the partition's clock tree database with placement parasitics,
# so that it need not wait for the partition's routing; the clock latency of the two views is the same (144.8 to
# 182.5 ps rising at SS, record 021), and their data arcs differ by the routed wires.
LANE_BANK_VIEW_ODB ?= $(LANE_BANK_DONE)/final.odb
LANE_BANK_VIEW_PARASITICS ?= extracted
COWES_GEMV_RTL ?= rtl/cowes_pkg.sv \
                  $(sort $(wildcard rtl/lib/*.sv)) \
                  $(sort $(wildcard rtl/top/*.sv)) \
                  rtl/cowes_gemv.sv

# The platform sets DONT_USE_CELLS itself, so only the command line can add DFFHQx4, which has no scan twin.
COWES_GEMV_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS_TOOLS = OPENROAD_EXE=$(shell command -v openroad) \
  OPENSTA_EXE=$(shell command -v sta) \
  YOSYS_EXE=$(shell command -v yosys)

COWES_GEMV_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/cowes_gemv/config.mk) \
  WORK_HOME=$(abspath $(COWES_GEMV_OUT)/orfs) \
  COWES_GEMV_RTL="$(abspath $(COWES_GEMV_RTL))" \
  LANE_BANK_VIEWS=$(abspath $(LANE_BANK_VIEWS)) \
  'DONT_USE_CELLS=$(COWES_GEMV_DONT_USE)' \
  NUM_CORES=$(COWES_GEMV_CORES) \
  $(ORFS_TOOLS)
COWES_GEMV_RESULTS = $(COWES_GEMV_OUT)/orfs/results/asap7/cowes_gemv/base
# The delivered top, which the target scripts, flat timing and the scan simulation take: the finished top, until the
# ECO (make cowes_gemv-eco) keeps every net closed. Its first result (run 45, record 028) left two clock trunk nets
# open. COWES_GEMV_DONE=$(COWES_GEMV_OUT)/eco takes the ECO's result; sign-off takes it with -D layout=build/cowes_gemv/eco/final.
COWES_GEMV_DONE ?= $(COWES_GEMV_OUT)

# A stage runs again only when the hash of its inputs, its section of the configuration and the stage before it changes.
define cowes_gemv_stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { echo '$(COWES_GEMV_DONT_USE)'; sha256sum $(filter-out FORCE,$^) $(1); $(if $(2),sed -n '$(2)' flow/cowes_gemv/config.mk;) } | sha256sum >$$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: lane_bank-abstract cowes_gemv-synth cowes_gemv-floorplan cowes_gemv-place cowes_gemv-cuts cowes_gemv-cts cowes_gemv-grt cowes_gemv-route cowes_gemv-final cowes_gemv-eco cowes_gemv-fairness

# PARTITION VIEWS
# One session for each corner: with several corners loaded, every view gets the slow clock-to-output.
$(LANE_BANK_VIEWS)/views.hash: $(LANE_BANK_VIEW_ODB) FORCE
	$(call cowes_gemv_stamp,flow/abstract/views.tcl constraints/lane_bank_func.sdc flow/lane_bank/config.mk)

$(LANE_BANK_VIEWS)/lane_bank.lef: $(LANE_BANK_VIEWS)/views.hash
	for view in slow:WC fast:BC typical:TC; do \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) run \
	    DESIGN_CONFIG=$(abspath flow/lane_bank/config.mk) \
	    WORK_HOME=$(abspath $(LANE_BANK_VIEWS)/orfs) \
	    CORNER=$${view#*:} NUM_CORES=2 $(ORFS_TOOLS) \
	    RUN_SCRIPT=$(abspath flow/abstract/views.tcl) RUN_LOG_NAME_STEM=views_$${view%:*} \
	    VIEW_ODB=$(abspath $(LANE_BANK_VIEW_ODB)) VIEW_PARASITICS=$(LANE_BANK_VIEW_PARASITICS) VIEW_SDC=$(abspath constraints/lane_bank_func.sdc) \
	    VIEW_OUT=$(abspath $(LANE_BANK_VIEWS)) VIEW_CORNER=$${view%:*} >$(LANE_BANK_VIEWS)/views_$${view%:*}.log 2>&1 || exit 1; \
	  test -s $(LANE_BANK_VIEWS)/lane_bank_$${view%:*}.lib || { echo "no $${view%:*} view, see $(LANE_BANK_VIEWS)/views_$${view%:*}.log"; exit 1; }; \
	done
	touch $@

lane_bank-abstract: $(LANE_BANK_VIEWS)/lane_bank.lef

# SYNTHESIS
$(COWES_GEMV_OUT)/synth.hash: $(LANE_BANK_VIEWS)/views.hash FORCE
	$(call cowes_gemv_stamp,$(COWES_GEMV_RTL) flow/common/synth.tcl constraints/cowes_gemv_func.sdc,1$(COMMA)/^# FLOORPLAN/p)

$(COWES_GEMV_OUT)/synth.odb: $(COWES_GEMV_OUT)/synth.hash $(LANE_BANK_VIEWS)/lane_bank.lef
	$(COWES_GEMV_ORFS) clean_synth
	$(COWES_GEMV_ORFS) synth
	cp $(COWES_GEMV_RESULTS)/1_2_yosys.v $(COWES_GEMV_OUT)/synth.v
	cp $(COWES_GEMV_RESULTS)/1_synth.odb $@

cowes_gemv-synth: $(COWES_GEMV_OUT)/synth.odb

# FLOORPLAN
$(COWES_GEMV_OUT)/floorplan.hash: $(COWES_GEMV_OUT)/synth.hash FORCE
	$(call cowes_gemv_stamp,flow/cowes_gemv/plan.tcl flow/cowes_gemv/die.tcl flow/cowes_gemv/macros.tcl flow/cowes_gemv/pins.tcl flow/cowes_gemv/pdn.tcl flow/cowes_gemv/scan.tcl flow/common/scan_swap.tcl,/^# FLOORPLAN/$(COMMA)/^# PLACEMENT/p)

$(COWES_GEMV_OUT)/floorplan.odb: $(COWES_GEMV_OUT)/floorplan.hash $(COWES_GEMV_OUT)/synth.odb
	$(COWES_GEMV_ORFS) clean_floorplan
	$(COWES_GEMV_ORFS) do-floorplan
	cp $(COWES_GEMV_RESULTS)/2_floorplan.odb $@

cowes_gemv-floorplan: $(COWES_GEMV_OUT)/floorplan.odb

# PLACEMENT
$(COWES_GEMV_OUT)/place.hash: $(COWES_GEMV_OUT)/floorplan.hash FORCE
	$(call cowes_gemv_stamp,flow/cowes_gemv/regions.tcl flow/cowes_gemv/repeaters.tcl flow/cowes_gemv/gather.tcl flow/cowes_gemv/place.tcl flow/common/buffers.tcl,/^# PLACEMENT/$(COMMA)/^# CLOCK TREE/p)

$(COWES_GEMV_OUT)/placed.odb: $(COWES_GEMV_OUT)/place.hash $(COWES_GEMV_OUT)/floorplan.odb
	$(COWES_GEMV_ORFS) clean_place
	$(COWES_GEMV_ORFS) do-place
	cp $(COWES_GEMV_RESULTS)/3_3_place_gp.odb $(COWES_GEMV_OUT)/global_placed.odb
	cp $(COWES_GEMV_RESULTS)/3_place.odb $@
	cp $(COWES_GEMV_RESULTS)/3_place.sdc $(COWES_GEMV_OUT)/placed.sdc

cowes_gemv-place: $(COWES_GEMV_OUT)/placed.odb

# ROUTING CUTS
cowes_gemv-cuts: $(COWES_GEMV_OUT)/placed.odb
	CUTS_ODB=$< openroad -no_init -exit -threads 2 flow/cowes_gemv/cuts.tcl

# CLOCK TREE
$(COWES_GEMV_OUT)/cts.hash: $(COWES_GEMV_OUT)/place.hash FORCE
	$(call cowes_gemv_stamp,flow/cowes_gemv/cts_pre.tcl flow/cowes_gemv/cts_post.tcl,/^# CLOCK TREE/$(COMMA)/^# ROUTING/p)

$(COWES_GEMV_OUT)/cts.odb: $(COWES_GEMV_OUT)/cts.hash $(COWES_GEMV_OUT)/placed.odb
	$(COWES_GEMV_ORFS) clean_cts
	$(COWES_GEMV_ORFS) do-cts
	cp $(COWES_GEMV_RESULTS)/4_cts.odb $@
	cp $(COWES_GEMV_RESULTS)/4_cts.sdc $(COWES_GEMV_OUT)/cts.sdc

cowes_gemv-cts: $(COWES_GEMV_OUT)/cts.odb

# ROUTING
# The trunk's own route has a stamp of its own (its script and the settings that it reads), so that a change to the
# global route's hooks does not route the trunk again.
$(COWES_GEMV_OUT)/trunk.hash: $(COWES_GEMV_OUT)/cts.hash FORCE
	$(call cowes_gemv_stamp,flow/cowes_gemv/trunk_route.tcl,/^export \(MIN_ROUTING_LAYER\|MAX_ROUTING_LAYER\|TRUNK_ROUTE_PASSES\) /p)

# Global routing stops on overflow, before detailed routing starts.
$(COWES_GEMV_OUT)/route.hash: $(COWES_GEMV_OUT)/trunk.hash FORCE
	$(call cowes_gemv_stamp,flow/cowes_gemv/fill.tcl flow/cowes_gemv/grt_pre.tcl flow/cowes_gemv/grt_post.tcl,/^# ROUTING/$(COMMA)$$p)

# The designed clock trunk is routed in detail on its own first, so that it holds its tracks in the middle channel
# (flow/cowes_gemv/trunk_route.tcl); the flow's global route then starts from that database in place of the tree's.
$(COWES_GEMV_OUT)/trunk_routed.odb: $(COWES_GEMV_OUT)/trunk.hash $(COWES_GEMV_OUT)/cts.odb
	$(COWES_GEMV_ORFS) run RUN_SCRIPT=$(abspath flow/cowes_gemv/trunk_route.tcl) RUN_LOG_NAME_STEM=4_2_trunk_route \
	  TRUNK_ODB=$(abspath $(COWES_GEMV_OUT)/cts.odb) TRUNK_SDC=$(abspath $(COWES_GEMV_OUT)/cts.sdc) \
	  TRUNK_OUT=$(abspath $@.new) >$(COWES_GEMV_OUT)/trunk_route.log 2>&1 || { tail -20 $(COWES_GEMV_OUT)/trunk_route.log; exit 1; }
	grep '^trunk: ' $(COWES_GEMV_OUT)/trunk_route.log | head -3
	mv $@.new $@

# Global routing alone (make cowes_gemv-grt) is where a floorplan is judged, before detailed routing starts.
$(COWES_GEMV_OUT)/global_routed.odb: $(COWES_GEMV_OUT)/route.hash $(COWES_GEMV_OUT)/trunk_routed.odb
	$(COWES_GEMV_ORFS) clean_route
	cp $(COWES_GEMV_OUT)/trunk_routed.odb $(COWES_GEMV_RESULTS)/4_cts.odb
	$(COWES_GEMV_ORFS) do-5_1_grt
	TRUNK_CHECK_ODB=$(COWES_GEMV_RESULTS)/5_1_grt.odb openroad -no_init -exit scripts/trunk_wires.tcl >$(COWES_GEMV_OUT)/trunk_wires_grt.log 2>&1 || { cat $(COWES_GEMV_OUT)/trunk_wires_grt.log; exit 1; }
	grep '^trunk wires: [0-9]' $(COWES_GEMV_OUT)/trunk_wires_grt.log
	cp $(COWES_GEMV_RESULTS)/5_1_grt.odb $@

cowes_gemv-grt: $(COWES_GEMV_OUT)/global_routed.odb

$(COWES_GEMV_OUT)/routed.odb: $(COWES_GEMV_OUT)/global_routed.odb
	$(COWES_GEMV_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	TRUNK_CHECK_ODB=$(COWES_GEMV_RESULTS)/5_route.odb openroad -no_init -exit scripts/trunk_wires.tcl >$(COWES_GEMV_OUT)/trunk_wires_route.log 2>&1 || { cat $(COWES_GEMV_OUT)/trunk_wires_route.log; exit 1; }
	grep '^trunk wires: [0-9]' $(COWES_GEMV_OUT)/trunk_wires_route.log
	cp $(COWES_GEMV_RESULTS)/5_route.odb $@
	cp $(COWES_GEMV_RESULTS)/5_route.sdc $(COWES_GEMV_OUT)/routed.sdc

cowes_gemv-route: $(COWES_GEMV_OUT)/routed.odb

# FINISHING
# ASAP7 has one set of extraction rules, so a single SPEF serves the slow and the fast corner.
LANE_BANK_GDS ?= $(LANE_BANK_DONE)/final.gds

$(COWES_GEMV_OUT)/final.odb: $(COWES_GEMV_OUT)/routed.odb $(LANE_BANK_GDS)
	$(COWES_GEMV_ORFS) clean_finish
	$(COWES_GEMV_ORFS) do-finish LANE_BANK_GDS=$(abspath $(LANE_BANK_GDS))
	$(COWES_GEMV_ORFS) do-gds LANE_BANK_GDS=$(abspath $(LANE_BANK_GDS))
	cp $(COWES_GEMV_RESULTS)/6_final.gds $(COWES_GEMV_OUT)/final.gds
	cp $(COWES_GEMV_RESULTS)/6_final.v $(COWES_GEMV_OUT)/final.v
	cp $(COWES_GEMV_RESULTS)/6_final.sdc $(COWES_GEMV_OUT)/final.sdc
	cp $(COWES_GEMV_RESULTS)/6_final.spef $(COWES_GEMV_OUT)/final.spef
	cp $(COWES_GEMV_RESULTS)/6_final.odb $@

cowes_gemv-final: $(COWES_GEMV_OUT)/final.odb

# ECO
# The last fixes on the finished top (flow/cowes_gemv/eco.tcl): hold repair at the fast corner on the extracted
# parasitics, then more detailed-route passes on the routed database, finished again as the ORFS variant eco, in
# build/cowes_gemv/eco/. The stage stops when a net is left open (a driver with loads only partly extracted in the
# flow's final report, scripts/open_nets.tcl). COWES_GEMV_ECO_ROUTE_PASSES is the router's last pass,
# counted from 0 as DETAILED_ROUTE_END_ITERATION is: 3 gives four passes. On run 44's routed top the router's first
# pass alone, with no edit, took its 19,330 violations to 18,526 in 24 minutes on 10 threads (scratch run, record 028).
COWES_GEMV_ECO = $(COWES_GEMV_OUT)/eco
COWES_GEMV_ECO_RESULTS = $(COWES_GEMV_OUT)/orfs/results/asap7/cowes_gemv/eco
COWES_GEMV_ECO_ROUTE_PASSES ?= 3
COWES_GEMV_ECO_HOLD_REPAIR ?= 1
COWES_GEMV_ECO_HOLD_MARGIN ?= 5
COWES_GEMV_ECO_HOLD_BUFFER_PERCENT ?= 1
COWES_GEMV_ECO_SETTINGS = $(COWES_GEMV_ECO_ROUTE_PASSES) $(COWES_GEMV_ECO_HOLD_REPAIR) $(COWES_GEMV_ECO_HOLD_MARGIN) $(COWES_GEMV_ECO_HOLD_BUFFER_PERCENT)

$(COWES_GEMV_OUT)/eco.hash: $(COWES_GEMV_OUT)/route.hash FORCE
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { cat $(COWES_GEMV_OUT)/route.hash; echo '$(COWES_GEMV_ECO_SETTINGS)'; sha256sum flow/cowes_gemv/eco.tcl scripts/open_nets.tcl scripts/unannotated.tcl $(LANE_BANK_GDS); } | sha256sum >$$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(COWES_GEMV_ECO)/final.odb: $(COWES_GEMV_OUT)/eco.hash $(COWES_GEMV_OUT)/final.odb
	@mkdir -p $(COWES_GEMV_ECO) $(COWES_GEMV_ECO_RESULTS)
	rm -f $(COWES_GEMV_ECO_RESULTS)/6_1_fill.odb $(COWES_GEMV_ECO_RESULTS)/6_final.*
	$(COWES_GEMV_ORFS) run RUN_SCRIPT=$(abspath flow/cowes_gemv/eco.tcl) RUN_LOG_NAME_STEM=eco FLOW_VARIANT=eco \
	  ECO_IN=$(abspath $(COWES_GEMV_RESULTS)/6_1_fill.odb) ECO_SDC=$(abspath $(COWES_GEMV_OUT)/final.sdc) \
	  ECO_SPEF=$(abspath $(COWES_GEMV_OUT)/final.spef) ECO_OUT=$(abspath $(COWES_GEMV_ECO_RESULTS)/6_1_fill.odb) \
	  ECO_OUT_SDC=$(abspath $(COWES_GEMV_ECO_RESULTS)/6_1_fill.sdc) ECO_OUT_DIR=$(abspath $(COWES_GEMV_ECO)) \
	  ECO_LOG=$(abspath $(COWES_GEMV_ECO)/eco.log) ECO_ROUTE_PASSES=$(COWES_GEMV_ECO_ROUTE_PASSES) \
	  ECO_HOLD_REPAIR=$(COWES_GEMV_ECO_HOLD_REPAIR) ECO_HOLD_MARGIN=$(COWES_GEMV_ECO_HOLD_MARGIN) \
	  ECO_HOLD_BUFFER_PERCENT=$(COWES_GEMV_ECO_HOLD_BUFFER_PERCENT) >$(COWES_GEMV_ECO)/eco.log 2>&1
	# The flow's run target pipes the tool through tee, which hides its exit status: the stage looks for its last line.
	grep -q '^eco: done' $(COWES_GEMV_ECO)/eco.log || { tail -20 $(COWES_GEMV_ECO)/eco.log; exit 1; }
	test -s $(COWES_GEMV_ECO_RESULTS)/6_1_fill.odb
	$(COWES_GEMV_ORFS) FLOW_VARIANT=eco do-6_report LANE_BANK_GDS=$(abspath $(LANE_BANK_GDS))
	$(COWES_GEMV_ORFS) run RUN_SCRIPT=$(abspath scripts/open_nets.tcl) RUN_LOG_NAME_STEM=open_nets FLOW_VARIANT=eco \
	  OPEN_ODB=$(abspath $(COWES_GEMV_ECO_RESULTS)/6_final.odb) OPEN_SPEF=$(abspath $(COWES_GEMV_ECO_RESULTS)/6_final.spef) \
	  OPEN_ANNOTATION_TCL=$(abspath scripts/unannotated.tcl) >$(COWES_GEMV_ECO)/open_nets.log 2>&1
	grep -q '^open nets: none' $(COWES_GEMV_ECO)/open_nets.log || { grep '^open nets\|^Error' $(COWES_GEMV_ECO)/open_nets.log | head -24; exit 1; }
	$(COWES_GEMV_ORFS) FLOW_VARIANT=eco do-gds LANE_BANK_GDS=$(abspath $(LANE_BANK_GDS))
	cp $(COWES_GEMV_ECO_RESULTS)/6_final.gds $(COWES_GEMV_ECO)/final.gds
	cp $(COWES_GEMV_ECO_RESULTS)/6_final.v $(COWES_GEMV_ECO)/final.v
	# The variant has no routed stage, whose SDC the flow's finishing takes: the ECO writes its own.
	cp $(COWES_GEMV_ECO_RESULTS)/6_1_fill.sdc $(COWES_GEMV_ECO)/final.sdc
	cp $(COWES_GEMV_ECO_RESULTS)/6_final.spef $(COWES_GEMV_ECO)/final.spef
	cp $(COWES_GEMV_ECO_RESULTS)/6_final.odb $@

cowes_gemv-eco: $(COWES_GEMV_ECO)/final.odb

# FAIRNESS ECO
# The second revision on the delivered top (flow/cowes_gemv/fairness.tcl): each bank's round-robin pointer logic is
# replaced by its cells from the patched synthesis (make eco-synth, mk/eco.mk), the pointer's flops stay, the touched
# nets are routed again, and the result is finished as the ORFS variant fairness in build/cowes_gemv/fairness/.
# COWES_GEMV_FAIRNESS_ROUTE_PASSES is the router's last pass, counted from 0 as DETAILED_ROUTE_END_ITERATION is. On a
# routed database the router's passes 0 to 2 route only the nets without wires, the ECO's, and keep every other wire;
# from pass 3 on it reworks every region with a violation, which on this top is the whole middle channel. The default,
# 2, is the three passes of the first kind. The stage stops when a driver with loads is not fully extracted in the
# flow's final report (scripts/open_nets.tcl, a session of its own).
COWES_GEMV_FAIRNESS = $(COWES_GEMV_OUT)/fairness
COWES_GEMV_FAIRNESS_RESULTS = $(COWES_GEMV_OUT)/orfs/results/asap7/cowes_gemv/fairness
COWES_GEMV_FAIRNESS_ROUTE_PASSES ?= 2
# The patched synthesis of mk/eco.mk, which is read after this file.
ECO_OUT ?= build/eco_fairness

$(COWES_GEMV_OUT)/fairness.hash: $(COWES_GEMV_OUT)/route.hash FORCE
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { cat $(COWES_GEMV_OUT)/route.hash; echo '$(COWES_GEMV_FAIRNESS_ROUTE_PASSES)'; sha256sum flow/cowes_gemv/fairness.tcl scripts/fairness_map.py scripts/open_nets.tcl scripts/unannotated.tcl $(ECO_OUT)/synth.v $(LANE_BANK_GDS); } | sha256sum >$$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(COWES_GEMV_FAIRNESS)/final.odb: $(COWES_GEMV_OUT)/fairness.hash $(COWES_GEMV_DONE)/final.odb $(ECO_OUT)/synth.v
	@mkdir -p $(COWES_GEMV_FAIRNESS) $(COWES_GEMV_FAIRNESS_RESULTS)
	rm -f $(COWES_GEMV_FAIRNESS_RESULTS)/6_1_fill.odb $(COWES_GEMV_FAIRNESS_RESULTS)/6_final.*
	python3 scripts/fairness_map.py $(COWES_GEMV_OUT)/synth.v $(ECO_OUT)/synth.v $(COWES_GEMV_FAIRNESS)/fairness_map.tcl
	$(COWES_GEMV_ORFS) run RUN_SCRIPT=$(abspath flow/cowes_gemv/fairness.tcl) RUN_LOG_NAME_STEM=fairness FLOW_VARIANT=fairness \
	  FAIR_IN=$(abspath $(COWES_GEMV_RESULTS)/6_1_fill.odb) FAIR_SDC=$(abspath $(COWES_GEMV_DONE)/final.sdc) \
	  FAIR_SPEF=$(abspath $(COWES_GEMV_DONE)/final.spef) FAIR_MAP=$(abspath $(COWES_GEMV_FAIRNESS)/fairness_map.tcl) \
	  FAIR_OUT=$(abspath $(COWES_GEMV_FAIRNESS_RESULTS)/6_1_fill.odb) FAIR_OUT_SDC=$(abspath $(COWES_GEMV_FAIRNESS_RESULTS)/6_1_fill.sdc) \
	  FAIR_OUT_DIR=$(abspath $(COWES_GEMV_FAIRNESS)) FAIR_LOG=$(abspath $(COWES_GEMV_FAIRNESS)/fairness.log) \
	  FAIR_ROUTE_PASSES=$(COWES_GEMV_FAIRNESS_ROUTE_PASSES) >$(COWES_GEMV_FAIRNESS)/fairness.log 2>&1
	# The flow's run target pipes the tool through tee, which hides its exit status: the stage looks for its last line.
	grep -q '^fairness: done' $(COWES_GEMV_FAIRNESS)/fairness.log || { tail -20 $(COWES_GEMV_FAIRNESS)/fairness.log; exit 1; }
	grep '^fairness: [0-9]' $(COWES_GEMV_FAIRNESS)/fairness.log
	$(COWES_GEMV_ORFS) FLOW_VARIANT=fairness do-6_report LANE_BANK_GDS=$(abspath $(LANE_BANK_GDS))
	$(COWES_GEMV_ORFS) run RUN_SCRIPT=$(abspath scripts/open_nets.tcl) RUN_LOG_NAME_STEM=open_nets FLOW_VARIANT=fairness \
	  OPEN_ODB=$(abspath $(COWES_GEMV_FAIRNESS_RESULTS)/6_final.odb) OPEN_SPEF=$(abspath $(COWES_GEMV_FAIRNESS_RESULTS)/6_final.spef) \
	  OPEN_ANNOTATION_TCL=$(abspath scripts/unannotated.tcl) >$(COWES_GEMV_FAIRNESS)/open_nets.log 2>&1
	grep -q '^open nets: none' $(COWES_GEMV_FAIRNESS)/open_nets.log || { grep '^open nets\|^Error' $(COWES_GEMV_FAIRNESS)/open_nets.log | head -24; exit 1; }
	$(COWES_GEMV_ORFS) FLOW_VARIANT=fairness do-gds LANE_BANK_GDS=$(abspath $(LANE_BANK_GDS))
	cp $(COWES_GEMV_FAIRNESS_RESULTS)/6_final.gds $(COWES_GEMV_FAIRNESS)/final.gds
	cp $(COWES_GEMV_FAIRNESS_RESULTS)/6_final.v $(COWES_GEMV_FAIRNESS)/final.v
	cp $(COWES_GEMV_FAIRNESS_RESULTS)/6_1_fill.sdc $(COWES_GEMV_FAIRNESS)/final.sdc
	cp $(COWES_GEMV_FAIRNESS_RESULTS)/6_final.spef $(COWES_GEMV_FAIRNESS)/final.spef
	cp $(COWES_GEMV_FAIRNESS_RESULTS)/6_final.odb $@

cowes_gemv-fairness: $(COWES_GEMV_FAIRNESS)/final.odb
