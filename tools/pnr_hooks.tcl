# Place-and-route hooks

# Keep nets within a range of layers in global routing and in the repairs
# The router's own command does it; the buffers that repair puts on such a net take the range over.
proc set_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
