# Signals stay on Metal2 to Metal5. A third of each layer is kept back from
# global routing, so that detailed routing has room at pins and vias.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
