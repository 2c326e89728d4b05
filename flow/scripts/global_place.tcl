# First global placement

set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
global_placement -density $flow(place_density) -skip_io
