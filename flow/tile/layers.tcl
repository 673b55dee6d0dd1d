# ROUTING LAYERS
# The tile routes signals on M2 to M6 (M1 holds the cells' pins and rails); the top passes over
# it on M7 only.
set_routing_layers -signal M2-M6 -clock M2-M6
