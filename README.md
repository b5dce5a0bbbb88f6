# Shoreline-BAM

Shoreline-BAM is the multi-user block-ack scoreboard and retry manager of a
Wi-Fi 7 access-point MAC. It keeps a 1,024-bit transmit scoreboard for each of
512 station/TID agreements, applies compressed and Multi-STA BlockAck frames
from the RX MAC, takes transmit records from the TX MAC, and hands every MPDU
that was not acknowledged back to the TX queue manager as a retry or drop
record. It is one flat block, `bam`, in ASAP7 at 960 MHz, with 22 SRAM macros,
signed off in a functional and a scan-shift mode.

![Floorplan of bam: the L around the RX frame buffer's notch, the 22 SRAM macros with their halos, the signal pins by interface, and arrows from the RX pins through the parser, lookup, dispatcher, banks, collector and retry queue to the retry pins](doc/layout.png)

The picture shows the floorplan of the layout of commit `2fd22f3` (the
release 1.1 candidate), drawn 800 pixels wide from its final DEF by
`scripts/picture.py` with KLayout and ImageMagick
(`make picture PICTURE_DEF=...`). Banks 0 to 11 stand in the south row beside the retry
queue's register files, and banks 12 to 15 in the north arm beside the
station map and the context banks, each macro with its 2 um halo on the
standard-cell area. The signal pins are drawn as ticks outside the block,
coloured by interface. Each unit is marked at the centroid of its cells, and
the arrows follow a BlockAck frame from the RX pins to the retry records.
The routing and the path of the transmit records are not drawn.

## Status

The RTL was frozen at commit `a87a7d5` with the outline fixed at 362.988 um x
279.180 um (101,339.0 um2, the L 83,108.4 um2). It changed after the freeze
for the throughput count, the window records that tell the TX MAC the
block's window start, the retry count after a drop at the limit, the wait of
context commands for the retry queue, and two throughput changes, each with
its reason in the specification (RTL freeze). Release 1.0 carries the RTL of
commit `748e361`. The outline stayed fixed, and the L stood at 51.0% with that
RTL. Since then the parser copies only half of a user's bitmap into its output
register, for release 1.1 (below).

`make signoff` from a clean checkout of `b53c065` beside the locked limits
(run clean-6, run record "Closure runs", figures in `runs/signoff.csv`)
ended in **SIGNOFF OPEN**, with 29 checks passed and only the three further
throughput goals open (182, 198 and 186 cycles against 180, after three
changes each, listed in `signoff/pending` with their causes). The block is
therefore not signed off. The run compared the committed views with the ones
it built and found all six equal, and an in-place build on other cores gave
the same layout, byte for byte.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 31 ps uncertainty, both modes | 0 ps | +46.5 ps (slack 36 of 36 items) | clean-6 |
| Hold at SS and FF, 10 ps uncertainty | 0 ps | +11.6 ps, at FF | clean-6 |
| Slew, capacitance and fanout | Liberty's limits | met (electrical 13 of 13) | clean-6 |
| Clock slew, skew at port registers, latency | sign-off's bars | met (clocks 16 of 16) | clean-6 |
| SLVT share of cells | 35% | 4.9% of the routed cells | clean-6, flow report |
| Starting utilization of the L | 50% | 49.9% at freeze, 51.0% with the post-freeze RTL on the fixed outline | `make synth` |
| Die area, fixed at freeze | 101,338 to 101,340 um2 | 101,339.0 um2 | clean-6 |
| Static IR drop per rail | 3% | 1.21% VDD, 0.91% VSS (estimate, typical-only SRAM models) | clean-6 |
| Routing, DRC, LVS | clean | routing 6 of 6, DRC 3 of 3 on 208 windows, LVS 7 of 7; four more DRC seeds on the same layout passed, 473 of the 1,036 windows judged in all (run record "DRC beyond the sampled windows") | clean-6 |
| SRAM clock lead | each macro's window (floorplan, SRAM clock lead) | 37.8 to 79.9 ps at SS, 17.7 to 47.6 ps at FF; setup and hold met at every macro (estimate) | clean-6, flow report |
| Bank access latency, equal for all banks | 5 cycles | 3, spread 0 | bench `bank_latency`; unit bench of the dispatcher and banks |
| 32-user Multi-STA BlockAck with 64 retries, the two planned hole distributions | 180 cycles | 177 (`FRAME_CYCLES`, worse of `rty_ready` high and held low) | bench `workload`, clean-6 |
| The same, last four users with a hole a half-word | 180 cycles | 182 (open) | bench `workload`, clean-6 |
| The same, last eight users with a hole a word | 180 cycles | 198 (open) | bench `workload`, clean-6 |
| The same, transmit records into one word of bank 0 | 180 cycles | 186 (open) | bench `workload`, clean-6 |
| Cells as placed | about 48,000 (the requirement's estimate) | 146,402 routed; the planned size is corrected to about 100,000 at synthesis, because the parser, lookup and collector hold whole user bitmaps (specification, Planned size) | clean-6 |

Figures that rest on the typical-only SRAM models are estimates. The
throughput figures count from the frame's first beat to its last scoreboard
write or record written into the retry queue, which the block reports in
`FRAME_CYCLES`. The count to the last record at the port is printed beside
each (170, 181, 196 and 186).

## Release

Release 1.0 is commit `2917ed9`. Its RTL, constraints, layout scripts and
views are those of `b53c065`, from which `make signoff` ran on a clean
checkout (clean-6, SIGNOFF OPEN with the three throughput goals open) and
built every view as `make views` does, with both of the views' own checks
passing and the six committed views equal to the built ones byte for byte. It
adds the RX pin fault and the proof of synthesis against the RTL in CI. The
same checkout, brought up to `2917ed9` with its build kept, then ran `signoff
run signoff/bam.toml --release`, which ended in **SIGNOFF FAIL** after 190 minutes, with 30 checks passed
and only `goals` failed: a release admits no open row, and the three
throughput goals are open (run record "Planted faults", The release run).
Every planted fault was caught there, 7 of 7, the SRAM lead fault among
them. Commits up to `e25edc8` add bench cases and records only.
Release 1.0's layout is rebuilt beside the present lock by `make signoff`
from a checkout of `e25edc8`, whose layout and view inputs equal those of
`2917ed9`: `git diff 2917ed9 e25edc8` shows changes to the README, the
verification document, run records, `scripts/drc_windows.py` and the bench's
cases alone.

Closed in the release: the window records for the TX MAC, the count after a
drop at the limit, the teardown that waits for the queue, the outline kept
at freeze, the hand-off views with their own checks, the reset tests, the
seven planted faults, the proof of synthesis against the RTL, and the
corrected planned size. Open, with their figures in `signoff/pending`: the
three throughput patterns above (182, 198 and 186 cycles against 180, after
three changes each). Also open and not in `signoff/pending`: two tracks of
global-route overflow that the detailed router clears, DRC of the 563
windows that no run judged, and the weaknesses listed in the verification
document.

The hand-off views are built by `make views` into `build/views/`: the GDS,
the LEF abstract of the L with the notch left open, SS and FF timing models,
netlists with and without supply pins, SPEF, standalone SDC for each mode and
the RX pin order (integration notes, Views and how to read them). The LEF,
the timing models, the SDC and the pin order are committed under `views/`,
generated from the clean-5 layout, which clean-6 built again byte for byte,
and sign-off compares them with the ones it builds.

## Toward release 1.1

Later commits change the RTL and the clock-tree stage for release 1.1, which
recovers area and power on the same outline (run record "Area and power
recovery"). No `make signoff` has run on them yet, so the figures above and
the committed views still belong to release 1.0, and `rebuilt` will fail on
these commits until the views are made again from their layout. So far:

- The parser's output register copies half of a user's bitmap (506
  registers and 782 cells fewer at synthesis, every workload figure
  unchanged, the bench, coverage and mutants passing).
- The scan chains are stitched again along the clock tree before hold
  repair. Run scan-order-1 (release 1.0's RTL, layout rebuilt from the tree
  stage on) has 28 hold buffers on scan inputs against 16,963.
- Inverter pairs at the QN-only registers were not removed (the record gives
  what was tried), and no spare cells are placed yet.

| Target of release 1.1 | Release 1.0 (clean-6) | scan-order-1, flow report |
|---|---|---|
| Routed cells at most 130,000 | 146,402 | 130,609 |
| Cell area at most 20,300 um2 | 21,499.5 | 20,275.9 |
| Power below 115.08 mW (workload) | 115.08 mW | not measured |
| No global-route overflow before detailed routing | 2 tracks | 1 track |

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
Yosys, Verilator and Rumur. `build/` holds every result and is never committed.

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
