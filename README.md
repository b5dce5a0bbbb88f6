# Shoreline-BAM

Shoreline-BAM is the multi-user block-ack scoreboard and retry manager of a
Wi-Fi 7 access-point MAC. It keeps a 1,024-bit transmit scoreboard for each of
512 station/TID agreements, applies compressed and Multi-STA BlockAck frames
from the RX MAC, takes transmit records from the TX MAC, and hands every MPDU
that was not acknowledged back to the TX queue manager as a retry or drop
record. It is one flat block, `bam`, in ASAP7 at 960 MHz, with 22 SRAM macros,
signed off in a functional and a scan-shift mode.

![Routed layout of bam: the L around the RX frame buffer's notch, with the signal routing on M4 to M7 over the banks of the south row and the north arm, and the pins on the west, south and notch edges](doc/layout.png)

The picture shows the routed layout of run clean-2 (`make signoff` from a
clean checkout of commit `6833142`, on the RTL of commit `a87a7d5`), drawn 700
pixels wide by `scripts/picture.tcl` with the routing on M4 to M7.

## Status

The RTL is frozen at commit `a87a7d5`, with the outline fixed at 362.988 um x
279.180 um (101,339.0 um2, the L 83,108.4 um2). `make signoff` from a clean
checkout (run record "Whole sign-off run from a clean checkout", figures in
`runs/signoff.csv`) rebuilt the layout and ended in **SIGNOFF PASS**, with 27
checks passed and six not applicable. That clone had no locked limits beside
it, so a second clean run (clean-3, a clone beside them) repeated it with the
same figures and compared the lock too: SIGNOFF PASS, 28 passed. DRC is judged on 208 of the die's 1,036
windows, as the command samples a die of this size. The project's own open
items stand in `signoff/pending` with their figures and causes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 31 ps uncertainty, both modes | 0 ps | +15.0 ps (slack 36 of 36 items) | clean-2 |
| Hold at SS and FF, 10 ps uncertainty | 0 ps | +11.3 ps | clean-2 |
| Clock slew, skew at port registers, latency | sign-off's bars | met (clocks 16 of 16) | clean-2 |
| SLVT share of cells | 35% | 3.4% placed, 3.2% routed | clean-2 |
| Starting utilization of the L | 50% | 49.9% at synthesis | `make synth`, RTL freeze `a87a7d5` |
| Static IR drop per rail | 3% | 1.20% VDD, 0.90% VSS (estimate, typical-only SRAM models) | clean-2 |
| Routing, DRC, LVS | clean | routing 6 of 6, DRC 3 of 3 on 208 windows, LVS 7 of 7 | clean-2 |
| SRAM clock lead | each macro's window (floorplan, SRAM clock lead) | setup and hold met at all 22 macros (estimate); four under their floor at FF, with hold buffers | clean-2, run record SRAM clock lead |
| Bank access latency, equal for all banks | 5 cycles | 3, spread 0 | bench `bank_latency`; unit bench of the dispatcher and banks |
| 32-user Multi-STA BlockAck with 64 retries | 180 cycles | 170 (other hole patterns 182 and 193, open) | bench `workload` |
| Cells as placed | about 48,000 (the requirement's estimate) | 135,596 routed; the planned size is corrected to about 100,000 at synthesis, because the parser, lookup and collector hold whole user bitmaps (specification, Planned size) | clean-2 |

Figures that rest on the typical-only SRAM models are estimates.

## Building and testing

The test command is

    make ci

It runs the sign-off command's checks of the sources (lock, design, bench,
coverage and mutants), the unit bench of the dispatcher and banks, synthesis and placement,
the floorplan check, the early sign-off run on the placed DEF, the
equivalence of the placed netlist with the synthesized one, the scan shift
simulation and the four-state simulation, each with a case that it must
reject, and prints the number of passes and failures. The proof of the
synthesized netlist against the RTL (`make equiv-synth`) is not part of it:
it ends without an answer inside its 15-minute budget, and the whole sign-off
run's own equivalence checks stand in. `make signoff` rebuilds the layout and runs the whole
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
