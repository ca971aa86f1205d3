ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE := $(ROOT)/flow/cowes_gemv
COMMON := $(ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = cowes_gemv
export DESIGN_NICKNAME = cowes_gemv

# DESIGN
# lane_bank is a black box, taken from its Liberty view.
COWES_GEMV_RTL ?= $(ROOT)/rtl/cowes_pkg.sv \
                  $(sort $(wildcard $(ROOT)/rtl/lib/*.sv)) \
                  $(sort $(wildcard $(ROOT)/rtl/top/*.sv)) \
                  $(ROOT)/rtl/cowes_gemv.sv
export VERILOG_FILES = $(COWES_GEMV_RTL)
export SDC_FILE = $(ROOT)/constraints/cowes_gemv_func.sdc
# Every stage times the functional mode with scan shift and the test overrides held off. The scan enable reaches over
# 10,000 pins through a buffer chain of about 2.7 ns, which the shift clock allows and the functional clock does not.
export HOLD_TEST_PINS = 1

LANE_BANK_VIEWS ?= $(ROOT)/build/cowes_gemv/abstract
export ADDITIONAL_LEFS = $(LANE_BANK_VIEWS)/lane_bank.lef
export ADDITIONAL_LIBS = $(LANE_BANK_VIEWS)/lane_bank_slow.lib

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_BANK_VIEWS)/lane_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_BANK_VIEWS)/lane_bank_fast.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(COMMON)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# -nofsm keeps the RTL's state encodings, so that sign-off's register pairing finds every state register.
export SYNTH_ARGS = -noabc -nofsm
export ADDER_MAP_FILE =
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(HERE)/die.tcl
export WEST_BAND = 16
export EAST_MARGIN = 4
export BAND = 32
export CHANNEL = 12
export MACRO_PLACEMENT_TCL = $(HERE)/macros.tcl
# The rows stop 1.08 um short of the partitions, which keeps the top's cells off them and clear of their edge pins.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(HERE)/pins.tcl
export PDN_TCL = $(HERE)/pdn.tcl
export POST_FLOORPLAN_TCL = $(HERE)/scan.tcl
# Reset synchronizers and the first stage of each data synchronizer stay plain flops.
export SCAN_EXCLUDE_PATTERNS = *sync/sync_stage*
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_L

# PLACEMENT
export PLACE_DENSITY = 0.60
# Routability mode spent over a thousand iterations inflating cells without lowering the estimated overflow.
# The bands and channels are judged by their cut counts and by global route instead.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(HERE)/place.tcl
# Placement regions (flow/cowes_gemv/regions.tcl), none by default. With the crossbar's halves held in strips of the
# bands (PLACE_REGIONS = bands), the placer moved the arbitration cluster from x 120-320 um to the die's centre: its
# grant loop gained 33 ps at placement, but global route overflowed by 3,897 units at the crossing of the middle and
# the central vertical channel, against 586 without regions (trial of record 021).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(HERE)/regions.tcl
export PLACE_REGIONS ?=
export REGION_STRIP ?= 8.64
# repair_design aims 20% under the slew and capacitance limits, for the detours that the congested middle channel
# gives routed nets; the partition needed the same margin (run 20).
export SLEW_MARGIN = 20
# Clock gates whose flops the global placer spreads over more than GATHER_SPAN um (half-perimeter) are gathered with
# their flops at the flops' median after global placement (flow/cowes_gemv/gather.tcl): the request queues' head gates,
# whose gated trees detoured through the middle channel in run 40 (record 024). GATHER_GATES = '' turns it off.
export GATHER_GATES ?= u_arb_cluster/g_queue*
export GATHER_SPAN = 100
# Each block four times its cells' area and four times as long as wide (run 42, record 025).
export GATHER_AREA = 4
export GATHER_ASPECT = 4
export CAP_MARGIN = 20

# CLOCK TREE
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_SPACING = 90
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export CLOCK_DELAY_STEP = 20
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
export PRE_CTS_TCL = $(HERE)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HERE)/cts_post.tcl
export TIMING_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
# Timing repair cloned a clock gate and fed the clone from the trunk, 250 ps ahead of the taps, which opened 330 ps of
# skew among the cluster's registers and 9,240 hold misses (run 15).
export SKIP_GATE_CLONING = 1

# ROUTING
export MIN_ROUTING_LAYER = M2
# Detailed-route passes of the clock trunk's own route ahead of the global route (flow/cowes_gemv/trunk_route.tcl).
# In the trial on run 29's tree the count of its markers stopped falling after the third pass (313, 147 at the fourth,
# 138 at the ninth, all Rect Only at via stacks).
export TRUNK_ROUTE_PASSES = 4
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# The stock repair after global routing also repairs hold without a cap, which stalls here as it did after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(HERE)/grt_pre.tcl
# A setup-only repair on the global route's parasitics (flow/cowes_gemv/grt_post.tcl) took TNS from -29,903 to
# -15,428 ps on run 36's global route, but in run 39 the router's incremental pass inside the repair stopped the stage
# after 110 moves with GRT-0228 (an edge usage of 65,533 against a limit of 3,300, right after the repair had removed
# two buffers). With buffer removal skipped, the repair ran through on run 39's global route (record 024), so it is on;
# GRT_SETUP_REPAIR = 0 turns it off.
GRT_SETUP_REPAIR ?= 1
ifeq ($(GRT_SETUP_REPAIR),1)
export POST_GLOBAL_ROUTE_TCL = $(HERE)/grt_post.tcl
endif
# Hold margin of the hold repair on the global route's parasitics (flow/cowes_gemv/grt_post.tcl), in ps: the partition
# ECO's margin.
export GRT_HOLD_MARGIN = 5
# The kit's LEF has no antenna rules, so antenna repair has nothing to do; after a global route that kept overflow, its
# pass left no routes behind, and the stage stopped on the next parasitic estimate (EST-0005, runs 23 and 24).
export SKIP_ANTENNA_REPAIR = 1
# Global routing stops its overflow passes after ten and keeps what overflow is left, which detailed routing then
# reports as violations. Thirty passes took about three minutes each on this die.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
# Detailed routing stops after its second pass (passes 0 and 1) and keeps what violations are left, which sign-off then
# lists: on this congested top the two take about three hours on 8 threads and leave 9,567 violations (run 29).
export DETAILED_ROUTE_END_ITERATION = 1
export PRE_DETAIL_ROUTE_TCL = $(HERE)/fill.tcl

# FINISHING
# The partitions' layout comes from the routed partition's GDS, merged by name.
LANE_BANK_GDS ?= $(ROOT)/build/lane_bank/eco/final.gds
export ADDITIONAL_GDS = $(LANE_BANK_GDS)
