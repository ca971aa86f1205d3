source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# REGISTERS
# Every RTL register is kept as it is, so that sign-off pairs each one with its netlist flop: merged equal registers
# (duplicated pipeline bits) and constant ones otherwise leave RTL registers without a partner (106 in the partition's
# run 20). Keeping them cost the partition 96 flops and 209 cells at synthesis (33,206 against 32,997).
yosys proc
setattr -set keep 1 t:\$*ff*

# MAPPING CELLS
# Cells in SYNTH_DONT_USE are kept from mapping here and left to timing repair.
if {[info exists ::env(SYNTH_DONT_USE)]} {
  foreach cell $::env(SYNTH_DONT_USE) {
    lappend lib_dont_use_args -dont_use $cell
    lappend abc_args -dont_use $cell
  }
}

# COARSE
synth -run :fine {*}$::env(SYNTH_ARGS)
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)

# CLEANUP
chformal -remove
delete t:\$print
opt -purge

# CLOCK GATES
# The test enable is tied low here and joined to test_mode by the scan script.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# FLOPS
yosys rename -wire t:*DFF*
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# GATES
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
