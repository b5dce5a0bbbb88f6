First placement of the RTL
==========================

These runs place the full RTL (``LANES`` = 4) with scan flip-flops swapped in
and stitched, the RTL's clock gates, 5% derates, 31 ps of setup uncertainty
and the slow (SS, 0.63 V, 100 C) views. Clocks are ideal and wires are
estimated from the placement, so the figures are placement estimates. The
SRAM and register-file views are typical only and carry a 10% derate, so
paths through them are estimates too.

==========  ====================================  =========  =========  ========  =========
Run         Change                                WNS (ps)   TNS (ps)   Hold      Cells
==========  ====================================  =========  =========  ========  =========
place-1     first RTL, units not yet committed    -32.8      -68.6      +15.4     117,735
place-2     RTL before d2c9521                    -46.2      -508.6     +15.8     118,501
place-3     two periods from ``scan_en``          -20.3      -38.9      +27.9     118,759
place-4     timing repair after placement         +53.9      0.0        +25.0     118,108
place-5     ``scan_en`` bounded in both domains   +35.5      0.0        +12.7     118,001
cts-trial   trial clock tree on place-5           +39.1      0.0        +9.1      119,609
place-6     barred cells kept out of the repair   +60.9      0.0        +12.7     118,634
==========  ====================================  =========  =========  ========  =========

The die is 363.0 um x 279.2 um, with the notch from (217.8, 153.6). The
placer's final overflow was 0.099, and its routing estimate put the top 1% of
tiles at 1.08 of their capacity. Counted in 3 um tiles, the cells fill the
spine to 0.56 in the median tile and 0.78 at the 99th percentile, with no
tile over 0.9. Five of the six south channels and two of the three north
channels hold cells along their whole length.

The scan enable tree (place-2)
------------------------------

The worst paths ran from ``scan_en`` to the SE pins of the retry queue's
flip-flops at the east end of the south row::

   416.7  input external delay
   419.4  scan_en (in)
   971.7  u_retry_queue.skid_data[67]$_DFFE_PP_/SE, after 20 buffers
   -85.2  library setup time
   -46.2  slack (VIOLATED)

``scan_en`` reaches 26,196 scan flip-flops and 48 clock gates across the
whole die, and the 40% port budget at 960 MHz leaves 510 ps for that tree.
The tester changes ``scan_en`` only between shift and capture, and the next
capture edge comes at least two core periods later. We first gave these paths
a multicycle of two (place-3), but a trial clock tree showed the same fault
on the APB flip-flops (-45.8 ps to ``u_apb.request_addr[11]`` SE): there the
clk-to-pclk crossing bound of 1,000 ps takes precedence over a multicycle
path. The functional SDC now bounds every path from ``scan_en`` to two core
periods (2,083 ps) with one ``set_max_delay`` from the port, which covers both
domains and keeps the hold checks (place-5). The early sign-off run notes that
this bound rests on the project's own proof: the scan shift simulation must
hold ``scan_en`` steady for two core periods before each capture edge.

The lookup's select stage (place-1 to place-3)
----------------------------------------------

Every other failing path was inside ``bam_lookup``, from the select stage's
registers (``u_lookup.select``, ``u_lookup.user_bitmap``) to the search
results ``word_edge_index``, ``word_first_index`` and
``word_second_index``. In one cycle that stage:

1. picks one of the eight 128-bit words of the 1,024-bit user bitmap, three
   times (edge, first zero and next word), so each bitmap bit drives three
   8:1 word selects;
2. builds the window masks from ``select.low`` and ``select.high``;
3. searches 128 bits for the first and second set bit
   (``bam_lookup_first``, ``bam_lookup_second``);
4. chooses ``second_index`` from three results.

That is about 20 levels of logic, and the first 350 ps of the worst path went
into driving one bitmap bit to its three selects through ``INVx1`` cells. The
stock place stage repairs only slew and load limits. With timing repair added
right after placement these paths met. If they come back after the clock
tree, the fix belongs in the RTL: the range stage already knows the three
word numbers, so it can register the three selected and masked words (384
flip-flops), and the select stage then starts its searches from those
registers.

In place-6 the worst path (+60.9 ps) is the next stage of the lookup, from
``u_lookup.word`` to the word queue ``u_lookup.u_queue.entry``: the 128-bit
rotation of the bitmap by ``word.base[6:0]`` into scoreboard order, the mask
choice of each pushed word and the queue's write select in one cycle. It is
followed by ``rty_ready`` into the retry queue's ready register (+61.7 ps),
which spends most of the 470 ps port budget outside the block.

A path from the context bank's read data into ``u_lookup.range`` (-18.8 ps in
place-1) also met after repair. It starts at a macro with a typical-only view.

The bank paths
--------------

The bank pipeline that the plan calls the risk has room at placement (place-6):

=================================================  ==================
Path                                               Worst slack (ps)
=================================================  ==================
D0 to B1, over all sixteen banks (bank 12)         +209.9
SRAM read data through the merge to ``wd_in``      +143.7
Merge into RD                                      +262.6
RD to the collector's return register              +228.8
=================================================  ==================

So the 3-cycle bank latency holds at placement, and no transport register is
needed ahead of B1 yet.

Barred cells in the repair (place-4 to cts-trial)
-------------------------------------------------

A worst path of place-5 ran through ``NOR2xp33``, ``XOR2xp5`` and
``INVxp67``, sizes that the flow bars. Counting the barred masters stage by
stage showed none up to detailed placement and 25,935 after the timing
repair, mostly ``INVxp33`` put in for ``INVx1``. That step loads the database
afresh, and the barred list is a setting of the session, not of the database,
so the stock step ran without it. ``flow/dont_use.tcl`` now sets the list
before it, and the floorplan check fails on any barred master: on place-5 it
reported 25,954 of them. place-6 has none and meets setup with +60.9 ps.
The figures of place-4, place-5, the trial clock tree and the two ``LANES``
neighbours in the table of runs rest on those cells and are marked so.

A trial clock tree
------------------

To try the post-tree constraints, the stock clock tree step ran once on
place-5 outside make, with ``flow/post_cts.tcl`` reading the SDC again with
``::clock_tree_built`` set. The port budgets then took their reference pins
from the mean clock arrival without error. The tree had 390 to 417 ps of
latency and 27 ps of skew on ``clk`` and 2 ps of skew on ``pclk``. Repair
inserted 437 hold buffers, and setup was +39.1 ps and hold +9.1 ps at SS,
with placement parasitics. The SRAM clocks were not yet led by 60 ps, and the
tree was built at the slow corner alone.

Checks and what was not run
---------------------------

``make check-floorplan`` passed on place-6, and the early sign-off run
(``signoff run --early`` on ``build/3_place.def``) gave SIGNOFF PARTIAL with
lock, placement (taps), constrained, exceptions and sdc passing. It notes
that ``rst_n``, ``presetn`` and ``scan_en`` are timed by their
``set_max_delay`` bounds alone, so the 40% budget of ``scan_en`` is not held
there. The crossings check, run alone on the DEF of place-3, passed all seven
items.

Not run yet: the clock tree in make (and the planned 60 ps lead of the SRAM
clocks), hold at the fast corner, global and detailed routing, IR drop, the
equivalence check and a flush of the scan chains.
