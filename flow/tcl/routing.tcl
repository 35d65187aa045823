# ============================================================================
# routing.tcl    Routing layers and global-route adjustments of each level
# ============================================================================

# Clocks stay on Metal4 and Metal5, as the tree was estimated. In the band
# the reductions on Metal2 and Metal3 keep detailed routing off its crowded
# lower layers. The top's buses leave the store's pin channels on those
# layers, and there the band's reductions left 3,049 overflow after five
# iterations against 225 with the top's (R21).
array set lower_adjustment {
  chm_band {0.65 0.50}
  chm_top  {0.30 0.30}
}

proc routing_setup {} {
  global level signal_layers lower_adjustment
  set top_layer [lindex $signal_layers($level) 1]
  set_routing_layers -signal Metal2-$top_layer -clock Metal4-$top_layer
  set_global_routing_layer_adjustment Metal2 [lindex $lower_adjustment($level) 0]
  set_global_routing_layer_adjustment Metal3 [lindex $lower_adjustment($level) 1]
  set_global_routing_layer_adjustment Metal4-$top_layer 0.15
}
