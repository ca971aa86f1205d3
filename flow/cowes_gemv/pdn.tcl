# SUPPLIES
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# M7 straps run over the whole die. The partitions' abstracts block M1 to M6, so the M5 and M6 straps stop at their edges
# and stay in the channels and bands.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {4.456} -pitch {10.0} -offset {2.0}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# The default V6 arrays stand 34 nm apart, under the deck's 45 nm.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078 0.078}

# PARTITION GRID
# The partitions' M6 supply pins join the M7 straps above them. The core grid's halo stays under the rows' halo of
# 1.08 um: with the two equal, the M5 straps stopped short of the rail at each row edge beside a partition, which kept
# 28 of that rail's 346 vias and dropped 41.7 mV at the north band's lowest row (run 46).
define_pdn_grid -name {partitions} -voltage_domains {CORE} -macro -cells {lane_bank} -halo {0.27 0.27 0.27 0.27}
add_pdn_connect -grid {partitions} -layers {M6 M7} -cut_pitch {0.078 0.078}
