# Global-route capacity, shared by the route and its congestion picture

# Detailed routing later crowds Metal2 most, so the router keeps more of it in
# hand there. TopMetal1 and TopMetal2 carry the grid over the banks.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal2 0.15
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-TopMetal2
