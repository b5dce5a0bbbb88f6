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
capture edge comes at least two core periods later, so the functional SDC now
gives these paths two periods for setup and keeps their hold check. The
early sign-off run notes that this multicycle path rests on the project's own
proof: the scan shift simulation must hold ``scan_en`` steady for two core
periods before each capture edge.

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
right after placement (place-4) these paths met with +53.9 ps and stay the
worst in the block. If they come back after the clock tree, the fix belongs in
the RTL: the range stage already knows the three word numbers, so it can
register the three selected and masked words (384 flip-flops), and the select
stage then starts its searches from those registers.

A path from the context bank's read data into ``u_lookup.range`` (-18.8 ps in
place-1) also met after repair. It starts at a macro with a typical-only view.

The bank paths
--------------

The bank pipeline that the plan calls the risk has room at placement (place-4):

=================================================  ==================
Path                                               Worst slack (ps)
=================================================  ==================
D0 to B1, over all sixteen banks (bank 6)          +209.9
SRAM read data through the merge to ``wd_in``      +144.9
Merge into RD                                      +336.8
RD to the collector's return register              +243.2
=================================================  ==================

So the 3-cycle bank latency holds at placement, and no transport register is
needed ahead of B1 yet.

Checks and what was not run
---------------------------

``make check-floorplan`` passed on place-4, and the early sign-off run
(``signoff run --early`` on ``build/3_place.def``) gave SIGNOFF PARTIAL with
lock, placement (taps), constrained, exceptions and sdc passing. The crossings
check, run alone on the same DEF, passed all seven items.

Not run yet: the clock tree (and the planned 60 ps lead of the SRAM clocks),
hold at the fast corner, global and detailed routing, IR drop and the
equivalence check.
