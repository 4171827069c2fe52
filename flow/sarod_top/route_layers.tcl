# Top routing layers

# Route the trunk and the upper levels of the trees on Metal5 and TopMetal1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal5-TopMetal1

# Keep less of Metal2 and Metal3 for pin access than in the partition, since the top's rows are sparsely used,
# and all of TopMetal1, which has no pins here and carries the nets over the partitions
set_global_routing_layer_adjustment Metal2 $::env(TOP_METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 $::env(TOP_METAL3_ADJUSTMENT)
set_global_routing_layer_adjustment TopMetal1 $::env(TOP_TOPMETAL1_ADJUSTMENT)
