Global-route overflow
=====================

In clean-2 the global route handed 3 tracks of overflow to the detailed
router, which still ended clean. These runs find where the overflow sits and
why, each judged at global route from the clock tree's database (about 30 s a
run on four threads, ``do-5_1_grt`` with the flow's own hooks).

Where it was
------------

The final congestion report of clean-2 lists three horizontal gcell edges,
one on M2 and two on M4::

   comment: capacity:23 usage:24 congestion:1
   bbox = (129.3900, 96.9000) - (129.9600, 97.4700) on Layer -
   comment: capacity:22 usage:23 congestion:1
   bbox = (140.2200, 100.8900) - (140.7900, 101.4600) on Layer -
   comment: capacity:13 usage:14 congestion:1
   bbox = (140.2200, 108.8700) - (140.7900, 109.4400) on Layer -

The earlier rounds of the same route show the same place: nearly all of the
221 tracks left after five rounds lay between x = 112 and 162 um and y = 70 and
115 um, that is in the mouth of the channel between banks 4 and 5 and in the
spine just above banks 5 and 6. Within that area they gather on a few gcell
columns (x = 118.6, 129.4, 140.2 and 161.9 um). Each of these holds the via
stack that joins an M5 strap to the M1 and M2 rails, whose M4 landings take a
track or two of M4 in every row, so these are the narrowest points of a band
that is full everywhere.

The gcell usage read from the routed grid shows the band. Over x = 110 to
170 um the lowest 35 um of the spine, right above the south row, used 85 to
95% of M2, M4 and M6, while the spine above y = 125 um used 30 to 60%. Of the
horizontal route length in the window from (105, 86) to (170, 120) um (route
guides of grt-4 below, on the same placement), 29%
belongs to nets with all their pins inside it and 65% to nets with one end
inside and the rest outside (lanes from the dispatcher to the banks and the
banks' read data to the collector), and only 7% passes straight through. So
the wires cannot simply be moved up the spine: the cells that hold their ends
sit in the band.

The placer had already seen this. Its last routing estimate read::

   [INFO GPL-0047] Routing estimate: top 1% at 1.094 of the target, top 5% 1.040 horizontal, 0.927 vertical

It stopped swelling cells with the worst 5% of horizontal edges above their
capacity, and the global router then had to squeeze the rest.

Runs
----

The "first route" is the route before timing repair; the "final" figure is
the route of the repaired netlist that ``flow/post_grt.tcl`` judges. Setup
and hold are the flow's own figures at global route.

=======  ==========================================  =======  ========  ========  ========
Run      Change from clean-2                         First    Final     Setup     Hold
                                                     route    (tracks)  (ps)      (ps)
=======  ==========================================  =======  ========  ========  ========
grt-1    none (clean-2's clock-tree database)        3        3         +24.5     +5.0
grt-2    M4 and M6 reserve of 15% over the band      33       33        +18.7     +2.1
grt-3    M2 reserve 12% instead of 18%               5        5         +22.4     +7.6
grt-4    M4 to M7 reserve 0% instead of 4%           4        2         +19.9     +5.5
grt-5    placer aimed at 90% of routing capacity     0        1         +29.8     +4.8
grt-6    grt-5, and M4 and M6 reserve of 20% under   4        6         +25.0     +7.2
         the notch's bottom edge
=======  ==========================================  =======  ========  ========  ========

A larger reserve in the band (grt-2) only made its overflow worse, as the
pin-bound nets could not leave. Giving the router more M2 or the upper layers
(grt-3, grt-4) moved the figure by a few tracks either way, which is noise at
this level and leaves the band as full as before. We kept grt-5:
``GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9`` in
``flow/config.mk``, so that the placer swells the cells in congested gcells
until the worst edges come within 90% of their capacity. Its estimate then
ended at::

   [INFO GPL-0047] Routing estimate: top 1% at 1.115 of the target, top 5% 0.938 horizontal, 0.914 vertical

and the first global route ends with no overflow at all. No later route of
grt-5 leaves overflow in the band above banks 4 to 6.

What is left
------------

After timing repair, the route of the repaired netlist still leaves one track
on one M6 edge at (217.17, 153.33) um, in the gcell row under the notch's
bottom edge at its inner corner. The top 8 um of the spine under the notch
runs at 80 to 98% of its horizontal tracks there, because the parser's cells
lie on both sides of the corner (its input stage west of the notch, the rest
under it) and their nets turn the corner. A reserve under the notch's edge
(grt-6) made this worse, for the same reason as grt-2.

The overflow comes back with the hold repair at global route, which inserted
5,260 buffers in grt-5. Of the 13,649 hold buffers in that database, 7,021
end on a scan input and 5,333 more stand in chains in front of those, so most
of the repair, and the congestion it brings, is the scan chains' hold, which
``flow/scan_stitch.tcl`` sets by joining neighbours across leaf clusters
(run record Clock tree and the SRAM clock lead). Ordering the chains by leaf
cluster is the fix we expect to remove the last track; it was not tried here.

Full route of grt-5
-------------------

``make route`` from the new placement (route-12, four threads) ended with no
router violation. The flow's reports after routing, against clean-2:

========  ==========  =========  =========  ========  ===========  =============
Run       Setup (ps)  Hold SS    Hold FF    Cells     GRT          SRAM lead at
                      (ps)       (ps)                 overflow     SS (ps)
========  ==========  =========  =========  ========  ===========  =============
clean-2   +11.4       +35.9      +11.8      135,596   3            33.5 to 69.9
route-12  +21.8       +10.6      +6.9       132,603   1            34.1 to 86.8
========  ==========  =========  =========  ========  ===========  =============

Setup gained 10 ps and hold at FF lost 5 ps, still above the repair margin.
Not run on route-12: the finish stage, sign-off and the lead analysis of run
record SRAM clock lead, so its hold at sign-off's reading is unchecked.
