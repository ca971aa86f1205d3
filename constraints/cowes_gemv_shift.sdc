# CORE CLOCK
set period 10000
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# NOC CLOCK
create_clock -name noc_clk -period $period [get_ports noc_clk]
set_clock_uncertainty -setup 28 [get_clocks noc_clk]
set_clock_uncertainty -hold 8 [get_clocks noc_clk]

# TEST PINS
# Scan shift: every scan flop takes its scan input, every clock gate is open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" {s_axis_act_* m_axis_delta_* scan_out*}]
set_load 12 [get_ports -filter "direction == output" m_axi_*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set noc_outside [at_mean_arrival noc_clk]

# SCAN CHAINS
# Chains 0 to 3 hold the core_clk flops and chain 4 the noc_clk flops.
set_input_delay {*}$core_outside -max [expr {$period / 2}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -min 20 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -max [expr {$period / 2}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$noc_outside -max [expr {$period / 2}] [get_ports {scan_in[4]}]
set_input_delay {*}$noc_outside -min 20 [get_ports {scan_in[4]}]
set_output_delay {*}$noc_outside -max [expr {$period / 2}] [get_ports {scan_out[4]}]
set_output_delay {*}$noc_outside -min 0 [get_ports {scan_out[4]}]

# FUNCTIONAL PORTS
set core_inputs [get_ports -filter "direction == input" {s_axis_act_* m_axis_delta_*}]
set_input_delay {*}$core_outside -max [expr {$period / 2}] $core_inputs
set_input_delay {*}$core_outside -min 20 $core_inputs
set core_outputs [get_ports -filter "direction == output" {s_axis_act_* m_axis_delta_*}]
set_output_delay {*}$core_outside -max [expr {$period / 2}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set noc_inputs [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$noc_outside -max [expr {$period / 2}] $noc_inputs
set_input_delay {*}$noc_outside -min 20 $noc_inputs
set noc_outputs [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$noc_outside -max [expr {$period / 2}] $noc_outputs
set_output_delay {*}$noc_outside -min 0 $noc_outputs

# RESETS
# Both resets assert asynchronously. With the synchronizers bypassed they reach the flops' reset logic directly,
# and they carry no clock, so they are bounded to half the shift period without a hold check.
set_max_delay [expr {$period / 2}] -ignore_clock_latency -from [get_ports {core_rst_n noc_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n noc_rst_n}]
# With the synchronizers bypassed, each reset also reaches stream and AXI outputs through the gates that hold their
# valid and ready low in reset (u_delta_egress, u_act_ingress, u_axi_read_master), port to port: the four outputs
# below, the only ones that fail at the end of a reset's path in sign-off's shift-mode setup report of run 41. The
# bound above less those outputs' half-period output delay left such a path 0 ps (-544.2 ps at SS, core_rst_n to
# m_axis_delta_tvalid through 0.54 ns of buffers and one AND2). These paths get the whole shift period less the
# output delay, as any port-to-port path with no input delay does; the bound and the missing hold check stay.
set_max_delay $period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports {m_axis_delta_tvalid s_axis_act_tready}]
set_max_delay $period -ignore_clock_latency -from [get_ports noc_rst_n] -to [get_ports {m_axi_arvalid m_axi_rready}]

# CLOCK CROSSINGS
# core_clk and noc_clk stay asynchronous in shift. Functional paths between them end on a synchronizer's first stage,
# or on FIFO words read only after their pointer has passed a synchronizer, and no chain crosses between them.
# They are bounded to half the shift period without clock latency and have no hold check.
set_max_delay [expr {$period / 2}] -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks noc_clk]
set_max_delay [expr {$period / 2}] -ignore_clock_latency -from [get_clocks noc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks noc_clk]
set_false_path -hold -from [get_clocks noc_clk] -to [get_clocks core_clk]
