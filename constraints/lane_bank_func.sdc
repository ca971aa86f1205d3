# CORE CLOCK
set period 1176
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST PINS
if {[info exists ::env(HOLD_TEST_PINS)]} {
  # Sign-off holds scan shift and the clock-gate override off in this mode. The flow leaves both pins free, so that shift paths get hold repair.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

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

# REQUEST AND RETURN
set_input_delay {*}$outside -max [expr {$period / 2}] [get_ports {ret_* wake_*}]
set_input_delay {*}$outside -min 20 [get_ports {ret_* wake_*}]
set_output_delay {*}$outside -max [expr {$period / 2}] [get_ports {req_*}]
set_output_delay {*}$outside -min 0 [get_ports {req_*}]

# ACTIVATIONS AND DELTAS
set activation_inputs [get_ports -filter "direction == input" {act_* delta_*}]
set_input_delay {*}$outside -max [expr {$period / 2}] $activation_inputs
set_input_delay {*}$outside -min 20 $activation_inputs
set activation_outputs [get_ports -filter "direction == output" {act_* delta_*}]
set_output_delay {*}$outside -max [expr {$period / 2}] $activation_outputs
set_output_delay {*}$outside -min 0 $activation_outputs

# BANK
set_input_delay {*}$outside -max [expr {$period / 2}] [get_ports {cmd_* fill_*}]
set_input_delay {*}$outside -min 20 [get_ports {cmd_* fill_*}]
set_output_delay {*}$outside -max [expr {$period / 2}] [get_ports {rd_*}]
set_output_delay {*}$outside -min 0 [get_ports {rd_*}]

# RESET AND TEST
set_input_delay {*}$outside -max [expr {$period / 2}] [get_ports {core_rst_n test_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 20 [get_ports {core_rst_n test_mode scan_en scan_in*}]
set_output_delay {*}$outside -max [expr {$period / 2}] [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
