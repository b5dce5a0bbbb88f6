First routing
=============

These runs take the clock tree of the clock-tree record through global and
detailed routing (``make route``) on the RTL with ``LANES`` = 3. Signals use
M2 to M7, with M1 inside the cells only, and M8 and M9 carry the power grid.
Each run is judged at global route first: overflow, where it lies, and setup
and hold on the global routes at both corners. The detailed router starts
only when those are met.

==========  ==============================================  ============  ===============  ==============
Run         Change                                          GR overflow   GR setup / hold  Detailed route
                                                            (tracks)      (ps)             violations
==========  ==============================================  ============  ===============  ==============
route-1     first run                                       stopped       not timed        not run
                                                            (GRT-0080)
route-2     west pins spread over their span                1,099         +15.4 / +8.4     1,263, not
                                                                                             closing
route-3     pins on tracks, RX pins clear of the notch,     347           +28.0 / +7.1     not run
            reserves 0.45 / 0.25 / 0.12 (M2 / M3 / M4-M7),
            stop on overflow
route-4     placement density 0.62 to 0.55, reserves        61            +15.3 / +8.2     not run
            0.30 / 0.25 / 0.10
route-5     reserves 0.25 / 0.20 / 0.08                     39            +35.6 / +8.1     not run
route-6     a whole new route after the repairs             9             +33.3 / +7.2     not run
route-7     reserves 0.22 / 0.18 / 0.06                     6             +10.7 / +6.8     not run
route-8     reserves 0.18 / 0.18 / 0.04, 10 tracks over     7             +15.4 / +3.1     314
            the reserve allowed
route-9     RX pins 20 nm short of the notch edge, nets     4             +17.7 / +7.9     8, then 1
            in violation routed again
route-10    stacked macros 0.144 um apart, west pins        7             +9.5 / -7.1      0
            shorter
route-11    the clock-tree record's cts-7, repair on        6             +27.6 / +7.3     0
            extracted wires after routing
==========  ==============================================  ============  ===============  ==============

Route-9 is the layout of the first sign-off run. Route-11 is the flow as it
stands, and its extracted timing after routing was +22.1 ps of setup at SS
and +19.6 ps and +6.9 ps of hold at SS and FF, with 132,154 cells and
19,966 um2 of cell area.

Pins (route-1 and route-2)
--------------------------

The first global route stopped on ``GRT-0080``, invalid pin placement: all
113 west pins stood at one point, (0, 92.0) um. ``flow/pins.tcl`` divided the
span of 92 to 164 um by the pin count in integers, so the step was 0. With the
step in floating point the route ran, but 1,263 violations were left after
nine rounds and the router gave up:

=======================  =====  ==============================================
Rule                     Count  Where
=======================  =====  ==============================================
RightWayOnGridOnly       636    every pin edge: pins off their layer's tracks
Lef58SpacingEndOfLine    311    RX pins against the notch obstruction
Short                    307    RX pins 2 nm into the notch obstruction
others                   9      west pins against the grid's vias
=======================  =====  ==============================================

Pins are now placed on the tracks of their layer. The RX pins' ends met the
notch obstruction, which the router counts as wide metal with 72 nm of
spacing, so on M4 and M6 the obstruction starts 54 nm past the notch edge
(the floorplan check allows 60 nm there) and the RX pins stop 20 nm short of
the edge. Route-8 still had the 54 nm gap without the 20 nm, and 310 of its
314 violations were that spacing::

   violation type: Metal Spacing
       srcs: net:rx_tready obstruction:
       bbox = (217.7820, 155.8080) - (217.8360, 155.8320) on Layer M4

Last violations (route-9 and route-10)
---------------------------------------

Of route-9's eight violations, four were two west pins against the grid's
M4 via pads under the first M5 strap (0.24 um in), two were the abutted
register files of the retry queue, whose M4 reaches their top and bottom
edges, one was a wire to ``rd_out[0]`` of the lower context bank against the
upper one, abutted above it, and one was a short between two nets in the
spine at (114.1, 92.5) um. Routing the nets in violation again cleared the
short. The west pins are now 0.16 um deep and the stacked macros stand
0.144 um apart, and route-10 and route-11 ended with no violation.

Overflow in the spine (route-2 to route-8)
------------------------------------------

The first route's overflow was nearly all horizontal (770 of 827 tracks),
on M4 (603), M6 (279) and M2 (176), in the spine at y = 80 to 110 um and
x = 60 to 170 um, just above the south row. This is where the lanes from the
dispatcher run east-west to the twelve south banks, and the plan's estimate
of about 2,000 wires against about 2,900 tracks across that cut leaves little
once the stock reserve of 25% on every layer is taken off. The detailed
router fills M4 to M7 far closer than that, so the reserve there came down
step by step to 4%, while M2 and M3 keep 18% for pin access. A lower
placement density (0.55) spread the spine's cells and took the first route
from 403 to 16 tracks.

The router keeps a route with overflow and says so only in its log, so
``flow/post_grt.tcl`` now reads the last congestion report and stops the
flow. Each incremental update after a repair gets only three passes and left
up to 384 tracks behind, so a whole new route of the repaired netlist follows
when any overflow is left (route-6). The last few tracks would not go: route-7
and route-8 left 6 and 7 tracks over the reserve, one each on six gcells in
a column at x = 140.2 to 140.8 um, y = 96 to 111 um, all with physical
tracks still free (``GRT-9010``). The flow now lets up to 10 such tracks pass
to the detailed router. A placement density limit over that column is the
next step if the detailed router finds that spot hard.

Timing on the global routes stayed positive at both corners in every run,
with the worst setup path on ``rty_ready`` into the retry queue (see the
clock-tree record).

Antennas
--------

ASAP7's technology LEF has no antenna rules, so the flow's repair after
global and detailed routing found nothing, and there is nothing for it to
find. The macros' LEFs state no antenna areas either.

A rebuild from a clean checkout (clean-1)
-----------------------------------------

``make finish`` in a fresh clone of commit ``932895a``, with an empty build
folder, rebuilt the layout from the RTL to the GDS in about 7 minutes at six
threads. It came out close to route-11, which was built in place from the
same flow:

==========  ==========  ============  ============  ===========  ===================
Run         Setup (ps)  Hold SS (ps)  Hold FF (ps)  Cells        Router violations
==========  ==========  ============  ============  ===========  ===================
route-11    +22.1       +19.6         +6.9          132,154      0
clean-1     +26.1       +22.4         +7.4          131,797      0
==========  ==========  ============  ============  ===========  ===================

The global route of clean-1 left 5 tracks of overflow, under the limit of 10
that the flow lets through to the detailed router, and the detailed router
ended with no violation. The SRAM clock lead was 30.7 to 81.2 ps at SS and
14.7 to 46.9 ps at FF. The whole sign-off run was not repeated on clean-1.
