# Extracted parasitics of a routed stage, one SPEF a corner beside its database

source flow/setup.tcl
source flow/routed.tcl
set stage $::env(EXTRACT_STAGE)
read_db $flow_build/$stage.odb
write_extracted $flow_build/$stage
