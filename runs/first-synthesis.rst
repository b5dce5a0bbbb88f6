First synthesis and the LANES count
===================================

We synthesized the RTL at d2c9521 at the slow corner with registers kept by
name, and placed it with ``LANES`` at 4 and at both neighbours. The counts
are far over the plan, and the count decides ``LANES`` only once the RTL
comes near it.

Counts
------

Cells are counted without taps and end caps. The cell area is from the LEF
sizes, without macros.

=======  ===========  ==========  =============  ==============  ========  =================
LANES    Synthesis    Registers   Area (um2)     After place     Setup     Die (um)
=======  ===========  ==========  =============  ==============  ========  =================
3        98,431       25,749      14,760         110,691         +60.1     359.5 x 276.5
4        104,161      26,206      15,522         118,634         +60.9     363.0 x 279.2
5        106,589      26,663      16,056         120,782         +39.6     365.8 x 281.3
=======  ===========  ==========  =============  ==============  ========  =================

The plan counts 48,000 cells as placed, which is 43,000 at synthesis. Every
value of ``LANES`` gives more than twice that, so the rule of taking the
value whose placed count is nearest 48,000 picks 3, but the choice should
wait until the counts below are understood. A step of ``LANES`` moves the
count by only 2 to 6%.

Where the cells are
-------------------

Flip-flops keep the names of their units, so they can be counted by unit
(``LANES`` = 4). Gates lose their names in flat synthesis.

=====================  =========  ==============
Unit                   Registers  Planned
=====================  =========  ==============
Banks (16)             10,880     10,880
Dispatcher and lanes   1,578      2,000
Parser                 3,352      2,000 together
Lookup                 3,594
Collector              5,891      1,500
Register block, APB    580        600
Retry queue            327
=====================  =========  ==============

The parser, the lookup and the collector hold 12,837 registers against 3,500
planned. The largest groups are the collector's word buffer
(``u_collector.u_buffer`` entries, 2,160 bits, and its return words, 540),
its slot table (896) and record stage (798 and 152), and four whole
1,024-bit bitmaps: the parser's user and assembly bitmaps and the lookup's
user and word bitmaps. The parser's beat register adds 828.

Of the 78,000 gates, 22,532 are inverters and buffers. ASAP7's only scan
flip-flop (``SDFH``) has just a QN output, and with the same polarity kept
for the RTL check every register that feeds another register or a macro pin
unchanged needs an inverter. This costs about 20% of the count on any
``LANES``.

What was not checked
--------------------

The counts after placement come from runs without a clock tree, hold repair
or routing, which add cells. The neighbours were placed only to count, and
their timing is not a reason to choose between them.
