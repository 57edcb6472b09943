foreach item $::env(ROUTING_LAYER_CUTS) {
  lassign [split $item :] layer share
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
