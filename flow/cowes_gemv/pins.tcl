lassign [ord::get_die_area] die_left die_bottom die_right die_top
set center_x [expr {($die_left + $die_right) / 2}]
set center_y [expr {($die_bottom + $die_top) / 2}]

# STREAMS
set_io_pin_constraint -region top:[expr {$center_x - 100}]-[expr {$center_x + 100}] \
  -pin_names [get_ports {s_axis_act_* m_axis_delta_*}]

# AXI4 READ
# noc_rst_n joins the AXI pins, since only the west band's noc logic and reset synchronizers use it.
place_pin -pin_name noc_clk -layer M4 -location [list $die_left $center_y] -pin_size {0.096 0.024} -force_to_die_boundary
set_io_pin_constraint -region left:[expr {$center_y - 80}]-[expr {$center_y + 80}] \
  -pin_names [get_ports {m_axi_* noc_rst_n}]

# CORE CLOCK AND RESET
place_pin -pin_name core_clk -layer M5 -location [list 8.0 $die_bottom] -pin_size {0.024 0.096} -force_to_die_boundary
set_io_pin_constraint -region bottom:2-14 -pin_names [get_ports core_rst_n]

# TEST AND SCAN
set_io_pin_constraint -region bottom:[expr {$center_x - 60}]-[expr {$center_x + 60}] \
  -pin_names [get_ports {scan_* test_mode}]
