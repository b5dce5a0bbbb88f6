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

``views/bam_rx_pins.txt`` lists the 307 RX pins from north to south with the
layer and the centre of each, read from the final layout by ``make views``.
All of them sit at x = 217.642 um, 0.24 um deep and 20 nm short of the notch
edge, and alternate between M4 and M6 (``rx_tdata[255]`` on M4 at
y = 276.972 um down to ``rx_tready`` on M4 at y = 155.820 um). The frame
buffer's pins must face them on the same layers.

The abstract and the notch
--------------------------

``views/bam.lef`` is the abstract of the final layout. Its ``SIZE`` is the
bounding box, 362.988 um x 279.180 um, and the notch is left open: no pin and
no obstruction on any layer lies in the rectangle from (217.782, 153.630) um
to the northeast corner. We do not describe the L with an ``OVERLAP``
polygon, because the kit's technology LEF defines no overlap layer, so such a
polygon could not be read against it. A floorplanner therefore sees the
notch as free routing and placement space, and the frame buffer is placed in
it as an instance whose box lies inside the block's box. Overlap checks that
compare instance boxes alone must be told that the two may overlap there.

Over the L, every layer from M1 to M9 carries obstructions. On each layer
they are cut back from every pin shape of that layer by the layer's minimum
spacing, so that the SoC's router can reach the pin. The 646 signal pins have
one rectangle each. ``VDD`` and ``VSS`` are the M8 and M9 straps of the grid
(198 rectangles in all), so the SoC's grid lands on them from above.

Timing models and port budgets
------------------------------

``views/bam_SS.lib`` and ``views/bam_FF.lib`` are timing models of the
functional mode, one cell ``bam``, written from the routed layout with the
parasitics of their own corner, each in a session of its own. They are
written from the functional SDC without ``set_driving_cell``, so no driver is
counted into the arcs. Each input of a gate is timed alone, as the sign-off
timer times it, even where two inputs of one gate share a net. Setup and
hold are given against ``clk`` or ``pclk`` for every input that the logic
reads, and clock-to-output, late and early, for every output. The clock pins carry the clock tree's latency as
``max_clock_tree_path`` and ``min_clock_tree_path``. The model writer does
not follow an arc between two outputs of one cell, such as a full adder's
carry to its sum, which the timer follows. Where the timer's shortest path
from an input runs through such an arc, that input's hold table is raised to
the timer's figure (``flow/views_liberty.tcl``): in the present layout the
rising hold of ``txr_data[26]`` and ``txr_data[31]`` to ``txr_data[37]`` at
SS, by up to 5.3 ps, and seven of them at FF, by up to 3.5 ps.

The constraint tables already include the block's 5% OCV derate and leave
clock uncertainty to the SoC. The delay arcs (clock-to-output and the tree
latency) are nominal, so the SoC's own derate applies to them as to any cell.
The figures below are the models' entries at zero slew on the clock and the
data pin, with the outputs at the 5 fF of the budget.

.. list-table:: Clock latency at the block's pins, from the models (ps)
   :header-rows: 1

   * - Clock
     - SS, early
     - SS, late
     - FF, early
     - FF, late
   * - ``clk``
     - 352.1
     - 547.0
     - 191.5
     - 276.0
   * - ``pclk``
     - 181.6
     - 210.6
     - 101.6
     - 113.9

The port budgets of the table in the next section count from the mean clock
arrival at the registers. In the standalone SDC that mean is a named register
clock pin (``-reference_pin``), the one nearest the mean at both corners. The
SoC's tree must bring ``clk`` to the block's pin so that the block's
registers see it at the latency above.

.. list-table:: Worst port figures of each group in the models (ps, against the clock pin)
   :header-rows: 1

   * - Group
     - Setup SS
     - Hold SS
     - Clock-to-output SS, late / early
     - Setup FF
     - Hold FF
     - Clock-to-output FF, late / early
   * - ``rx_*``
     - 60.8
     - 326.6
     - 741.9 / 615.1
     - 12.2
     - 188.3
     - 383.5 / 317.4
   * - ``txr_*``
     - -19.1
     - 344.6
     - 800.8 / 660.7
     - -8.5
     - 194.3
     - 434.5 / 358.1
   * - ``rty_*``
     - -5.2
     - 316.9
     - 816.8 / 551.1
     - -6.5
     - 182.1
     - 442.3 / 298.2
   * - ``apb_*`` (``pclk``)
     - 572.2
     - 95.6
     - 564.8 / 379.7
     - 256.4
     - 65.0
     - 273.5 / 201.2
   * - Scan chains 0 to 14, ``test_mode``
     - -60.8
     - 342.6
     - 892.2 / 683.3
     - -19.9
     - 190.5
     - 479.2 / 353.8
   * - Scan chain 15 (``pclk``)
     - 6.7
     - 68.5
     - 535.9 / 506.9
     - -13.8
     - 54.9
     - 262.9 / 256.6
   * - ``rst_n``, ``presetn``
     - -151.2
     - none
     -
     - -88.3
     - none
     -

These figures are the models' own, as ``make check-liberty`` reads them, on
the present layout (run rel32f). They rest on the
typical-only SRAM models under the SDC's 10% derate, so they are estimates.

Views and how to read them
--------------------------

``make views`` builds every view into ``build/views/`` from the final layout
in the flow's results folder and then runs both checks of the next section.
``make views-update`` copies the text views into ``views/``, where sign-off
compares them with the ones it builds.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Read with
   * - GDS, merged as sign-off reads it
     - ``build/views/bam.gds``
     - the SoC's stream-out, top cell ``bam``
   * - Abstract
     - ``views/bam.lef``
     - ``read_lef`` after the kit's technology LEF
   * - Timing models, SS and FF
     - ``views/bam_SS.lib``, ``views/bam_FF.lib``
     - ``read_liberty`` at the corner of each
   * - Netlist, without and with supply pins
     - ``build/views/bam.v``, ``build/views/bam_supply.v``
     - ``read_verilog``, with the kit's cell and macro views
   * - Parasitics, SS and FF
     - ``build/views/bam_SS.spef``, ``build/views/bam_FF.spef``
     - ``read_spef -path`` for the instance, with the netlist. ASAP7 has one
       set of extraction rules, so both files hold the same values.
   * - SDC, functional and scan shift mode
     - ``views/bam_func.sdc``, ``views/bam_shift.sdc``
     - ``read_sdc`` on the block's netlist. Each file is standalone: the
       helper's values are written in and no other file is read.
   * - RX pin order
     - ``views/bam_rx_pins.txt``
     - text, one pin a line from north to south
   * - Scan chains in shift order
     - ``views/bam_scan_chains.txt``
     - text, one flip-flop a line: chain, position from ``scan_in``,
       polarity at its SI, instance

Checks of the views
-------------------

``make check-lef`` compares the abstract with the final DEF: the size, the
notch left open on every layer, obstructions that cover the L but for the
pins' clearance, and the name, direction, layer and shape of every pin, the
supply straps included. ``make check-lef-bad`` runs it on a copy with five
planted faults and must see it fail.

``make check-liberty`` times the routed layout with each corner's parasitics
and compares setup, hold and both clock-to-output figures of every port with
the model, to 3 ps. The timer times each input of a gate alone, as the
models do. ``make check-liberty-bad`` plants a setup 20 ps short and a
missing hold arc and must see both reported. On release 2.0's layout
(run rel30) every port agrees with the models within 1.1 ps at SS and 0.6 ps
at FF. On release 1.0's, ``apb_prdata[0]`` and ``scan_out[0]`` ended in a
long wire after their last buffer and missed by up to 112 ps.

Where two inputs of one gate share a net, the layout tool's timer can treat
them as switching together and correct the gate's delay. The sign-off timer
does not, and the layout tool's model writer counted the correction twice on
the path from ``txr_valid`` to a register, which asked 3.6 ps more hold at FF
than the timer did (run clean-14). The models and their check therefore time
every input alone. The same comparison run in ``openroad`` on the DEF
(``make check-liberty-open-SS``) then agrees with the models within 1.1 ps on
every port that it times. It gives the 34 inputs that no path of the
functional mode reads (``txr_data[25:0]``, ``scan_en`` and ``test_mode``
among them) a slack of one period, which the comparison counts as faults.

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

The resets and their outcomes:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - Ports meanwhile
   * - ``rst_n``
     - 4 ``clk`` periods
     - Queued records, users in flight, counters, configuration, and through
       the sweep every scoreboard word, map row and context
     - ``rx_tready``, ``txr_ready`` and ``rty_valid`` low from the third
       edge after the assertion until the sweep ends, about 262 edges after
       the release. APB accesses to core registers end with ``PSLVERR``
   * - ``presetn``
     - 4 ``pclk`` periods
     - The APB side of the crossing only. A write that had reached the core
       takes effect
     - The core's ports keep running. An APB access started while the
       synchronizer still holds the APB side waits with ``PREADY`` low

TX MAC
------

The TX MAC must keep its transmit records inside each agreement's window as
the block keeps it (``window_start`` to ``window_start + size``). It learns the
window start from the window records on the retry port (bit 133 set) and from
``SETUP``, and drops a pending retransmission once a window record passes its
SN (Shoreline-BAM specification, Window record). It must retransmit an SN only
after its retry record has left the block.

The block drops a transmit record that a window move has passed before the
TX MAC took the move's window record on ``rty_*`` (Shoreline-BAM
specification, Transmit record). A transmit record offered on ``txr_*``
before the window record is taken, or at the same edge, is still checked
against it, however long it waits for ``txr_ready``. One first offered after
that edge is not, so the TX MAC must apply a window record to every transmit
record that it offers after taking it. A TX MAC that holds its next record in
a pipeline register ahead of ``txr_valid`` must drop a passed retransmission
from that register too. The block checks nothing else of these rules.

A transmit record of an agreement with a user, advance or command in flight
waits inside the block until that agreement's slot is given back, while
records of other agreements pass it, and ``txr_ready`` falls once a second
such record is taken. That slot can wait for the retry queue, so the TX side
must never make ``rty_ready`` wait for ``txr_ready``. Back to back, the port
takes two records in three cycles, and one every other cycle while a record
waits for its agreement.

Test
----

In the scan shift mode ``scan_en`` and ``test_mode`` are both 1 and the 16
chains shift at 100 MHz on both clocks. Chains 0 to 14 hold the ``clk``
flip-flops and chain 15 the ``pclk`` ones, so no chain changes clock and none
needs a lockup latch. The chains are stitched by place after global
placement and stitched again along the clock tree once it is built, so that
neighbours in a chain mostly share a clock leaf and the shift paths need
almost no hold buffers. A chain end whose clock leaf is far from the mean
arrival is swapped for a flip-flop of the same chain near it, since the first
and last flip-flops of a chain are port registers. In the present layout
chains 0 to 14 hold 2,067 flip-flops each and chain 15 holds 79. The view
``views/bam_scan_chains.txt`` gives each chain's length and its flip-flops in
shift order, with the polarity at which a bit from ``scan_in`` reaches each
one; ``scripts/scan_chains.tcl`` writes it from the final layout (``make
views``). Every scan flip-flop of the kit has only an inverting output, so
each chain inverts once per stage.

``scan_en`` is static in each mode, 0 in the functional constraints and 1 in
the shift constraints, so the enable's own tree to every scan flip-flop and
clock gate is timed in neither. The tester must change it only while the
clocks are stopped or at least one scan period (10 ns) before the next clock
edge, which is far longer than the tree's delay.

Spare cells
-----------

The layout holds 1,353 spare cells for later metal-only changes, about 1% of
its cells, made by ``flow/spares.tcl`` after global placement. They
stand in 123 groups of 11 cells, each group within about 10 um:

.. list-table::
   :header-rows: 1

   * - Cells in a group
     - Kinds (RVT)
   * - 2
     - ``INVx2``
   * - 1 each
     - ``BUFx2``, ``AND2x2``, ``OR2x2``, ``NAND2x1``, ``NOR2x1``, ``AO21x1``,
       ``OA21x2``, ``AO22x1`` (with an inverter, also a 2:1 multiplexer)
   * - 1
     - ``TIELOx1``, which holds every input of the group low

The kinds follow the functions that synthesis uses most: inverters are a
quarter of its gates, and AND-OR and OR-AND gates most of the rest. Outputs
are left open. Cells and tie nets are ``dont_touch``, so no repair sized or
removed them, and the structure check of sign-off passes with them and no
allowance, since no spare output drives a net.

Places in the layout of release 1.1:

.. list-table::
   :header-rows: 1

   * - Where
     - Groups
   * - Grid of 20 um over the lower arm's spine, y 84 to 153.6 um
     - 71
   * - Grid over the upper (west) arm, y above 153.6 um
     - 34
   * - Grid over the TX corridor at the south edge's east end
     - 8
   * - Along the west edge's pins (APB, clocks, resets, scan), 7 um in
     - 3
   * - Along the RX pins on the notch's inner edge, 7 um in
     - 5
   * - Along the TX pins on the south edge, 7 um in
     - 2

The channels between facing banks hold 8 um of cells and no group; a change
there uses a group at the channel's mouth in the spine. Group N's cells are
named ``spare_gNNN_<kind>_<i>``, its tie cell ``spare_gNNN_tie`` and its tie
net ``spare_gNNN_lo``; their places are in the final DEF and GDS. To use a
spare:

1. Clear ``dont_touch`` on the spare and on its group's tie net, because the
   database refuses to change the connections of either while it is set.
2. Disconnect the inputs that it needs from the tie net and connect them.
3. Connect its output and move the loads of the old logic onto it.
4. Set ``dont_touch`` again on the spare and the tie net.

The rest of the group stays tied. Release 1.2's edit followed these steps
(``eco/retry_limit.tcl`` at its commit). On a later layout, ``make eco-edit
ECO_EDIT=...`` runs such an edit on the final database and ``make eco-route``
routes the changed nets with every other net held.

There are no spare flip-flops. A flip-flop needs its clock pin on the tree,
which a later metal-only change cannot move, and one whose clock is tied
would be an unclocked register in timing and a register without a partner
in both equivalence steps. A change that needs state takes a register of
the design or waits for a new layout.

Release 1.2
-----------

Release 1.2 is release 1.1 with a metal-only change: the retry limit counts
transmissions, and ``ID`` reads 0x0BA7_0002 (Shoreline-BAM specification,
Release 1.2). Ports, pins, the outline, the abstract, the RX pin order and the
scan chains are those of release 1.1, and so are every cell and its place.
Its views were in ``views/1.2/`` at its commit, built by ``make eco-views``
from the ECO database and compared by sign-off as release 1.1's were.

.. list-table::
   :header-rows: 1

   * - View of release 1.2
     - Against release 1.1
   * - ``views/1.2/bam.lef``, ``bam_rx_pins.txt``, ``bam_scan_chains.txt``
     - Equal
   * - ``views/1.2/bam_SS.lib``, ``bam_FF.lib``
     - Within 1.6 ps at SS and 0.8 ps at FF; the largest change is at the
       APB inputs, whose read data now passes a spare gate
   * - ``views/1.2/bam_func.sdc``, ``bam_shift.sdc``
     - Equal
   * - GDS, netlist and SPEF under ``build/views-eco/``
     - The changed nets and spare connections only

The change uses ten spare cells of two groups:

.. list-table::
   :header-rows: 1

   * - Group and place
     - Cells used
     - Function
   * - ``spare_g068``, at x = 126.7 to 128.4 um, y = 149.7 to 150.3 um
     - ``and2x2_0``, ``or2x2_0``, ``invx2_0``, ``invx2_1``, ``ao21x1_0``,
       ``nand2x1_0``, ``oa21x2_0``
     - The retry limit decremented and held at 0, in complement, into the
       first inverter after each ``u_collector.u_slots.retry_limit``
       register, which feeds the limit comparator of release 1.1
   * - ``spare_g082``, at x = 67.1 to 67.6 um, y = 170.0 to 170.5 um
     - ``invx2_0``, ``and2x2_0``, ``or2x2_0``
     - Bits 0 and 1 of the read data register loaded with the new ``ID``

Eighteen nets change their connections: the three limit registers' outputs,
the seven new nets of group 68, the answer and the two read data inputs of
group 82 with its three new nets, and both groups' tie nets. They are routed
again on M2 to M4, and every other wire and via is release 1.1's. The masks
that change are M1 to M5 and the vias V1 to V4: the new wires and vias lie
on M1 to M4 and V1 to V3, and the outputs of limit registers 0 and 2 reached
their first inverter on M5, whose wires and V4 vias that route removes. The
base layers, V5 and above, and M6 and above are unchanged (sign-off,
``frozen``). The run record "Retry limit ECO" has the nets and figures.

After release 1.2, 1,343 spare cells remain: all eleven cells of 121 groups,
``bufx2_0``, ``nor2x1_0`` and ``ao22x1_0`` of group 68, and ``invx2_1``,
``bufx2_0``, ``nand2x1_0``, ``nor2x1_0``, ``ao21x1_0``, ``oa21x2_0`` and
``ao22x1_0`` of group 82, each group with its tie cell.

Release 2.0
-----------

Release 2.0 is a new layout of release 1.2's function in which retry records
and hand-back clears leave at the rate at which they are found
(Shoreline-BAM specification, Release 2.0). Nothing changes at the ports:
the pins, their order, the outline, the abstract and the register map are
those of release 1.2, and ``ID`` still reads 0x0BA7_0002. The TX queue
manager sees retry records sooner after a BlockAck, because the collector
writes up to three queue words a cycle. The queue still holds 64 records and
sends one a cycle, so ``rty_ready`` works as before. On the transmit port a
retransmission that a window move has passed is dropped, and records can wait
for a user of their agreement (TX MAC).

One fault of releases 1.1 and 1.2 is gone. At the retry limit, a
window-start MPDU whose bit was clear (its retransmission still pending)
was put into a drop record of the same block and into the word's hand-back
clear. Release 1.2 showed it whenever the limit was 1 and the block already
held MPDUs passed by the window; release 1.1 only at a limit of 0.

At retry limits 1 and 0 release 2.0 retries nothing. Every MPDU behind the
acknowledged edge that is handed back leaves in a drop record, and the window
moves past the edge with a retry count of 0. Release 1.2 dropped the
window-start MPDU and retried the next unacknowledged one (``u2``) in the
same user, which sent that MPDU once more than the limit allows. The TX MAC
drops a retransmission still pending behind the new window start when the
window record arrives, as it does after any move of the window. ``ID`` is
unchanged, so software cannot tell the two releases apart by it.

.. list-table::
   :header-rows: 1

   * - View of release 2.0
     - Against release 1.2
   * - ``views/bam.lef``, ``bam_rx_pins.txt``
     - Equal
   * - ``views/bam_scan_chains.txt``
     - New chains of the new layout, 16 as before
   * - ``views/bam_SS.lib``, ``bam_FF.lib``
     - New timing models of the new layout
   * - ``views/bam_func.sdc``, ``bam_shift.sdc``
     - Equal but for the two registers whose clock pins give the core and APB
       edges
   * - GDS, netlists and SPEF under ``build/views/``
     - New

The layout again holds 1,353 spare cells in 123 groups, placed by the same
rules as release 1.1's (Spare cells above), 113 on the grid and 10 along the
pin edges. Their places are in the final DEF. A metal-only change on this
layout uses ``make eco-edit ECO_EDIT=...`` and ``make eco-route`` with the
procedure above.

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
