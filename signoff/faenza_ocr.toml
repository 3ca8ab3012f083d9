# Release 2.0: the design as built by make from rtl/ (shared settings in faenza_ocr_common.toml)
include = "signoff/faenza_ocr_common.toml"
design = "design.json"
# a flat 69,000-cell block: every tool gets twice its usual time
patience = 2

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"
