# The floorplan stage stores the routing layers in the database, so the clock
# layers are set again here.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
