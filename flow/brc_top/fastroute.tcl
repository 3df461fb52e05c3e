# Global routing layers and capacity
# The platform keeps a quarter of every layer's tracks back for the detailed
# router's pin access. The top has no pins on M6, its only east-west signal
# layer above the partitions, so M6 keeps back a tenth. Its last tracks of
# overflow sat over the SRAMs, which the west bands' configuration read data
# cross on M6 at the height of the partitions' configuration pins, and where
# the SRAM grid's via stacks take part of M6 (2 tracks were left at 0.15).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
