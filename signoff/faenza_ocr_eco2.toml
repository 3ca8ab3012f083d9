# Release 2.1: ECO 2, a metal-only change on release 2.0's routed database. The design is the
# patched copy that eco/prepare.sh makes under build/eco (rtl/ and tb/ with eco/eco2.patch),
# synthesized with the frozen settings for the equivalence check; the layout is the ECO's
# (eco/eco.mk): spare cells of release 2.0 rewired, no cell added, removed, moved or resized.
# Signed off by make signoff at commit 7dd882b; since release 2.2 it is no part of the build or of make check.
include = "signoff/faenza_ocr_common.toml"
design = "build/eco/design.json"
# a flat 69,000-cell block: every tool gets twice its usual time
patience = 2

[vars]
flow = "build/eco/flow"
release = "build/flow"

[files]
synth = "build/eco/synth/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# Against release 2.0's routed, filled database: the same cells in the same places, fill
# included, and the layers above Metal5 held, so that only Metal1 to Metal5 and their vias may
# differ.
[frozen]
start = "$release/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 2 is a metal-only change of release 2.0: spare cells rewired on Metal1 to Metal5 and their vias"

# Targets from the ECO plan (Faenza-OCR integration notes, Release 2.1, ECO 2 plan): nothing
# added, removed, moved or resized, fill included; the plan changes the pins of 39 nets, and the
# router may reroute as many neighbours again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 78
