ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE := $(ROOT)/flow/lane_bank
COMMON := $(ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = lane_bank
export DESIGN_NICKNAME = lane_bank

# DESIGN
LANE_BANK_RTL ?= $(ROOT)/rtl/cowes_pkg.sv \
                 $(ROOT)/rtl/lib/sram_data.sv \
                 $(ROOT)/rtl/lib/sram_tag.sv \
                 $(sort $(wildcard $(ROOT)/rtl/bank/*.sv)) \
                 $(sort $(wildcard $(ROOT)/rtl/lane/*.sv)) \
                 $(ROOT)/rtl/lane_bank.sv
export VERILOG_FILES = $(LANE_BANK_RTL)
export SDC_FILE = $(ROOT)/constraints/lane_bank_func.sdc

SRAMS = fakeram_256x64 fakeram_32x46
export ADDITIONAL_LEFS = $(foreach name,$(SRAMS),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(COMMON)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# -nofsm keeps the RTL's state encodings, so that sign-off's register pairing finds every state register.
export SYNTH_ARGS = -noabc -nofsm
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1176
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4
export SYNTH_DONT_USE = *_ASAP7_75t_SL  # SLVT only in repair

# FLOORPLAN
export DIE_AREA = 0 0 141.156 112.32
export CORE_AREA = 1.08 1.08 140.076 111.24
export MIN_ROUTING_LAYER = M2
# Signals stop at M5. M6 holds only the supply straps, which are the partition's supply pins, so that its abstract
# blocks M1 to M5 and the top keeps M6 and M7 over it.
export MAX_ROUTING_LAYER = M5
export MACRO_PLACEMENT_TCL = $(HERE)/macros.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export IO_CONSTRAINTS = $(HERE)/pins.tcl
export PDN_TCL = $(HERE)/pdn.tcl
export POST_FLOORPLAN_TCL = $(COMMON)/scan_swap.tcl

# PLACEMENT
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(COMMON)/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_L
# repair_design aims 20% under the slew and capacitance limits: on placement estimates it left a net of 115 loads on
# one BUFx10, which read 389 ps at SS once routed on M2 to M5 (run 20), against the limit of 320.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
export PRE_CTS_TCL = $(HERE)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HERE)/cts_post.tcl
export TIMING_SDC = $(SDC_FILE)
# 15 ps: with 10, sign-off missed hold by up to 4.1 ps at SS and 2.2 ps at FF (run 20), and flat timing reads a
# partition's hold some picoseconds worse than the partition alone. With 20, repair stopped at the stock cap of 20% new
# buffers (6,961, RSZ-0060) with every endpoint at +0.4 ps or better; the cap is 30% now (cts_post.tcl).
export HOLD_SLACK_MARGIN = 15

# ROUTING
export PRE_DETAIL_ROUTE_TCL = $(HERE)/fill.tcl
