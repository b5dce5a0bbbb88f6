Shoreline-BAM integration notes
===============================

``bam`` is one flat hard block, and each of the SoC's three radio MACs carries
its own copy. This page covers what the subsystem around it has to provide and
what it gets back. The ports and registers are listed in Shoreline-BAM
interface.

Outline and pins
----------------

The block is an L: the bounding box is 1.3:1, and the RX frame buffer takes
its northeast corner, 40% of the width and 45% of the height. The notch is a
placement blockage and a routing obstruction on every layer of the block, and
the block's grid stops at its edge, so the frame buffer can be placed in it
without keep-outs of its own. The outline is computed from the synthesized
cell area at 50% utilization of the L (Shoreline-BAM floorplan).

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Order
   * - ``rx_*``
     - Notch, west-facing inner edge
     - From south to north: ``rx_tready``, ``rx_tvalid``, ``rx_tlast``,
       ``rx_tuser[0]`` to ``rx_tuser[15]``, then each byte lane from 0 to 31
       as ``rx_tkeep[lane]`` followed by ``rx_tdata[8*lane]`` to
       ``rx_tdata[8*lane+7]``
   * - ``rty_*``, ``txr_*``
     - South, east corridor
     - From west to east: ``rty_data[151]`` to ``rty_data[0]``, ``rty_valid``,
       ``rty_ready``, ``txr_ready``, ``txr_valid``, ``txr_data[63]`` to
       ``txr_data[0]``
   * - Scan, clocks, resets, APB
     - West, across the spine
     - From south to north: ``scan_in[15]`` to ``[0]``, ``scan_out[15]`` to
       ``[0]``, ``scan_en``, ``test_mode``, ``clk``, ``rst_n``, ``pclk``,
       ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[11]`` to ``[0]``, ``apb_pwdata[31]`` to ``[0]``,
       ``apb_prdata[31]`` to ``[0]``, ``apb_pready``, ``apb_pslverr``

The RX order keeps each byte lane next to its keep bit and puts the handshake
nearest the spine, so that the frame buffer's output register can sit right
across the notch edge. Signal pins are on M4 to M7. M8 and M9 carry only the
block's power straps.

Timing at the boundary
----------------------

The port budgets below hold in the functional mode. They count from the mean
clock arrival at the block's registers, so the SoC clock tree must bring
``clk`` to the block's pin at the latency that the block's timing models give.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the block
     - Reason
   * - ``rx_*``
     - 365 ps, in and out
     - The frame buffer abuts the notch
   * - ``txr_*``
     - 520 ps
     - The TX MAC sits across the subsystem
   * - ``rty_*``
     - 470 ps
     - The TX queue manager
   * - ``apb_*``
     - 4.0 ns on ``pclk``
     - 
   * - ``scan_*``, ``test_mode``
     - 40% of the period
     - 

Every input is expected to be driven by a cell no weaker than
``BUFx4_ASAP7_75t_R``, and every output may see 5 fF. No combinational path runs
from an input to an output.

Clocks, resets and crossings
----------------------------

``clk`` (960 MHz) and ``pclk`` (100 MHz) are asynchronous to each other.
Each has its own reset, sampled by a two-stage synchronizer for both assertion
and release, so the block's ready and valid outputs always change on a clock
edge. ``rst_n`` must stay low for at least 4 ``clk`` periods and ``presetn``
for at least 4 ``pclk`` periods, with both clocks running. After ``rst_n``
rises, the block sweeps its memories for 256 cycles with its ready outputs low
and then accepts traffic. A reset of the APB domain alone leaves the core
running.

The TX MAC must keep its transmit records inside each agreement's window as
the block keeps it (``window_start`` to ``window_start + size``, readable with
``CONTEXT_READ``), and must retransmit an SN only after its retry record has
left the block. The block does not check either rule.

Test
----

In the scan shift mode ``scan_en`` and ``test_mode`` are both 1 and the 16
chains shift at 100 MHz on both clocks. Chains 0 to 14 hold the ``clk``
flip-flops and chain 15 the ``pclk`` ones, so no chain changes clock and none
needs a lockup latch. The chains are stitched by place and their lengths are
reported by ``scripts/scan_chains.tcl``. Every scan flip-flop of the kit has
only an inverting output, so each chain inverts once per stage.

``scan_en`` is static in each mode, 0 in the functional constraints and 1 in
the shift constraints, so the enable's own tree to every scan flip-flop and
clock gate is timed in neither. The tester must change it only while the
clocks are stopped or at least one scan period (10 ns) before the next clock
edge, which is far longer than the tree's delay.

Power
-----

The block has one supply, VDD and VSS. Its top two layers form a mesh that
the SoC's bumps feed: M8 (east-west) and M9 (north-south) straps 2.0 um wide,
alternating VSS and VDD every 3.24 um, so that each rail has a strap every
6.48 um on both layers. On M9 the VSS straps are centred at x = 2.0 um and the
VDD straps at x = 5.24 um, plus multiples of 6.48 um; on M8 the same holds in
y. East of the notch the M9 straps stop at its south edge. The block's pins
are these M9 straps. For the static IR analysis the SRAMs count 1.5 mW for
each 256x128 macro, 1.0 mW for each 256x64 and 0.8 mW for each two-port
macro, 29.9 mW in all, on top of what their Liberty views give, and the cells
take the power of the testbench's workload run. Figures that rest on these
abstract models are estimates.

The analysis assumes that the SoC feeds the block through bumps, not through
whole straps. Each rail has a bump every 64.8 um in both directions, and the
VSS bumps sit half a pitch away from the VDD ones in both directions, so that
the nearest VDD and VSS bumps are about 46 um apart. The VDD lattice starts
at (8.4, 8.0) um, which puts a VSS bump over the retry queue's register files
at the east end of the south row, the block's densest load. Each bump has a
16 um square pad that lands on every M9 strap of its rail lying wholly under
it (two or three straps), and feeds each of them at five points 3.2 um apart
along the strap. Only pads that lie wholly on the die and off the notch
count. ``scripts/power_sources.py`` writes these points into the sign-off
configuration and prints the table below with ``--table``.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps at x (um)
     - Bumps at y (um)
     - Count
   * - VDD
     - 8.4, 73.2, 138.0, 202.8
     - 8.0, 72.8, 137.6, 202.4, 267.2
     - 20
   * - VDD, below the notch
     - 267.6, 332.4
     - 8.0, 72.8, 137.6
     - 6
   * - VSS
     - 40.8, 105.6, 170.4
     - 40.4, 105.2, 170.0, 234.8
     - 12
   * - VSS, below the notch
     - 235.2, 300.0
     - 40.4, 105.2
     - 4

The SoC's bump map must give the block at least these bumps. The block's own
static drop from the bumps to its cells is limited to 3% on each rail. The
SoC's drop down to the bumps comes on top of that and belongs to the SoC's
budget.
