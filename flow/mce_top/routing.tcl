# Global-route capacity, shared by the route and its congestion picture

# Detailed routing later crowds Metal2 most, so the router keeps part of it in
# hand there. At 0.4 the corridors beside the south tiles' pin windows
# overflowed once the tree and the hold buffers were in, and 0.3 still left a
# few edges over in some runs. Detailed routing of the whole top takes under a
# minute at 0.25. TopMetal1 and TopMetal2 carry the grid over the banks.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal2 0.15
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-TopMetal2
