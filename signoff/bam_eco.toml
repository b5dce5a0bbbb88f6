include = ["signoff/bam.limits.toml", "signoff/bam_common.toml"]
name = "bam-eco"
design = "$build/eco/design.json"

# Release 1.2: the retry limit ECO on release 1.1's routed database. make
# builds the patched copy, its synthesis and the ECO's layout.
[vars]
build = "build"

[files]
synth = "$build/eco/synth/bam.v"
def = "$build/orfs/results/asap7/bam/eco/6_final.def"
gds = "$build/orfs/results/asap7/bam/eco/6_final.gds"

# A metal-only change: every cell stays as release 1.1 placed it, and the
# wires and vias from M5 up are those of release 1.1
[frozen]
start = "$build/orfs/results/asap7/bam/base/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "the change is made with release 1.1's spare cells and new wires on M1 to M4 only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
