# Scan flops in place of plain ones

source flow/setup.tcl
load_stage 2_3_pins.odb

# scan_replace crashes on IHP once the power grid exists, so it runs here, before pdn.tcl.
# The chains are stitched by place after global placement.
scan_replace

save_stage 2_4_scan_swap.odb
