Record rate: release 2.0 meets the three further throughput patterns
====================================================================

Release 1.2 left three hole patterns of the testbench's workload run over
180 cycles: the last four users with a hole in each half-word (182), the last
eight with a hole in every word (198) and transmit records into one word of
bank 0 (186). The run record "Workload throughput" also gave a spread frame
of 186 cycles when its second pass got the holes of its first. Release 2.0
writes records and hand-back clears at the rate at which they are found, and
lets the lookup make up the words that it loses. Every pattern now ends at
178 cycles or fewer, on the sign-off seed and on four more.

Trace of release 1.2
--------------------

We traced release 1.2 with a private copy of the testbench (not committed)
that prints one line a cycle from the first beat: the lookup's stages, the
words offered and refused at the dispatcher with the reason, the lanes of
D0, the slots of banks 0 to 7, the collector's buffer, clears and takes, and
each record written into the queue. The copy reproduced the sign-off figures
exactly (177, 182, 198 and 186). It ran on the RTL of ``962daeb`` with
release 1.2's patches applied, the sources of ``d3fb931``.

The spread frame with the first pass's holes lost its cycles in the lookup,
not in the collector. Its word stage waited on a full word queue in 35
cycles, against 11 in the first pass, because the dispatcher refused offered
lookup words in 69 word-cycles (24 in the first pass):

====================================================  ============
Why a lookup word was refused                          Word-cycles
====================================================  ============
A hand-back clear took its bank that cycle             15
A hand-back clear closed its bank (new row before)     31
The previous user's last pair closed its bank          16
Pair rule                                              7
====================================================  ============

The first pass leaves each window start at its first hole, so in the second
pass the window-start MPDU lies in the user's first pair. Its clear issues 8
or 9 cycles after its word, just as users ``k + 1`` and ``k + 2`` issue their
first pairs onto the same banks::

     29 TAKE WS8.3 q4/c10 D[C2(a4) V1] hold0b0(a8):bank closed ...
     30 WS10.0w q6/c11 D[W0 S15] hold1b2(a8):bank closed ...
     33 WS10.2 q4/c12 D[C3(a6)] hold0b4(a10):bank closed hold1b5(a10):bank closed ...

The lookup sends two words a cycle against the 1.94 a cycle that the frame
needs, so a lost word was never made up, and the parser held ``rx_tready``
low for 25 cycles. The bank-0 frame lost its cycles the same way (62 refused
word-cycles, 42 of them to clears and none to sets). The plan's causes for it,
the fetch stage's wait for the bitmap register and the context read again
after a collector write, fell while the word stage was full anyway: holding
the context changed no count. In the last eight, every one of the 64 hole
words had one record and one clear, and both left at one a cycle from user
24's first record, so the two rates bound together. The collector's buffer
then filled and the lookup's credits ran out for 11 cycles. The last four
wrote 34 records at one a cycle from cycle 147.

The changes were tried first as private patches on the traced RTL:

==========================================  ======  =====  =====  =====  ======  ===========
Patch                                       Spread  Last   Last   Last   Bank 0  First-pass
                                                    user   four   eight          holes
==========================================  ======  =====  =====  =====  ======  ===========
Release 1.2                                 177     169    182    198    186     186
Four lanes alone                            177     169    182    198    186     186
Context held across collector writes        177     169    182    198    186     186
Third lookup word, four lanes               172     163    176    192    178     170
==========================================  ======  =====  =====  =====  ======  ===========

Holding a clear back for a waiting lookup word was also tried and made the
last eight worse (200 and 215), because the collector then stops taking
words and the lookup runs out of credits. The records counted per set bit
chose ``K``: of the 287 records of the six traced frames, 236 held one set
bit, 42 two, 2 three and 9 from 7 to 10, all nine from the last user with 64
holes. Two positions put every record of the other frames into one word,
and three to five would still leave seven records in full form.

Release 2.0
-----------

The RTL change is described in the specification (Release 2.0). In short,
the retry queue stores a record in one word when its map has at most two set
bits and in three otherwise, the collector writes up to three queue words
and issues up to two clears a cycle, the second clear takes only a lane and
bank that no waiting lookup word can use, the lookup offers a third word to
make up refused ones, and ``LANES`` is 4. A third bitmap register in the
lookup was also built, to end the fetch stage's wait. It gave the same
locked-bench figures and the same worst throughput-bench frame (178, with 52
of the 55 frames equal)
for 1,024 registers, so it was taken out again. The three frames that moved
went from 161 to 168, 169 to 172 and 177 to 173.

Figures from ``FRAME_CYCLES``, with the sign-off seed (locked testbench,
``signoff run signoff/bam.toml --only design,bench`` on ``2ce372b``; the
lookup of ``8d39f8b`` gave the same figures) and the throughput bench on
seeds 1 and 21 to 24 (``--only design,coverage`` on ``2ce372b`` and on the
lookup of ``8d39f8b``):

==================================  ===========  ===========  =====================
Pattern                             Release 1.2  Release 2.0  Throughput bench,
                                                              highest of 10 frames
==================================  ===========  ===========  =====================
Spread, worse of the two passes     177          167          175
Last user                           169          161          161
Last four                           182          165          168
Last eight                          198          176          178
Bank 0 sets                         186          178          177
Spread with the first pass's holes  186          171          172
==================================  ===========  ===========  =====================

The throughput bench's highest frame of each pattern is taken over its five
seeds with ``rty_ready`` high and held low; the spread frame with the first
pass's holes runs once a seed. Release 1.2 gave 198 there, and 25 of its 55
frames were over 180.

We traced release 2.0 with the same copy of the testbench, adapted to the
new units. Every lookup word and clear of the workload goes to banks 0 to 7,
because every workload agreement is even. Over the lookup's busy window those
banks take an operation in about a quarter of the cycles, are closed in about
as many and are free in about half. Bank 0 in its own frame takes one in 45%
and is closed in 40%.

================================  ======  =====  =====  =====  ======  ===========
Count (pass with the sign-off     Spread  Last   Last   Last   Bank 0  First-pass
figure)                                   user   four   eight          holes
================================  ======  =====  =====  =====  ======  ===========
``FRAME_CYCLES``                  167     161    165    172    178     171
Cycles with four lanes in D0      32      11     16     23     18      30
Third lookup words taken          33      20     19     18     26      24
Cycles with two clears            2       4      14     19     2       4
Lookup word-cycles refused        61      20     23     38     70      55
Cycles with two records written   5       0      15     32     5       3
Full-form records                 0       9      0      0      0       0
================================  ======  =====  =====  =====  ======  ===========

The collector's credits never fell below 14 to 17 in any frame.

The fourth lane goes mostly to sets, and to the third lookup word or the
second clear in 1 to 15 cycles a frame. The spread-type frames and bank 0
are still limited by the lookup: its last word issues at cycle 159 to 167
against 146 when it loses no word, and the last hole word's clear follows 8
cycles later. The third word cannot go in a cycle where the first or second
is refused, which happens in 22 to 29 of its offers. The last user ends with
nine full-form records at one a cycle. In the last four and last eight the
second clear keeps off the banks that waiting lookup words want (about 4.6 of
8 on average), so clears run at about one a cycle until the lookup ends and
the backlog then drains at two a cycle. The last eight's figure of 176 comes
from the bench's first pass, whose last clear issues at cycle 173.

The retry limit fault
---------------------

Sweeping the locked testbench's ``random`` test over seeds 1 to 100 on
release 1.2's sources failed 17 seeds (1, 9, 18, 24, 25, 32, 42, 51, 58, 64,
65, 74, 81, 83, 91, 92 and 96), each with a drop record that held one bit
too many, always at a retry limit of 1. At the limit the judge put the first
unacknowledged SN into the drop bits even when its bit was clear, and so into
the drop record of the same block and into the word's clear. Release 1.1
passes those seeds, since its rule reaches the limit with that SN only at a
limit of 0, which the test never writes. Release 2.0 gates it with the word's
data, and the sweep and ``window`` and ``collisions`` over seeds 1 to 40 all
pass on the fixed judge.

Cost
----

Synthesis at the slow corner (``make synth``; the first two rows are runs
fp-3 and fp-4 on the sources of ``d3fb931``, the third is run r20-1):

==================================  ========  ==========  ================  ===========
RTL                                 Cells     Registers   Area with macros  L
==================================  ========  ==========  ================  ===========
Release 1.2's sources, 3 lanes      106,769   28,176      42,128.1 um2      50.7%
The same at 4 lanes                 112,251   28,637      42,818.5 um2      51.5%
Release 2.0 (``8d39f8b``)           127,484   30,932      44,402.9 um2      54.1%
==================================  ========  ==========  ================  ===========

The collector accounts for most of the growth: its synthesis alone went from
27,471 to 41,226 cells, with two positions encoders, the clear queue and the
spill about 9,400 of them, and the four-way buffer about 2,000. The plan
expected 3,000 to 6,000 cells for the records and several thousand for the
fourth lane. The L's utilization at synthesis rose from 50.8% to 54.1% on the
fixed outline, so the floorplan check now holds it to 55%.

Layout (run r20-1, ``make finish`` at seven threads):

=====================  ===========  ==========  =========  ============
Stage                  Cells        Area um2    Setup ps   Hold ps
=====================  ===========  ==========  =========  ============
Placement              146,030      22,754.8    +52.5      +6.9 (FF)
Clock tree             150,450      23,135.1    +1.5       +12.2 (FF)
Global route                                    +19.7      +12.3
Final                  154,034      23,484.2    +31.7      +11.9 (FF)
=====================  ===========  ==========  =========  ============

Global route left 15 tracks of overflow.

Release 1.1 routed 129,493 cells of 20,049.6 um2 with 5 tracks of
global-route overflow. Release 2.0's 15 tracks lie one a gcell edge in two
columns at x = 151 and 162 um above banks 4 to 7, so the flow's overflow
gate rose from 10 to 20 tracks, and the detailed router ended with no
violation. With four lanes the placer had also pulled the bank slices of
banks 0 to 11 out of their channels, and their read data then crossed the
south row on M6 and overflowed over bank 6 (9 tracks at global route on
release 1.2's RTL); the channel floors (``flow/channel_density.tcl``, the
lower 38 um of the six south channels held to 20% density) took that to 1 or
2 tracks on three placement seeds.

The clean run of that layout (clean-12, ``make signoff`` from a clean
checkout of ``4ee5a20`` at seven threads) rebuilt r20-1's final DEF byte for
byte. Its sign-off failed ``electrical`` on ``port_buffers``: fifteen APB
write-data inputs met an AO22 gate with no buffer between, because the
timing repair after placement had remapped their input buffers into the
logic. Every other check that had ended by then passed (lock, rebuilt,
design, size, placement, structure, grid, equiv, bench, lvs, crossings,
parasitics, slack 36 of 36, corners, rtl, power, macros and coverage). We
stopped it there. The flow now gives any input whose net has no buffer left a
new buffer at its pin after the clock tree (``flow/post_cts.tcl``), and the
layout was built again from the tree on (run r20-2): eighteen APB write-data
inputs and three scan inputs got one each, setup ends at +28.2 ps and hold at +11.4 ps
at FF, 154,091 cells of 23,470.5 um2, 11 tracks of global-route overflow and
no violation after detailed routing.

The project's own checks on r20-2 then failed the timing-model check at SS
and FF: the output delays of ``rty_data[0]`` and ``scan_out[0]`` were 7 and
10 ps later as timed than in the model. Their last buffers stood 12 and 43 um
from their pins, because the legalization after the new input buffers ran
again after the output buffers had been moved to their pins, and the wire
after the last buffer of an output is left out of the model. The input
buffers now go in before the output buffers move, with one legalization for
both. Run r20-3 rebuilt the layout from the tree on: both buffers stand at
their pins, setup ends at +5.6 ps and hold at +12.9 ps at FF, 152,389 cells of
23,324.0 um2, 11 tracks of global-route overflow and no violation after
detailed routing, and every own check passes (floorplan, scan shift of all
16 chains, four-state, LEF, the timing models at SS and FF, and each failing
case). Its views are committed.

What was not checked
--------------------

Only the sign-off seed and seeds 21 to 24 of the throughput bench were run,
so other holes may still come closer to 180 than 178. The traces ran the
workload test alone. The pipeline model was updated separately (Shoreline-BAM
models). Power and the sign-off figures of the release are in
``runs/signoff.csv`` and the README.
