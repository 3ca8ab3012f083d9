# Antenna rounds on a repair round's route
# A session of its own, started from the routing session's database: in a session that holds a
# global route, repair_antennas changed the guides of the nets that it gave diodes, and the
# router then stopped on them (DRT-0352, input route guides are congested, on the second round's
# route of channel_mouths). Started from the database, as here, the diodes' nets keep their
# guides and wires, and the router joins the diodes: on that route, 62 nets over the ratio, 109
# diodes and four passes to 0 violations, then 1 net, 1 diode and 0 violations after four more.

source flow/setup.tcl
source flow/routed.tcl
set ::clock_tree_built 1
set eco_stage $::env(ECO_STAGE)
set antenna_rounds $::env(ECO_ANTENNA_ROUNDS)
load_stage ${eco_stage}_routed.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

route_detailed $eco_stage 8 $antenna_rounds
check_unrouted $eco_stage

save_stage $eco_stage.odb
