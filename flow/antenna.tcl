# Antenna repair after the post-route repair
# The repair stage's router leaves the antennas (394 nets on the channel_mouths route). Each round
# puts diodes on the nets over the ratio and runs the router again; it starts from its first
# pass over the whole block, which took 12 minutes on that route.

source flow/setup.tcl
source flow/routed.tcl
set ::clock_tree_built 1
load_stage 5_3_eco.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

antenna_rounds 5_4 8 2
global_connect

save_stage 5_4_antenna.odb
