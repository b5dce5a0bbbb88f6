# Shoreline-BAM

Shoreline-BAM is the multi-user block-ack scoreboard and retry manager of a
Wi-Fi 7 access-point MAC. It keeps a 1,024-bit transmit scoreboard for each of
512 station/TID agreements, applies compressed and Multi-STA BlockAck frames
from the RX MAC, takes transmit records from the TX MAC, and hands every MPDU
that was not acknowledged back to the TX queue manager as a retry or drop
record. It is one flat block, `bam`, in ASAP7 at 960 MHz, with 22 SRAM macros,
signed off in a functional and a scan-shift mode.

![Floorplan of bam: the L around the RX frame buffer's notch, the 22 SRAM macros with their halos, the signal pins by interface, and arrows from the RX pins through the parser, lookup, dispatcher, banks, collector and retry queue to the retry pins](doc/layout.png)

The picture shows the floorplan of the present layout (run rel32f),
drawn 800 pixels wide from its final DEF by `scripts/picture.py` with KLayout
and ImageMagick (`make picture PICTURE_DEF=...`). Banks 0 to 11 stand in the
south row beside the retry queue's register files, and banks 12 to 15 in the
north arm beside the station map and the context banks, each macro with its
2 um halo on the standard-cell area. The signal pins are drawn as ticks
outside the block, coloured by interface. Each unit is marked at the centroid
of its cells, and the arrows follow a BlockAck frame from the RX pins to the
retry records. The routing and the path of the transmit records are not
drawn.

## Status

The RTL was frozen at commit `a87a7d5` with the outline fixed at 362.988 um x
279.180 um (101,339.0 um2, the L 83,108.4 um2). It changed after the freeze
for the throughput count, the window records, the retry count after a drop
at the limit, the wait of context commands for the retry queue, the
throughput changes of release 1.0, the parser's output register of release
1.1, release 2.0's record rate, the four mends of release 2.0 below, and the
wait of transmit records for users of their own agreement. Each change gives
its reason in the specification (RTL freeze, Release 2.0). The outline
stayed fixed, and the L stands at 54.6% at synthesis (clean-17).

Release 2.0's RTL is that of commit `7dbbdd7`, and its layout is that of
run rel30 (commit `394d5f9`), built by `make` at seven threads. Its timing
models were written again from that layout in commit `8bb8ce5`, with every
input of a gate timed alone as the sign-off timer times it (integration
notes, Checks of the views). `make signoff` from a clean checkout of
`8bb8ce5` (run clean-15) gave **SIGNOFF PASS** at `bam`, 30 checks passed
and frozen, antenna, levels and record not applicable, and every own check
passed (floorplan, scan shift of all 16 chains and its failing case,
four-state, LEF, timing models at SS and FF, and the failing cases of the
view checks), so the command exited 0. It reused, by the content of their
inputs, the layout stages that run clean-13 had rebuilt from a clean
checkout of `394d5f9` at seven threads, whose views equal the committed ones
(`rebuilt` 7 of 7).

The RTL has changed since, for frames whose transmit records take the next
SNs of their own agreements (run record "Transmit records of the frame's own
agreements"). A record that waits for a user of its agreement now waits in a
parked stage that records of other agreements pass, and a user's words, not
the user, wait for the records of its agreement taken before its slot. That
RTL is commit `3d27a0f`. Its layout is run rel32f, built by `make` at seven
threads, in which a scan chain end whose clock leaf lies far from the mean
arrival is swapped for a flop of the same chain near it, and its views are
those of commit `11644aa`. Their timing models raise the rising hold of
`txr_data[26]` and `txr_data[31]` to `txr_data[37]` to the timer's figure,
by up to 5.3 ps, because the model writer does not follow a full adder's
carry-to-sum arc (integration notes, Timing models and port budgets).
`make signoff` from a clean checkout of `11644aa` (run clean-17) gave
**SIGNOFF PASS** at `bam`, 30 checks passed and frozen, antenna, levels and
record not applicable, and every own check passed (floorplan, with the L at
54.6% at synthesis, scan shift of all 16 chains and its failing case,
four-state, LEF, timing models at SS and FF, and the failing cases of the
view checks), so the command exited 0, after 3 h 06 min. It reused rel32f's
layout stages by the content of their inputs, and its views equal the
committed ones (`rebuilt` 7 of 7). The commits after `11644aa` change only
the README and the run records.

| Target | Limit | Release 1.2 (clean-11) | Release 2.0 (clean-15) | Own-agreement mend, `3d27a0f` (clean-17) |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 31 ps uncertainty, both modes | 0 ps | +36.6 ps | +7.2 ps (slack 36 of 36) | +27.8 ps (slack 36 of 36) |
| Hold at SS and FF, 10 ps uncertainty | 0 ps | +12.0 ps, at FF | +12.2 ps, at FF | +11.8 ps, at FF |
| Slew, capacitance, fanout and port buffers | Liberty's limits, sign-off's bars | met (electrical 13 of 13) | met (electrical 13 of 13) | met (electrical 13 of 13) |
| Clock slew, skew at port registers, latency | sign-off's bars | met (clocks 16 of 16) | met (clocks 16 of 16) | met (clocks 16 of 16; port-register skew 40.1 ps of 52.1) |
| SLVT share of cells | 35% | 3.3% of the routed cells | 10.5% of the routed cells (rel30, flow report) | 12.6% of the routed cells (rel32f, flow report) |
| Starting utilization of the L | 50% at freeze | 49.9% at freeze, 50.8% with release 1.1's RTL | 49.9% at freeze, 54.3% with release 2.0's RTL on the fixed outline (the specification allows 55%) | 54.6% at synthesis on the fixed outline |
| Die area, fixed at freeze | 101,338 to 101,340 um2 | 101,339.0 um2 | 101,339.0 um2 (`placement` 4 of 4) | 101,339.0 um2 (`placement` 4 of 4) |
| Static IR drop per rail | 3% | 1.20% VDD, 0.90% VSS (estimate) | 1.71% VDD, 0.95% VSS (`ir` 2 of 2; estimate) | 1.24% VDD, 0.96% VSS (`ir` 2 of 2; estimate) |
| Routing, DRC, LVS | clean | routing 6 of 6, DRC 3 of 3 on 208 of the 1,036 windows, LVS 7 of 7 | routing 6 of 6, DRC 3 of 3 on 208 of the 1,036 windows, LVS 7 of 7 | routing 6 of 6, DRC 3 of 3 on 208 of the 1,036 windows, LVS 7 of 7 |
| Bank access latency, equal for all banks | 5 cycles | 3, spread 0 | 3, spread 0 | 3, spread 0 |
| 32-user Multi-STA BlockAck with 64 retries, the two planned hole distributions | 180 cycles | 177 | 161 (19 cycles left) | 161 (19 left) |
| The same, last four users with a hole a half-word | 180 cycles | 182 (open) | 165 (15 left) | 165 (15 left) |
| The same, last eight users with a hole a word | 180 cycles | 198 (open) | 168 (12 left) | 168 (12 left) |
| The same, transmit records into one word of bank 0 | 180 cycles | 186 (open) | 166 (14 left) | 166 (14 left) |
| Every frame of the throughput bench, even agreements included (seeds 1 and 21 to 24) | 180 cycles | 198, 25 of 55 frames over | 176 (4 left), none over | 176 (4 left), none over (simulator) |
| Frames whose transmit records take the next SNs of their own agreements (`+own`, five runs) | 180 cycles | not measured | 192 on the RTL of clean-15 (simulator) | 175 (5 left), `own_fixed` 155 (simulator) |
| Power, workload at TT | none | 114.08 mW (estimate) | 129.04 mW (estimate) | 128.33 mW (estimate) |
| Cells as placed | about 48,000 (the requirement's estimate) | 129,493 | 160,896 routed in rel30, 1,353 spare cells among them (129,267 at synthesis) | 163,243 routed in rel32f (131,315 at synthesis) |

Figures that rest on the typical-only SRAM models are estimates. The
throughput figures count from the frame's first beat to its last scoreboard
write or record written into the retry queue, which the block reports in
`FRAME_CYCLES`, as the worse of `rty_ready` high and held low, from the
locked testbench's workload run on the RTL of `7dbbdd7` (our Verilator runs
of the bench, and `bench` in clean-15) and again on `3d27a0f` (`bench` in
clean-17, the same figures). The throughput bench's figures in the last
column are from the simulator on `3d27a0f`. The count to the last
record at the port is printed beside each (164, 175, 189 and 167). The
throughput bench (`tests/bench`) sends the five distributions, the spread
frame with the first pass's holes, and frames whose agreements are all even
with window starts off the 128-SN boundaries, on seeds 1 and 21 to 24
(verification document, Throughput bench).

## Release

Release 2.0 is a new layout of release 1.2's function on the same outline,
pins and grid, in which retry records and hand-back clears leave at the rate
at which they are found (specification, Release 2.0; run records "Record
rate", "One-parity frames: hand-back clears in any order" and "Layout of the
release 2.0 mends"):

- The retry queue stores a record in one word when its map holds at most
  two set bits and in three otherwise, in a ring of 192 words over its three
  register files, so that up to three records are written a cycle. It still
  holds 64 records and sends one a cycle.
- The collector encodes two records a cycle and offers the dispatcher every
  hand-back clear of its queue of four, which may issue in any order, up to
  four a cycle. Records that do not fit wait in order.
- The dispatcher takes the younger clears only into lanes and banks that the
  offered lookup words leave, lets the oldest clear give way for up to two
  cycles while it is alone in its queue, and takes a third lookup word to make
  up refused ones. `LANES` is 4. With every agreement even, frames of the
  throughput bench took up to 186 cycles before this (run record
  "One-parity frames").
- The lookup keeps a context it has read when the collector writes another
  agreement of the same bank, and holds the station map's entry from the
  cycle of its read, since the macro's read data are unknown once it is not
  enabled.
- At the retry limit, the window-start MPDU is dropped and cleared only when
  its bit is set (verification document, Random run over 100 seeds).
- At retry limits 1 and 0 nothing is retried. Every hand-back in `[u1, e]`
  is a drop, and the window moves to `e + 1`, where release 1.2 retried the
  MPDU at `u2` after dropping `u1`.
- A transmit record whose SN a window move has passed, offered before the TX
  MAC took that move's window record, sets no place. A record waits while a
  user of its agreement holds a lookup slot, in a stage of its own that
  records of other agreements pass, and a user's words wait for every record
  of its agreement taken before its slot. The transmit port takes two records
  in three cycles back to back (integration notes, TX MAC).

Ports, the register map, `ID` (0x0BA7_0002), the record layouts and the
idle stage counts are those of release 1.2. The LEF and the RX pin order
equal release 1.2's, and the timing models, scan chains and SDC views are
new (integration notes, Release 2.0). `ID` does not tell release 2.0's
behaviour at limits 0 and 1 from release 1.2's.

| Target of release 2.0 | Release 2.0 |
|---|---|
| `msba_cycles`, `_last_four`, `_last_eight`, `_bank0_sets` at most 180 | met: 161, 165, 168, 166 |
| Every frame of the throughput bench at most 180, one-parity frames with window starts off the block boundaries included | met: at most 176 on seeds 1 and 21 to 24 (186 on `346d3a5`) |
| Frames whose transmit records take the next SNs of their own agreements at most 180 (`+own=fixed`, and `+own=drawn` on seeds 1, 7, 12 and 14) | met: `own_fixed` 155 and the 64 drawn frames at most 175 (187 and 192 on `c71cd32`); 768 drawn frames of seeds 1 to 48 at most 177 |
| The four mends, each with a test that fails on `346d3a5` | met: directed bench (12 runs), throughput bench, memory models, unit benches |
| Bank latency 3, spread 0 | met |
| Locked testbench unchanged but for the expectations of the mended rules | met: `lock` 3 of 3, `bench` 16 of 16 |
| SIGNOFF PASS at `bam` | met in clean-15 for `7dbbdd7`, and in clean-17 for `3d27a0f` (clean-16 had failed `clocks` on the skew of two scan chain ends) |
| Every own check of `make signoff` | met: every own check passed in clean-15, clean-16 and clean-17 |
| No global-route overflow | not met: 27 tracks on rel30 and 34 on rel32f, cleared by the detailed router (0 violations) |

Release 1.2 and release 1.1 are rebuilt from release 1.2's commit, as run
clean-11 did:

    git clone <this repository> bam-1.2 && cd bam-1.2
    git checkout be15060
    make signoff THREADS=8 CPUS=0-11

Release 1.2 is commit `be15060`, whose own `make signoff` from a clean
checkout exited 0 (clean-11, release 1.1 `bam` and release 1.2 `bam-eco`
both SIGNOFF OPEN with only the three throughput goals open). It changed
release 1.1's function in two places, as a metal-only ECO on release 1.1's
routed database (specification, Release 1.2; run record "Retry limit ECO"):
the retry limit counts transmissions, as the retry limits of IEEE Std
802.11 do, and `ID` reads 0x0BA7_0002. Its M5 target was not met (two
changed nets lost M5 wires), and at limits 1 and 0 it retries the MPDU at
`u2` after a drop, which sends that MPDU once more than the limit allows.
Its ECO scripts and patches, which release 2.0's full layout no longer
needs, stand in the tree at `be15060` and run there only.

Release 1.1 is commit `663677d` (clean-8). It recovered area and power on
release 1.0's outline (run record "Area and power recovery"): the parser's
output register copies half of a user's bitmap, the scan chains follow the
clock tree, hold repair may use delay cells, and 1,353 spare cells stand in
123 groups. It routed 129,493 cells of 20,049.6 um2 at 114.08 mW. Release
1.0 is commit `2917ed9` (clean-6). Both are rebuilt from their commits.

The general ECO tools stay for release 2.0's layout: `make eco-edit
ECO_EDIT=...` runs an edit of spare cells on the final database, `make
eco-route` routes the changed nets with every other net held, `make
eco-route-check` compares the wires net by net, and `scripts/drc_windows.py`
maps the DRC windows that changed nets cross (integration notes, Spare
cells).

Open: the global-route overflow (34 tracks on rel32f), the
`rtl` check's 1,217 of 96,545 compare points resting on random cycles (clean-17),
mutant 109 of the draw on `3d27a0f`, argued but not proved to change no port
(verification document, Mutants), mutant 13 of the sign-off's draw,
which changes no port (verification document, Directed bench), `ID`, which
does not tell release 2.0 from release 1.2, what the protocol models leave
out (models document), and the weaknesses listed in the verification
document.

The hand-off views are built by `make views` into `build/views/`: the GDS,
the LEF abstract of the L with the notch left open, SS and FF timing models,
netlists with and without supply pins, SPEF, standalone SDC for each mode,
the RX pin order and the scan chains in shift order (integration notes,
Views and how to read them). The LEF, the timing models, the SDC, the pin
order and the scan chain table are committed under `views/`, generated from
run rel32f, and sign-off compares them
with the ones it builds.

## Building and testing

The test command is

    make ci

It runs the sign-off command's checks of the sources (lock, design, bench,
coverage and mutants), synthesis and placement, the early sign-off run on
the placed DEF, and the four-state simulation with its reset runs from
random start states. The unit benches of the dispatcher and banks, the retry
queue and the collector, the floorplan check, the equivalence of the
synthesized netlist with the RTL and of the placed netlist with the
synthesized one, and the scan shift simulation each run with a case that
they must reject. It then prints the number of passes and failures. The case
that the proof against the RTL must reject changes a gate before an APB
register. Changes deeper in the core ended without an answer within its
budget, so the step fails then too but does not find the difference (run
record "Equivalence in two steps").
`make signoff` rebuilds the layout and runs the whole
sign-off, and `make model` runs the Murphi models.

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed in `tools/README.rst`: synthesis, the layout tool, the
simulator and the equivalence checker, with OpenROAD-flow-scripts, OpenROAD,
Yosys, Verilator and Rumur. The README picture also needs KLayout's Python
module and ImageMagick. `build/` holds every result and is never committed.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file, top `bam` |
| `tb/`, `tests/` | Top-level testbench and reference model, unit bench, scan bench, test cases |
| `model/` | Murphi models of the protocol and the pipeline |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/`, `scripts/` | Floorplan, grid, placement, clock and routing scripts, and the project's own checks |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configuration, limits and open items |
| `doc/` | Specification, interface, floorplan, integration notes, design review, models, verification |
| `runs/` | Table of runs and a record of each run that decided something |
