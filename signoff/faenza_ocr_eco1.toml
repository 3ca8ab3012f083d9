# Release 1.3: ECO 1 on release 1.2's routed database. The design is the patched copy that
# eco/prepare.sh makes under build/eco (rtl/ and tb/ with eco/eco1.patch), synthesized with the
# frozen settings for the equivalence check, and the layout is the ECO's (eco/eco.mk).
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

# Against release 1.2's routed database: the ECO adds cells into free sites and moves none.
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 is an all-layer change on release 1.2's routed block: two gates into free sites, their nets rerouted"

# Targets from the ECO plan (Faenza-OCR integration notes, ECO 1 and release 1.3): one gate for the realignment
# count and one for the ID revision, no start cell removed, resized or moved, and the nets that
# the gates cut into rerouted.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16
