set_routing_layers -signal M2-M7 -clock M4-M7

# M2 and M3 stay lightly used, since the rails and the pin access of the cells take most of them.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
