# Global routing preparation

# layer adjustments
# Set here rather than at floorplan, so that placement keeps the stock figures and
# only the global router sees the level's own.
if { [env_var_exists_and_non_empty GRT_LAYER_ADJUSTMENTS] } {
  foreach { layer adjustment } $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

