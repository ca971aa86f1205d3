# CORE CLOCK
set period 10000
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST PINS
# In shift mode every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach sram {fakeram_256x64 fakeram_32x46} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# SCAN CHAINS
set_input_delay {*}$outside -max [expr {$period / 2}] [get_ports {scan_in*}]
set_input_delay {*}$outside -min 20 [get_ports {scan_in*}]
set_output_delay {*}$outside -max [expr {$period / 2}] [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

# FUNCTIONAL PORTS
set functional_inputs [get_ports -filter "direction == input" {ret_* wake_* act_* delta_* cmd_* fill_* core_rst_n}]
set_input_delay {*}$outside -max [expr {$period / 2}] $functional_inputs
set_input_delay {*}$outside -min 20 $functional_inputs
set functional_outputs [get_ports -filter "direction == output" {req_* act_* delta_* rd_*}]
set_output_delay {*}$outside -max [expr {$period / 2}] $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
