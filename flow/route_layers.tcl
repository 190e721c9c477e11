# Global-route layer adjustments

# Give the horizontal layers more room than placement assumed. After the
# clock tree and hold repair the last overflow stands on horizontal gcells
# at the macros' corners.
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal5 0.10
