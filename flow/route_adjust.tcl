# Global routing keeps back more of the lower layers, which the cells' pins crowd, so that
# detailed routing finds the room that global routing counted. These are set for global routing
# alone: the routability mode of placement sees the layers' full capacity.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
