# Release 2.2: the design as built by make from rtl/, with the release's bench (tests/bench/prepare.sh); shared settings in faenza_ocr_common.toml
include = "signoff/faenza_ocr_common.toml"
design = "build/bench/design.json"
# a flat 69,000-cell block: every tool gets twice its usual time
patience = 2

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"
