lassign [ord::get_die_area] die_left die_bottom die_right die_top

# INNER EDGE
place_pin -pin_name core_clk -layer M5 -location [list [expr {($die_left + $die_right) / 2}] $die_top] \
  -pin_size {0.024 0.096} -force_to_die_boundary
set_io_pin_constraint -region top:* -pin_names [get_ports {cmd_* rd_*}]

# OUTER EDGE
set_io_pin_constraint -region bottom:* -pin_names [get_ports {req_* ret_* fill_* act_* delta_* wake_* core_rst_n scan_* test_mode}]
