include = ["signoff/bam.limits.toml", "signoff/bam_common.toml"]
design = "design.json"

# A run from another build folder: signoff run ... -D build=build/other
[vars]
build = "build"

[files]
synth = "$build/synth/bam.v"
def = "$build/orfs/results/asap7/bam/base/6_final.def"
gds = "$build/orfs/results/asap7/bam/base/6_final.gds"

# Throughput frames on further seeds, the spread frame whose second pass
# gets the first pass's holes, frames whose agreements are all even with
# window starts off the block boundaries, and frames whose transmit records
# take the next SNs of their own agreements, each failing above 180 cycles
[[extra_bench]]
top = "bam_throughput_tb"
files = ["tb/bam_ref_pkg.sv", "tb/bam_frame_pkg.sv", "tb/bam_tb_if.sv", "tb/bam_env_pkg.sv",
         "tests/bench/bam_throughput_pkg.sv", "tests/bench/bam_throughput_tb.sv"]
inc = ["tb"]
plusargs = ["+seed=1", "+seed=21", "+seed=22", "+seed=23", "+seed=24",
            "+own=fixed", "+own=drawn +seed=1", "+own=drawn +seed=7", "+own=drawn +seed=12",
            "+own=drawn +seed=14"]

# Directed cases: retry limits 0 to 2, users waiting in the lookup's front
# stage, a retransmission that the window start has already passed, also
# while it waits on the transmit port or behind queued window records, a
# user behind a record of its agreement, the second unacknowledged SN, an
# SSN past the window start, also with its word in the collector's second
# judge, and a register write whose request crosses as presetn falls
[[extra_bench]]
top = "bam_directed_tb"
files = ["tb/bam_ref_pkg.sv", "tb/bam_frame_pkg.sv", "tb/bam_tb_if.sv", "tb/bam_env_pkg.sv",
         "tests/bench/bam_directed_pkg.sv", "tests/bench/bam_directed_tb.sv"]
inc = ["tb"]
plusargs = ["+test=limit_one", "+test=limit_zero", "+test=limit_one_pending", "+test=limit_one_blocks",
            "+test=limit_two", "+test=map_wait", "+test=late_retransmission", "+test=late_on_port",
            "+test=user_behind_record", "+test=second_hole", "+test=drop_range_end",
            "+test=late_behind_notices", "+test=drop_range_second_judge",
            "+test=write_across_apb_reset", "+test=user_held_at_intake"]

# Faults of this design, each planted in a copy of the project

# Scoreboard bank 13 a stage longer than the others
[[fault]]
name = "bank_late"
patch = "tests/faults/bank_late.patch"
fails = "bench:run/test=bank_latency"

[[fault]]
name = "bank_late_unit"
patch = "tests/faults/bank_late.patch"
command = "tests/unit/run_bank_latency.sh"
says = "FAIL bank 13 latency 4, expected 3"

# Collector no longer waits for room in the retry queue
[[fault]]
name = "queue_full_wait"
patch = "tests/faults/queue_full_wait.patch"
fails = "bench:run/test=queue_full,seed=5"

# SRAM clock lead removed: the macro clock pins hang on the register tree at
# the register latency, so hold into the macros is lost. The slack check runs
# twice for it, 20 to 40 minutes each on two cores, so only a release run
# plants it.
[[fault]]
name = "sram_lead_removed"
build = "openroad -exit -no_init -threads 2 tests/faults/sram_lead_removed.tcl"
fails = "slack:hold/func/FF"
needs = ["build/orfs/results/asap7/bam/base/6_final.def"]
release = true

# Scan chain 3 cut after nine flip-flops in the final layout. The build
# step's own scan-sim-bad already demands that the shift simulation fails on
# the cut chain; the sign-off target must then fail on the final database.
[[fault]]
name = "scan_chain_broken"
build = "make -o place scan-sim-bad && cp build/scan-sim-bad/broken.odb build/orfs/results/asap7/bam/base/6_final.odb"
command = "make -o place scan-sim"
says = "SCAN FAIL chains"
needs = ["build/orfs/results/asap7/bam/base/6_final.odb"]

# APB request into the core through one synchronizer stage only
[[fault]]
name = "request_sync_one_stage"
build = "openroad -exit -no_init -threads 2 tests/faults/request_sync_one_stage.tcl"
fails = "crossings:synchroniser/u_apb.cdc_req"
needs = ["build/orfs/results/asap7/bam/base/6_final.def"]

# Two RX data pins swapped in the final database. The RX pin order is then
# written again from it and no longer matches the committed table.
[[fault]]
name = "rx_pins_swapped"
build = "make views-script SCRIPT=tests/faults/rx_pins_swapped.tcl && make build/views/bam_rx_pins.txt"
fails = "rebuilt:views/bam_rx_pins.txt"
needs = ["build/orfs/results/asap7/bam/base/6_final.odb"]

# Hand-off views, committed under views/ and built by make views

[[rebuilt]]
committed = "views/bam.lef"
built = "$build/views/bam.lef"

[[rebuilt]]
committed = "views/bam_*.lib"
built = "$build/views/bam_*.lib"

[[rebuilt]]
committed = "views/bam_func.sdc"
built = "$build/views/bam_func.sdc"

[[rebuilt]]
committed = "views/bam_shift.sdc"
built = "$build/views/bam_shift.sdc"

[[rebuilt]]
committed = "views/bam_rx_pins.txt"
built = "$build/views/bam_rx_pins.txt"

[[rebuilt]]
committed = "views/bam_scan_chains.txt"
built = "$build/views/bam_scan_chains.txt"
