Shoreline-BAM floorplan
=======================

The block is an L around the RX frame buffer, which takes the northeast corner
of a 1.3:1 bounding box, 40% of its width and 45% of its height. The die is the
bounding box, and the notch is a hard placement blockage and a routing
obstruction on every layer, with no power strap over it. Two small hard
placement blockages, 6 um each way round the notch's inner corner, keep cells
back from the gcell row that the notch's bottom edge halves, where global
routing overflowed (run record "Area and power recovery"). The floorplan is
written as Tcl hooks of the layout flow (``flow/outline.tcl``,
``flow/floorplan.tcl``, ``flow/macros.tcl``, ``flow/pins.tcl`` and
``flow/pdn.tcl``), which find the macros and ports by query.

Outline
-------

Utilization is the synthesized cell area plus the macro area over the area of
the L, the box less the notch. The flow's own figure divides by the whole box
and reads about 41% for the same outline, so ``flow/outline.tcl`` computes the
L's figure itself, and the floorplan check holds the placed design to it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - From
   * - Standard-cell area at synthesis
     - 15,463.0 um2 (101,664 cells)
     - ``make synth`` at commit ``64c7516``, ``LANES`` = 3
   * - Macro area
     - 25,982.9 um2
     - 17 of 16.72 x 84 um, 2 of 16.72 x 42 um, 3 of 8.36 x 28 um
   * - L area at 50%
     - 82,892 um2
     - (15,463.0 + 25,982.9) / 0.5
   * - Box area
     - 101,088 um2
     - L / (1 - 0.40 x 0.45)
   * - Box
     - 362.988 um x 279.180 um
     - height rounded up to a pair of 0.270 um rows, width to the 0.054 um
       site
   * - Notch
     - from (217.782, 153.630) to the northeast corner
     - 40% of the width and 45% of the height, on the site and row grids
   * - Utilization of the L
     - 49.9%
     - after rounding

The outline followed the synthesized area until RTL freeze, when it was
fixed in ``flow/outline.tcl``. The RTL changes after the freeze (window FIFO,
record park, ``FRAME_CYCLES`` and the throughput changes) raised the cell area
at synthesis to 16,396.1 um2 (108,473 cells), so the same L stood at 51.0%
in release 1.1. Release 2.0's record logic and fourth lane raise it further
on the same outline (Shoreline-BAM specification, Release 2.0), and the
floorplan check holds it to 47% to 55% at synthesis.

The outline is sized from the measured cell area, not from the requirement's
estimate of 48,000 cells. The planned size is corrected to about 100,000 cells
at synthesis with ``LANES`` at 3 (Shoreline-BAM specification, Planned size),
and the routed layout holds about 135,000 with the clock tree, repair and hold
buffers. By unit, the banks (10,880 registers) and the dispatcher and lanes
(1,578) match the plan, while the parser (3,352), the lookup (3,594) and the
collector (5,891) hold 12,837 registers against 3,500 planned (run record
"First synthesis").

Macros
------

Every macro keeps a 2 um halo. The fakeram macros have all their pins on one
side edge, on M4, with address and control towards the top, so each pair of
banks faces across a channel and the west macro of a pair is mirrored.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Orientation
   * - South row, y 0 to 84 um
     - Banks 0 to 11 in six facing pairs, each pair 49.44 um wide
       (2 x 16.72 um of macro, a 12 um channel and the outer halos), then the
       retry-queue column of three abutted two-port macros, then the TX pin
       corridor at the east end
     - West macro MY, east macro R0; queue MY
   * - North arm, top 84 um west of the notch
     - Banks 12 to 15 in two facing pairs, then the station map facing the
       two abutted context banks
     - West macro R180, east macro MX
   * - Spine, between the rows
     - Dispatcher, lane selects and B1 at each channel's mouth, return lanes,
       lookup, collector, parser, register block
     - placed by the flow

The channel of a pair holds 8 um of cells between the halos: the merge
register M2, RD and the return stage of both banks. B1 and the lane selects
sit at the channel's mouth in the spine, where the lanes run.

Bank latency
------------

The farthest bank from the spine's centre is about 260 um away by Manhattan
distance, so D0 reaches its B1 over a buffered wire and a 3:1 lane select in
one cycle. Placement gives that path more than 200 ps of slack at SS (run
record "First placement"), so no transport register is needed and the latency
from D0 to RD stays 3 cycles for all sixteen banks. The fixed stages around it
are in Shoreline-BAM interface.

SRAM clock lead
---------------

The SRAM and register-file views are typical-only and ask for 50 ps of hold at
every input. Rather than a hold buffer on each of the 2,894 macro inputs, each
macro's clock pin is hung on the tree ahead of its unit's registers (the bank,
the lookup or the retry queue). The lead is the mean clock arrival of the
unit's flip-flops less the arrival at the macro's clock pin.

The lead has a window for each macro rather than one value. Hold binds only at
FF, where the lead must cover the macro's hold less the shortest path from a
launching register to its pins. Setup into the macro binds at SS, where too
much lead eats the input paths. With 10 ps of margin on both, clean-2 gave
these windows (run record SRAM clock lead):

.. list-table::
   :header-rows: 1

   * - Macros
     - Lead at FF, at least
     - Lead at SS, at most
   * - Banks 0 to 15
     - 0 to 33 ps
     - 141 to 300 ps
   * - Station map and context banks
     - 15 to 35 ps
     - 196 to 244 ps
   * - Retry-queue register files
     - 32 to 40 ps
     - 90 to 138 ps

The lead at FF is about 0.55 of that at SS (0.38 to 0.67), so the flow aims
at 60 ps at SS, which puts most macros inside their window. A macro whose
buffer finds no tree net early enough can fall under its floor at FF, and hold
repair then pads its shortest inputs. The context banks also need about 10 ps
of lead at SS for the setup of their read data.

Pins
----

RX pins sit on the notch's west-facing inner edge, TX-side pins (``txr_*``,
``rty_*``) on the south edge in the corridor east of the retry queue, and APB,
clocks, resets and scan on the west edge across the spine. The order on each
edge is listed in Shoreline-BAM integration notes. Signal pins are on M4 to
M7.

Power grid
----------

Pitches are for one rail: each layer alternates VDD and VSS straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Role
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - Rails along the rows
   * - M5
     - 0.12 um
     - 5.4 um
     - Straps, so that each channel meets a pair
   * - M6
     - 0.288 um
     - 10.8 um
     - Straps
   * - M7
     - 0.544 um
     - 10.8 um
     - Straps, the widest that the layer allows
   * - M8, M9
     - 2.0 um
     - 6.48 um
     - Mesh that the SoC's bumps feed, 1.24 um between straps
   * - M5, M6, M7 over an SRAM
     - 0.312, 0.288, 0.544 um
     - 2.7, 5.4, 5.4 um
     - Macro grid from the M4 supply rails up to M8
   * - M5, M6, M7 over a register file
     - 0.312, 0.288, 0.544 um
     - 1.35, 2.7, 2.7 um
     - Closer macro grid for the retry queue's register files

Signals route on M1 to M7, and M8 and M9 carry only power. Each pair of
neighbouring layers is joined directly, so no via stack spans three layers.
The via arrays between M6 and M7 and between M7 and M8 use a cut pitch of
0.08 um, and those between M8 and M9 one of 0.114 um, because the default
arrays break the kit's V6, V7 and V8 spacing rules. The first grid (route-11)
joined M6 to M9 by stacked vias: their V6 cuts were too close and their M7
landings wider than M7 may be, and its 1.6 um straps at 32.4 um let the
static drop reach 11% (run record Power grid).
