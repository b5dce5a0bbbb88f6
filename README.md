# Shoreline-BAM

Shoreline-BAM is the multi-user block-ack scoreboard and retry manager of a
Wi-Fi 7 access-point MAC. It keeps a 1,024-bit transmit scoreboard for each of
512 station/TID agreements, applies compressed and Multi-STA BlockAck frames
from the RX MAC, takes transmit records from the TX MAC, and hands every MPDU
that was not acknowledged back to the TX queue manager as a retry or drop
record. It is one flat block, `bam`, in ASAP7 at 960 MHz, with 22 SRAM macros,
signed off in a functional and a scan-shift mode.

![Floorplan of bam: the L around the RX frame buffer's notch, the 22 SRAM macros with their halos, the signal pins by interface, and arrows from the RX pins through the parser, lookup, dispatcher, banks, collector and retry queue to the retry pins](doc/layout.png)

The picture shows the floorplan of release 1.1's layout (run clean-8 below),
which release 1.2 keeps,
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
for the throughput count, the window records that tell the TX MAC the
block's window start, the retry count after a drop at the limit, the wait of
context commands for the retry queue, two throughput changes, and the
parser's output register, which now copies half of a user's bitmap for
release 1.1. Each change gives its reason in the specification (RTL freeze).
The outline stayed fixed, and the L stands at 50.8% with the present RTL.

`make signoff` from a clean checkout of `be15060` (run clean-11, run record
"Retry limit ECO", figures in `runs/signoff.csv`) rebuilt release 1.1 from
the frozen files, applied release 1.2's ECO, ran the sign-off of both, one
after the other, and the own checks of both, and exited 0. Release 1.1
(`bam`) ended in **SIGNOFF OPEN** with 29 checks passed, and release 1.2
(`bam-eco`) in **SIGNOFF OPEN** with 30 checks passed, `frozen`, `equiv` and
`rtl` among them. In both only the three further throughput goals are open
(182, 198 and 186 cycles against 180, after three changes each, listed in
`signoff/pending` with their causes), so the block is not signed off. Both
final DEFs and every recorded figure equal those of clean-9, the earlier
clean run of the same design files.

| Target | Limit | Release 1.1 (clean-11) | Release 1.2 (clean-11) | Run |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 31 ps uncertainty, both modes | 0 ps | +36.6 ps (slack 36 of 36 items) | +36.6 ps (slack 36 of 36 items) | clean-11 |
| Hold at SS and FF, 10 ps uncertainty | 0 ps | +12.0 ps, at FF | +12.0 ps, at FF | clean-11 |
| Slew, capacitance and fanout | Liberty's limits | met (electrical 13 of 13) | met (electrical 13 of 13) | clean-11 |
| Clock slew, skew at port registers, latency | sign-off's bars | met (clocks 16 of 16) | met (clocks 16 of 16) | clean-11 |
| SLVT share of cells | 35% | 3.3% of the routed cells | 3.3% of the routed cells | clean-11, flow report |
| Starting utilization of the L | 50% | 49.9% at freeze, 50.8% with the present RTL on the fixed outline | 49.9% at freeze, 50.8% with the present RTL on the fixed outline | `make synth` |
| Die area, fixed at freeze | 101,338 to 101,340 um2 | 101,339.0 um2 | 101,339.0 um2 | clean-11 |
| Static IR drop per rail | 3% | 1.20% VDD, 0.90% VSS (estimate, typical-only SRAM models) | 1.20% VDD, 0.90% VSS (estimate, typical-only SRAM models) | clean-11 |
| Routing, DRC, LVS | clean | routing 6 of 6, DRC 3 of 3 on 208 of the 1,036 windows, LVS 7 of 7 | routing 6 of 6, DRC 3 of 3 on 208 of the 1,036 windows, LVS 7 of 7; the 11 windows that the changed nets cross all judged, with seeded runs drc-17 and drc-29 (0 violations) | clean-11 |
| SRAM clock lead | each macro's window (floorplan, SRAM clock lead) | 41.0 to 90.5 ps at SS, 18.2 to 49.8 ps at FF; setup and hold met at every macro (estimate) | 41.0 to 90.5 ps at SS, 18.2 to 49.8 ps at FF; setup and hold met at every macro (estimate) | clean-11, flow report |
| Bank access latency, equal for all banks | 5 cycles | 3, spread 0 | 3, spread 0 | bench `bank_latency`, clean-11 |
| 32-user Multi-STA BlockAck with 64 retries, the two planned hole distributions | 180 cycles | 177 (`FRAME_CYCLES`, worse of `rty_ready` high and held low) | 177 (`FRAME_CYCLES`, worse of `rty_ready` high and held low) | bench `workload`, clean-11 |
| The same, last four users with a hole a half-word | 180 cycles | 182 (open) | 182 (open) | bench `workload`, clean-11 |
| The same, last eight users with a hole a word | 180 cycles | 198 (open) | 198 (open) | bench `workload`, clean-11 |
| The same, transmit records into one word of bank 0 | 180 cycles | 186 (open) | 186 (open) | bench `workload`, clean-11 |
| Cells as placed | about 48,000 (the requirement's estimate) | 129,493 routed, 1,353 spare cells among them; the planned size is corrected to about 100,000 at synthesis, because the parser, lookup and collector hold whole user bitmaps (specification, Planned size) | 129,493, release 1.1's cells with 10 spare cells connected (0 added, removed, resized or moved) | clean-11 |

Figures that rest on the typical-only SRAM models are estimates. The
throughput figures count from the frame's first beat to its last scoreboard
write or record written into the retry queue, which the block reports in
`FRAME_CYCLES`. The count to the last record at the port is printed beside
each (170, 181, 196 and 186). Release 1.2's figures are those of its own
run, and equal release 1.1's.

## Release

Main carries release 2.0, a full-layer release of release 1.2's function
whose work is in progress (specification, Release 2.0). Its sources hold
release 1.2's function, and `make signoff` builds and signs off release 2.0
alone. Release 1.2 and release 1.1 are rebuilt from release 1.2's commit,
as run clean-11 did:

    git clone <this repository> bam-1.2 && cd bam-1.2
    git checkout be15060
    make signoff THREADS=8 CPUS=0-11

Release 1.2 is commit `be15060`, whose own `make signoff` from a clean
checkout exited 0 (clean-11). Its design, patch, flow and view files equal
those of `f64913c` (clean-9); between the two only the `make signoff` recipe,
which now runs the two sign-offs in turn, the DRC window map and the records
changed. It changes release 1.1's function in two
places, as a metal-only ECO on release 1.1's routed database (specification,
Release 1.2; run record "Retry limit ECO"):

- The retry limit counts transmissions, as the retry limits of IEEE Std
  802.11 do: the window-start MPDU is dropped when `base + 1` reaches
  `CONFIG.retry_limit`, one hand-back earlier than in release 1.1, and the
  drop record carries `limit - 1`.
- `ID` reads 0x0BA7_0002, so that software can tell the two rules apart.

`make` builds both releases. The frozen RTL, constraints and flow files
rebuild release 1.1's database unchanged. The RTL, bench and model changes
are patches in `eco/`, which `make eco-src` applies to a copy in the build
folder with its own design description. `eco/retry_limit.tcl` connects ten
spare cells of groups 68 and 82 on release 1.1's final database, and `make
eco-route` routes the 18 nets whose connections changed on M2 to M4 with
every other wire held, then finishes the ECO database. Sign-off runs on
`signoff/bam.toml` (release 1.1, `bam`) and `signoff/bam_eco.toml` (release
1.2, `bam-eco`, with a `[frozen]` table that starts from release 1.1's
layout). Release 1.2's views are committed under `views/1.2/`.

| Target of release 1.2 | Release 1.2 (clean-11) |
|---|---|
| Sign-off OPEN with at most the three throughput rows; `frozen`, `equiv` and `rtl` pass | met: 30 passed, only `goals` open |
| Release 1.1 rebuilt unchanged | met: the committed views of `bam` equal the built ones (`rebuilt` 7 of 7), and the final DEF equals clean-9's |
| No cell added, removed, resized or moved | met: 0, 0, 0, 0 |
| Nets rerouted at most those the change touches | met: 18 of 18 |
| M5 to M7 and the vias above V4 unchanged | not met: two changed nets lose 2 M5 wires and 4 V4 vias each; M6 and V5 up are unchanged |
| Workload and bank latency equal to release 1.1's | met: 177; 182, 198, 186; latency 3, spread 0 |
| Power within 0.1 mW of 114.08 mW | met: 114.08 mW (estimate) |
| No routing, antenna or DRC violation | met: routing 6 of 6; DRC 0 violations on the default draw and on seeds 17 and 29 (runs drc-17, drc-29), which together judge all 11 windows that the new wires cross; the kit has no antenna rules |
| The release commit's own `make signoff` exits 0 | met: clean-11 exited 0, with every own check of both releases passing (scan shift `SCAN PASS 16 chains, longest 1873`, `ECO WIRES PASS`, four-state, views, floorplan and their failing cases) |

Open after release 1.2: the three throughput goals, the M5 target, and the
hand-back of `u2` after a drop, which at limits 1 and 0 is
sent once more than the limit allows, because changing it needs new cells
(specification, Release 1.2).

Release 1.1 is commit `663677d`, from which `make signoff` ran on a clean
checkout (clean-8, SIGNOFF OPEN with only the three throughput goals open).
It recovers area and power on release 1.0's outline (run record "Area and
power recovery"):

- The parser's output register copies half of a user's bitmap (506
  registers fewer, every workload figure unchanged).
- The scan chains are stitched again along the clock tree before hold
  repair, so hold buffers on scan inputs fall from 16,963 to 23. The chains'
  order is a committed view, `views/bam_scan_chains.txt`.
- Hold repair may use the kit's delay cells in place of strings of buffers.
- 1,353 spare cells in 123 groups stand over both arms and along the pin
  edges for metal-only changes (integration notes, Spare cells).
- Inverter pairs at the QN-only registers were not removed. The record gives
  what was tried and why it was not kept.

| Target of release 1.1 | Release 1.0 (clean-6) | Release 1.1 (clean-8) |
|---|---|---|
| Routed cells at most 130,000, spare cells included | 146,402 | 129,493 (met) |
| Cell area at most 20,300 um2 | 21,499.5 | 20,049.6 (met) |
| Power below 115.08 mW (workload, TT) | 115.08 mW | 114.08 mW (met, estimate), registers -0.58 and clock tree -0.37 mW by class |
| No global-route overflow before detailed routing | 2 tracks | 5 tracks (not met) |

The global-route overflow target is not met after three attempts: the
tree-ordered chains (1 track on release 1.0's RTL), a blockage round the
notch's inner corner, which cleared the corner, and spare cells kept out of
the band above banks 4 to 7. The tracks left lie in that band, on the via
columns at x = 140.2 and 172.7 um, where the pins of the lanes and the read
data sit and the placer already holds the routing near capacity. The
detailed router clears them, with no violation left.

Release 1.0 is commit `2917ed9`, whose layout `make signoff` built from a
clean checkout of `b53c065` (clean-6, SIGNOFF OPEN with the same three goals
open). The same checkout, brought up to `2917ed9`, then ran `signoff run
signoff/bam.toml --release`, which failed only on `goals`, since a release
admits no open row (run record "Planted faults", The release run). Release
1.0's layout is rebuilt beside the present lock by `make signoff` from a
checkout of `e25edc8`, whose layout and view inputs equal those of
`2917ed9`: `git diff 2917ed9 e25edc8` shows changes to the README, the
verification document, run records, `scripts/drc_windows.py` and the bench's
cases alone.

Open, with their figures in `signoff/pending`: the three throughput patterns
above. Also open and not in `signoff/pending`: the global-route overflow
above, CI's equivalence of the placed database alone (a fault of the flow
after placement is seen only by a whole layout and sign-off run), DRC of the
windows that no run judged, and the weaknesses listed in the verification
document.

The hand-off views are built by `make views` into `build/views/`: the GDS,
the LEF abstract of the L with the notch left open, SS and FF timing models,
netlists with and without supply pins, SPEF, standalone SDC for each mode,
the RX pin order and the scan chains in shift order (integration notes,
Views and how to read them). The LEF, the timing models, the SDC, the pin
order and the scan chain table are committed under `views/`, generated from
fix-2, the layout that clean-8 built again, and sign-off compares them with
the ones it builds.

## Building and testing

The test command is

    make ci

It runs the sign-off command's checks of the sources (lock, design, bench,
coverage and mutants), the unit bench of the dispatcher and banks, synthesis and placement,
the floorplan check, the early sign-off run on the placed DEF, the
equivalence of the synthesized netlist with the RTL and of the placed
netlist with the synthesized one, the scan shift simulation and the
four-state simulation, each with a case that it must reject, and prints the
number of passes and failures. The case that the proof against the RTL must
reject changes a gate before an APB register. Changes deeper in the core
ended without an answer within its budget, so the step fails then too but
does not find the difference (run record "Equivalence in two steps").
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
