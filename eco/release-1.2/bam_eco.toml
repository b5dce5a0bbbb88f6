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
# wires and vias from M6 up are those of release 1.1. The target was M5 up;
# two changed nets had wires on M5, which the route on M2 to M4 removes.
[frozen]
start = "$build/orfs/results/asap7/bam/base/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "the change is made with release 1.1's spare cells and new wires on M2 to M4 only"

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

# The nets whose connections the change touches (eco/retry_limit.tcl lists
# them in the build folder's eco/touched_nets.txt); no other net is rerouted
[[goal]]
figure = "nets_rerouted"
max = 18

# Faults of the ECO, each planted in a copy of the project

# Two inputs of the spare OA21 that gives the decremented limit's bit 1
# swapped in the ECO's final layout
[[fault]]
name = "eco_spare_inputs_swapped"
build = "openroad -exit -no_init -threads 2 tests/faults/eco_spare_inputs_swapped.tcl"
fails = "equiv"
needs = ["build/orfs/results/asap7/bam/eco/6_final.def", "build/eco/synth/bam.v"]

# The RTL patch without its slots hunk: the copy keeps release 1.1's retry
# rule, and the patched bench's boundary cases fail
[[fault]]
name = "eco_old_limit_rule"
patch = "tests/faults/eco_old_limit_rule.patch"
build = "make eco-src"
fails = "bench:run/test=window,seed=3"

# Hand-off views of release 1.2, committed under views/1.2 and built by
# make eco-views

[[rebuilt]]
committed = "views/1.2/bam.lef"
built = "$build/views-eco/bam.lef"

[[rebuilt]]
committed = "views/1.2/bam_*.lib"
built = "$build/views-eco/bam_*.lib"

[[rebuilt]]
committed = "views/1.2/bam_func.sdc"
built = "$build/views-eco/bam_func.sdc"

[[rebuilt]]
committed = "views/1.2/bam_shift.sdc"
built = "$build/views-eco/bam_shift.sdc"

[[rebuilt]]
committed = "views/1.2/bam_rx_pins.txt"
built = "$build/views-eco/bam_rx_pins.txt"

[[rebuilt]]
committed = "views/1.2/bam_scan_chains.txt"
built = "$build/views-eco/bam_scan_chains.txt"
