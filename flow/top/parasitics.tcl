# WIRES
source $platform_dir/setRC.tcl
source $::env(FLOW_DIR)/common/vias.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Lower layers lose more capacity to pin access and the rails.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# TopMetal1 wires need 1.64 um of spacing, so a 7.2 um gcell holds two of them and any
# adjustment rounds that down to one. Nothing but wires stands on it over the lanes' bands.
set_global_routing_layer_adjustment TopMetal1 0.0
