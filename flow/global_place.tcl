# Global placement

source flow/setup.tcl
load_stage 2_5_pdn.odb
set_routing_layers -signal Metal2-Metal5

# Target density 0.60, below the 0.65 that the pipeline regions were sized for.
global_placement -density 0.60 -timing_driven -routability_driven

save_stage 3_1_global_place.odb
