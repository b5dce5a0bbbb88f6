Power grid
==========

The whole sign-off run on route-11 failed the static IR drop (8.85% on VDD,
11.1% on VSS, against 3%) and two DRC rules, M7.W.2 and V6.S.1-2-3, all in the
first power grid. These runs replace that grid and the feed model, and then
mend the SRAM clock lead of the new layout.

What was wrong
--------------

The first grid had M5 and M6 straps, then M8 and M9 straps 1.6 um wide at a
32.4 um pitch, with M6 joined to M9 by stacked vias. Two faults came from the
stack: its V6 cuts stood 34 nm apart where the deck wants 45, and its M7
landings were as wide as the M9 strap above, where M7 may be 0.64 um at most.
The drop came from the top straps themselves. The kit reads 0.4 ohm a square
on M8 and M9, so a 1.6 um strap has 0.25 ohm a micron, and one feed point per
bump on a 64.8 um lattice left 2 to 5% across most of the die (run record
Whole sign-off run on route-11).

Exploring candidate grids
-------------------------

We built each candidate grid with pdngen on a copy of route-11's placed
database, with the cells lifted while the grid went in, and solved its static
drop with OpenROAD's ``analyze_power_grid``: the instance power of the
route-11 sign-off run's power check plus the specification's macro power, the
kit's sheet resistances, and feed points as block pins. That script was an
exploration and is not kept in the repository. Its figures are estimates and do
not equal sign-off's: route-11 as built read 7.9% on VDD and 10.4% on VSS
there, against sign-off's 8.85% and 11.1%.

======  ===========================================================  =======  =======
Grid    Change                                                       VDD      VSS
======  ===========================================================  =======  =======
C       M7 straps of 0.544 um every 10.8 um; M8 and M9 straps of     3.39%    3.70%
        2.0 um alternating VSS and VDD every 3.24 um; each bump's
        16 um pad feeds its rail's straps at five points each
D       C with an M5 and M6 grid of its own over every macro         2.23%    4.26%
E       D with M7 in the macro grid too, joined to M8                2.36%    3.19%
F       E with a closer grid over the three register files           1.58%    2.66%
        (M5 every 1.35 um, M6 and M7 every 2.7 um)
G, H    F with M5 and M6 0.5 um wide, or M5 0.98 um wide, over the   1.48%    2.58 to
        register files                                                        2.65%
======  ===========================================================  =======  =======

The worst point was always one of the retry queue's register files, which
draw about 6 mW each on 8.4 x 28 um. With every layer from M5 up made ideal
the worst VSS point still read 10.8 mV, and with M4 made ideal 8.2 mV: most
of what is left lies in the register files' own M4 supply rails, which the
grid cannot change, so wider straps over them (G, H) gained nothing and we
kept F. Moving the bump lattice so that a VSS bump sits over the register
files (VDD lattice from (8.4, 8.0) um instead of (16.58, 16.2) um, the same
pitch) took VSS from 2.66% to 2.29%.

pd4: the new grid in the flow
-----------------------------

``flow/pdn.tcl`` now builds grid F, and ``scripts/power_sources.py`` writes
the feed points of the moved lattice into ``signoff/bam.toml`` (integration
notes, Power). ``make finish`` from the placement on (build folder pd4, eight
threads) gave setup +40.0 ps, hold +17.4 ps at SS and +6.0 ps at FF after
routing, 131,607 cells, no router violation, and 10 tracks of global-route
overflow, at the limit the flow lets through. The estimate read 1.65% on VDD
and 2.29% on VSS.

``signoff run --only drc,ir`` on pd4 (-j 4):

::

   VDD  Worstcase IR drop: 8.41e-03 V   Percentage drop  : 1.20 %
   VSS  Worstcase IR drop: 6.33e-03 V   Percentage drop  : 0.90 %

So sign-off reads the new grid at 1.20% and 0.90%, under the limit of 3%. We
stopped the DRC part after 66 of its 208 windows, to free the machine for the
whole run. Those windows held no marker of M7.W.2, V6.S.1-2-3, V7.S.1-2-3 or
V8.S.1-2-3, and two of M6.W.5 on one router patch at (313.3, 131.1) um, whose
M6 is 69 nm wide in the full GDS. That partial run is no verdict.

pd5: the SRAM clock lead again
------------------------------

In pd4 the clock buffers of banks 1 and 6 found no tree net early enough
within twice the search reach, and after routing they came 28.3 ps behind and
5.4 ps ahead of their registers at SS. ``flow/post_cts.tcl`` now gives a macro
that is still more than 15 ps off its target the twelve best-guessed tree
nets within four times the reach, measures each, and then tries every buffer
size on the best one. A first try that only widened the search to four times
the reach, with the guess alone, put bank 1 161 ps ahead and was dropped.

=======  ===========  =========  =========  ========  ========  =============  ==========
Run      Setup (ps)   Hold SS    Hold FF    Cells     GRT       SRAM lead at   Register
                      (ps)       (ps)                 overflow  SS (ps)        spread (ps)
=======  ===========  =========  =========  ========  ========  =============  ==========
pd4      +40.0        +17.4      +6.0       131,607   10        -28.3 to 70.7  155.5
pd5      +11.4        +35.9      +11.8      135,596   3         +33.5 to 69.9  61.4
=======  ===========  =========  =========  ========  ========  =============  ==========

Every figure is the flow's own report after routing, with extracted
parasitics. pd5's worst setup path runs from the input ``rty_ready`` to
``u_retry_queue.ready_q``, through the queue's count adder and two hold
buffers, as before. The lead now stays positive at every one of the 25
macro clock pins: 21 are within 15 ps of the plan's 60 ps at SS and four lie
further under it (33.5 to 39.9 ps); at FF it is 11.8 to 40.2 ps.
