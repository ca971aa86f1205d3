# Global routing layers and their derating.
# M2 to M5 keep the platform's 0.25, which leaves room for pin access among the cells. M6 and M7 run over the
# partitions, where no cell or pin of the top lies below them, and carry the long links between the partitions' edges,
# the bands and the arbitration cluster: they are derated by 0.10. At 0.25 the first global route of this floorplan
# left 20,686 units of overflow after five passes, almost all horizontal, on M6 over the partitions beside the cluster
# (run 21 trial).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.25
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
