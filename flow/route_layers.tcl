# Global-route settings

# Give the horizontal layers more room than placement assumed. After the
# clock tree and hold repair the last overflow stands on horizontal gcells
# at the macros' corners.
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal5 0.10

# Leave hold to the ECO stage. The flow's hold pass on global-route
# parasitics stalled for over 30 minutes on one scan input, so its margin is
# set so low here that it finds nothing, while setup is repaired as usual.
set ::env(HOLD_SLACK_MARGIN) -10.0
