# SOURCES
PKG_FILES := rtl/cowes_pkg.sv
LIB_FILES := $(sort $(wildcard rtl/lib/*.sv))
LANE_FILES := $(sort $(wildcard rtl/lane/*.sv))
BANK_FILES := $(sort $(wildcard rtl/bank/*.sv))
PART_FILES := $(PKG_FILES) $(LIB_FILES) $(LANE_FILES) $(BANK_FILES) rtl/lane_bank.sv
TOP_UNIT_FILES := $(sort $(wildcard rtl/top/*.sv))
RTL_FILES := $(PART_FILES) $(TOP_UNIT_FILES) rtl/cowes_gemv.sv
SRAM_MODELS := model/sram/fakeram_256x64.sv model/sram/fakeram_32x46.sv
MODEL_FILES := model/cowes_model_pkg.sv
TB_FILES := $(sort $(wildcard tb/*.sv))
