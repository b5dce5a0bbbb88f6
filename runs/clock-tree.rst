Clock tree and the SRAM clock lead
==================================

These runs bring the clock tree into make (``make cts``) on the RTL with
``LANES`` = 3. The tree is built with a skew limit of 30 ps, a leaf slew aim of
60 ps and clusters of at most 20 sinks, with clock wires estimated on M5. The
SDC is read again once the tree is built, and repair then works on setup at SS
and on hold at SS and FF. Wires are estimated from the placement, so every
figure here is a placement estimate, and the macro figures rest on the
typical-only SRAM views.

The SRAM clock lead
-------------------

The plan clocks every SRAM about 60 ps ahead of its bank's registers (about
32 ps at FF), so that the 50 ps hold of the SRAM view is met without a hold
buffer on each of the 2,900 macro inputs. The tree builder cannot be told
that, so ``flow/pre_cts.tcl`` takes the 25 macro clock pins off the clock net
before the tree is built and ``flow/post_cts.tcl`` hangs them back.

=======  ===============================================  ====================
Run      How the macro pins were hung back                Lead at SS (ps)
=======  ===============================================  ====================
cts-1    each pin straight onto the tree net whose         -160 to +36
         arrival was nearest the target (``LANES`` = 4)
cts-2    a buffer of its own for each macro, fed from      +21 to +122
         the nearest net by a corrected guess
cts-3    as cts-2, then the buffer sized from BUFx2 to     +46 to +66; with
         BUFx12f to trim what is left                      ``LANES`` = 3, bank
                                                           12 at -37
cts-4    as cts-3, and a macro with no early net within    +49 to +73
         80 um looks twice as far (``LANES`` = 3)
cts-5    as cts-4, placement density 0.55 for routing      +46 to +74
cts-6    the routing record's floorplan fixes               +27 to +68, but
                                                           +28 to +156 after
                                                           repair
cts-7    targets taken again every round, one macro        +31 to +68
         buffer a tree net
=======  ===============================================  ====================

In cts-1 the macro's 25 fF clock pin hung on a tree net slowed that net and
every register below it, so the macros arrived up to 160 ps after their banks
instead of before them. A buffer of its own beside each macro keeps that load
off the tree (cts-2). The tree's levels lie about 28 ps apart, which is too
coarse for a lead of 60 ps, so the buffer's size now trims the rest (cts-3).
Bank 12 sits in the die's northwest corner, where no tree net within 80 um
came early enough, and it then looks up to 160 um away (cts-4). In cts-6
several buffers took the same early net with long branches, which slowed
every register below it: bank 9's registers came 100 ps late and its lead
grew to 156 ps. Each net now feeds one buffer at most, and the targets
follow the registers from round to round (cts-7).

The figures above are the flow's own at the moment the buffers are placed,
with late derates. Repair then moves some registers a little, and the stage
report of cts-7, with arrivals midway between early and late, reads:

===========  ==============  =============  ================  ==============
Corner       Mean latency    Register       Clock pin slew    SRAM lead
             (ps)            spread (ps)    (ps)              (ps)
===========  ==============  =============  ================  ==============
SS           459.5           63.9           38.5              26.1 to 61.7
TT           330.5           42.8           25.8              18.7 to 50.4
FF           257.2           33.9           20.9              9.3 to 49.6
===========  ==============  =============  ================  ==============

The tree itself reported a latency of 446.9 to 470.8 ps and a skew of 23.9 ps
on ``clk`` before the macros were hung back, and 0.8 ps on ``pclk``. The bank
registers' mean latency ranges from 445.2 to 498.0 ps over the banks at SS,
so one bank still runs late, and the lead stays under the plan's 60 ps for
some macros. Both meet hold at every corner. The slew at the register
clock pins stays well inside ASAP7's 60 ps at TT.

The stock report of clock skew reads 308 ps, because it counts the clock
gates' enable checks, whose gate pin is reached 200 ps or more before the
registers behind it. That is not skew between registers.

Timing after the tree
---------------------

=======  =================  ==========  ===========  ===========  =========
Run      RTL                Setup WNS   Hold SS      Hold FF      Cells
=======  =================  ==========  ===========  ===========  =========
cts-1    ``LANES`` = 4      +43.9       +7.0         +6.5         127,040
cts-3    ``LANES`` = 4      +23.9       +7.4         +6.7         127,466
cts-4    ``LANES`` = 3      -3.0        +8.0         +7.4         124,019
cts-5    ``LANES`` = 3      +6.5        +10.8        +7.7         128,676
cts-7    ``LANES`` = 3      +3.5        +19.0        +7.4         127,719
=======  =================  ==========  ===========  ===========  =========

Hold repair added about 10,000 buffers (10,754 in cts-6), all but a few on scan inputs (SI): the
chains join neighbours by location, and neighbours in different leaf
clusters see up to the register spread between them at FF, with almost no
delay on the wire from QN to SI. Ordering each chain by leaf cluster after
the tree would save most of them. In the layout of the first sign-off run
(cts-5's settings on the pins of route-9), 420 of the 2,894 macro input nets still ended on a hold
buffer, where the lead had come out under 20 ps at FF. That is far fewer
than one for each input, but not none.

The worst setup path after the tree runs from ``rty_ready`` through the retry
queue's count adder (seven ``FAx1`` stages) into ``u_retry_queue.ready_q``,
with 470 ps of the period spent outside the block. It met after repair, but
it is the port path with the least room, and it breaks the plan's rule that
each port meets a register near its pin. Only the RTL can fix it, by
registering ``rty_ready`` before the adder.

Not checked here: timing on routed wires (see the routing record), and the
lead at sign-off's own reading.
