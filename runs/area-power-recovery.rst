Area and power recovery
=======================

The layout of release 1.0 routes to 146,402 standard cells, against 108,473
at synthesis, and signs off at 115.08 mW in the workload. This record sets
out where those cells and that power are, as the baseline that any recovery
is measured against.

Cells by class
--------------

``make cell-classes`` runs ``scripts/cell_classes.tcl`` in the layout tool on
a saved database. It counts every instance by class, with its cell area from
the LEF sizes and its leakage from the TT libraries. Registers are split by
their top-level instance (the sixteen ``g_bank[*]`` together). Clock-tree
cells are the buffers and inverters found by walking back from every clock
pin through buffers, inverters and clock gates. Hold buffers are the repair's
``hold*`` cells, each followed forward through further hold buffers to the
first other load. The standard-cell total leaves out taps, end caps, fill,
decap and macros, exactly as the flow's stage report and sign-off count it.

Run: clean-6 (``make signoff`` of ``b53c065``, the layout of release 1.0),
final database, counted with::

    make cell-classes CPUS=14 THREADS=1 \
      CLASSES_DB=<clean-6 build>/orfs/results/asap7/bam/base/6_final.odb \
      CLASSES_OUT=build/cell_classes_clean6.txt

========================================  =======  ==========  =========
Class                                     Cells    Area (um2)  Leakage
                                                               (uW, TT)
========================================  =======  ==========  =========
Registers, ``g_bank[*]`` (16)             10,832   3,948.3     3.056
Registers, ``u_collector``                7,217    2,630.7     2.238
Registers, ``u_lookup``                   3,895    1,420.6     1.262
Registers, ``u_parser``                   3,348    1,220.4     0.905
Registers, ``u_retry_queue``              1,390    506.7       0.380
Registers, ``u_dispatch``                 1,313    478.6       0.359
Registers, ``u_regs``                     600      218.6       0.165
Registers, ``u_apb``                      83       30.0        0.022
Registers, both reset synchronizers       4        1.2         0.003
Clock gates (ICG)                         57       15.0        0.017
Clock-tree buffers (22 at the SRAMs)      2,593    400.3       0.762
Hold buffers, ending on a scan input      16,963   1,281.9     1.124
Hold buffers, ending on D or logic        2,518    193.4       0.246
Hold buffers, ending on a macro input     167      11.5        0.011
Hold buffers, ending on scan and D        122      9.2         0.008
Other buffers                             7,287    690.1       16.614
Inverters at a register (QN or D)         21,220   982.2       3.181
Other inverters                           12,246   648.2       14.855
Tie cells                                 255      11.2        0.000
Other logic                               54,292   6,801.5     49.695
**Standard cells**                        146,402  21,499.5    94.904
Macros                                    22       25,982.9    2,835.8
Taps and end caps (not counted)           10,813   315.3       0
Fill (not counted)                        85,531   1,774.1     0
Decap (not counted)                       126,706  26,618.5    0
========================================  =======  ==========  =========

No clock-tree inverter, hold buffer on an output port or hold buffer without
a load was found. Of the 19,770 hold buffers, 7,471 stand in chains in front
of other hold buffers. The count and area equal the flow's report and
sign-off's figures for clean-6 (146,402 cells, 21,499.5 um2).

So the hold repair is 13.5% of the cells, and 86% of it sits in front of scan
inputs, as the clock-tree and global-route records expected. The inverters at
registers (14.5%) are the cost of the QN-only scan flip-flop noted at first
synthesis. The hold buffers alone are 52% of the 37,929 cells added between
synthesis and the routed layout.

Power
-----

Sign-off's power check of clean-6 (workload activity, mode func, corner TT)
gives 115.08 mW. Its groups, with the internal, switching and leakage
columns summed per group from its own instance table:

===============  =========  ==========  =========  ========
Group            Internal   Switching   Leakage    Total
                 (mW)       (mW)        (mW)       (mW)
===============  =========  ==========  =========  ========
Macro            64.542     0.001       2.836      97.278
Sequential       10.973     0.022       0.008      11.003
Clock            2.365      4.169       0.001      6.535
Combinational    0.049      0.107       0.105      0.261
**Total**        77.928     4.299       2.951      115.078
===============  =========  ==========  =========  ========

The macro total holds 29.90 mW that sign-off adds from the configured macro
figures (1.5, 1.0 and 0.8 mW per macro) on top of the 67.38 mW that their
Liberty views give, so that figure and the total are estimates. The clock
group holds the 2,593 tree buffers and the 57 clock gates. The leakage in
the class table above is taken at the timer's default activity, so its
standard-cell sum (94.9 uW) differs from sign-off's 115 uW at the workload's.

Checks
------

``make cell-classes-bad`` runs the script on ``tests/cases/unreadable.odb``,
a text file under a database name, and demands failure. It failed as it
must, printing ``cell_classes: ERROR cannot read
tests/cases/unreadable.odb: ORD-0054`` after the layout tool's own "not an
OpenROAD database file". The branch for a database that reads but holds no
block was not exercised.

Bitmap buffering
----------------

The parser's output register held a whole 1,024-bit copy of the user's
bitmap. It now copies only the first two quarters (512 bits). The last two
quarters stay in the assembly buffer until the lookup takes the user, and
the next user's chunks for those quarters wait until then. Quarters past the
user's bitmap read as zero at the output, where they used to be cleared by
the next user's first chunk. We kept this change.

Each figure below comes from ``make synth`` (``LANES`` = 3) and from
``signoff run signoff/bam.toml --only lock,design,bench,coverage,mutants``
on the RTL of ``e25edc8`` and on the changed RTL. The workload figures are
``FRAME_CYCLES`` with ``rty_ready`` high and held low.

==========================  ===========  ===========
Figure                      ``e25edc8``  Kept change
==========================  ===========  ===========
Cells at synthesis          108,495      107,713
Registers                   28,682       28,176
Parser registers            3,348        2,842
Area at synthesis (um2)     41,851.1     41,650.5
Synthesis WNS (ps)          -286         -378
Two distributions           163 / 177    163 / 177
Last user                   169 / 169    169 / 169
Last four                   180 / 182    180 / 182
Last eight                  195 / 198    195 / 198
Bank 0 sets                 185 / 186    185 / 186
Bank latency, spread        3, 0         3, 0
Unit bench of the banks     3 cycles     3 cycles (545 passed)
Sign-off lock to mutants    pass         pass
==========================  ===========  ===========

The three surviving mutants of the kept run lie outside the parser
(dispatch line 363, APB line 96, collector emit line 353). The synthesis WNS
is 92 ps worse. Its worst path now runs from ``u_lookup.word`` into the
lookup queue, which the change does not touch, and flat synthesis has swung
by as much before (-415, -278 and -330 ps in earlier runs). The change also
adds a path from the lookup's ``user_ready`` into the parser's chunk stall.
Neither has been judged at placement yet, and no layout of the changed RTL
has been built.

Three other forms were tried on the bench and not kept. None of them was
synthesized, so they have no register counts.

- The user offered straight from the assembly buffer, with no output
  register (about 1,056 registers fewer). The parser came one stage short, so
  ``bank_latency`` read 2, and the last user took 170 cycles against 169.
- The same with a one-cycle registered offer. The latency came back, but
  every pattern took about 24 cycles more (193, 204, 216 and 191).
- Only the first quarter copied out (768 registers fewer). Four figures came
  one cycle worse (178, 171, 183 and 199).

The lookup's two bitmaps, the parser's 828-bit beat register and the
collector's word buffer and slot table have not been tried. The new output
mask and stall of the parser are exercised only by the locked bench, and no
case of the extra bench aims at them.

Register polarity
-----------------

Every flip-flop of the synthesized netlist has only a QN output
(``DFFHQNx1``, later its scan twin ``SDFH``), so a register that feeds
another register or a macro pin unchanged needs an inverter behind it, and
often one before its data pin. On the netlist of ``make synth``
(``LANES`` = 3, RTL of ``e25edc8``) we counted the inverters by where they
sit:

==============================================  ========
Inverters in the synthesized netlist             Count
==============================================  ========
all inverters                                    24,639
input from a register QN                         18,755
output to a register D                           7,954
both (register to register)                      6,769
at neither                                       4,699
==============================================  ========

18,746 registers have an inverter at QN (11,892 feed only inverters), and
3,804 have one at D and one at QN.

Synthesis without the same-polarity rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis was run again with the same-polarity rule taken out of the
synthesis script and everything else unchanged. The netlist came out the
same byte for byte (108,495 cells, area 41,851.1 um2). The register policy
that keeps every register under its RTL name already makes each register
store the RTL value, and only the free policy lets a register hold its
complement. The free policy also drops and joins registers, which the RTL
check of sign-off can't follow, so it was not tried.

A netlist pass on inverter pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pass after synthesis removed the two inverters of a register together: the
one before D, where nothing else reads it, and those at QN, where QN feeds
nothing but inverters. The register then stores the complement, and its
reset logic before D is inverted with the rest of its input. 2,129 registers
qualified, 2,096 of them in the banks (``m2_set`` and ``m2_tag``), and no two
of them shared an inverter.

==============================  ===========  ==========  ================
Netlist                         Cells        Inverters   Cell area (um2)
==============================  ===========  ==========  ================
``make synth``                  108,495      24,639      16,396.1
after the pass                  104,236      20,380      16,209.8
==============================  ===========  ==========  ================

The area is the standard cells' alone, from the cell areas of the synthesis
report, and the macros add 25,454.9 um2 to both. The pass saves 3.9% of the
cells and 1.1% of the standard-cell area. The scan chains would be stitched
through the same flip-flops, so the shift behaviour does not depend on it.

Why it was not kept
~~~~~~~~~~~~~~~~~~~

The pass was not kept. The synthesis step of the equivalence check pairs no
registers, and the layout step and the sign-off equivalence check compare
netlists that would both have gone through the pass, but the RTL check of
sign-off pairs every register with its RTL register by name. A register that
stores the complement under its RTL name is not known to pass that check,
and the check can't be run without a final layout. The checker's own setting
that lets a paired register hold its complement was refused together with
unknowns taken as don't care (run record "Equivalence in two steps"), so
that route is closed while the seven reads past the end of an array stay in
the RTL.

``make equiv-synth`` on the unchanged netlist passed again (exit 0 after
46 s on two threads). The equivalence check of the netlist after the pass
was not run, nor its bad case, nor the layout step, the scan shift
simulation or any sign-off check. No layout was built.

Scan chains ordered by the clock tree
-------------------------------------

The chains are still stitched by place after global placement, so the placed
database and CI hold whole chains. Once the clock tree is built, and before
hold repair, ``flow/scan_order.tcl`` takes them apart and stitches them again
along the tree.

We first kept each chain's flops and ordered them in steps of clock arrival,
the latest first. With the timer's early arrival (both corners loaded), hold
repair at the tree stage still placed 8,465 buffers against 12,017 in
release 1.0. The early arrival missed the delay behind the clock gates, and a
bank flop that it placed 6 ps after a dispatch flop was captured 45 ps later
at FF. Arrivals read at FF in a session with the fast libraries alone gave
8,167 buffers. A database saved just before hold repair showed why: 3,353
scan inputs were within the 5 ps repair margin at FF, most of them by a few
picoseconds. Two flops on different leaves lose the 5% derate on their
unshared branches (about 12 ps at FF) on top of their skew, and a QN flop
has only about 18 ps of hold to spare after its hold time and the 10 ps
uncertainty.

So the chains now follow the tree depth first. Flops of one leaf stay
together, and the branches below a net go latest first by FF arrival. The
core's 28,593 flops are cut in that order into chains 0 to 14 of 1,906 or
1,907 flops, and chain 15 keeps the 79 ``pclk`` flops. Each chain keeps its
``scan_in`` and ``scan_out`` port. Where a chain steps from one leaf to the
next, the common branch takes most of the skew, and hold repair then placed
only 28 buffers in front of scan inputs, so we used no lockup latch.

Run scan-order-1 rebuilt the layout from the clock tree on, on the RTL of
``e25edc8`` (frozen at ``748e361``, parser change not included), on
eight threads. Class counts on its final database were made with ``make
cell-classes``:

=============================================  ==============  ==============
Figure                                         Release 1.0     scan-order-1
                                               (clean-6)
=============================================  ==============  ==============
Hold buffers placed at the tree stage          12,017          2,022
Hold buffers placed after global route         4,042           1,827
Hold buffers ending on a scan input (final)    16,963          28
Hold buffers ending on D or logic (final)      2,518           3,769
Hold buffers ending on a macro input (final)   167             322
All hold buffers (final)                       19,770          4,119
Global-route overflow left to detailed route   2 tracks        1 track
Detailed-route violations                      0               0
Setup WNS at SS, flow report (ps)              +34.3           +19.8
Hold WNS at FF, flow report (ps)               +12.2           +11.7
Standard cells                                 146,402         130,609
Cell area (um2)                                21,499.5        20,275.9
=============================================  ==============  ==============

The scan shift simulation on scan-order-1's routed netlist (``make
scan-sim``) shifted through all 16 chains end to end (``SCAN PASS 16
chains, longest 1907``), and the broken-chain case failed as it must (1,924
mismatches). The first attempt at that simulation reported chain 13 broken.
Repair had sized an inverter on its way to ``scan_out[13]`` into
``CKINVDCx20``, which the chain tracer did not follow, so the tracer now
follows and counts those inverters too.

The global route still leaves one gcell edge one track over its adjusted
capacity, now near the south edge at (179, 7) um, where the detailed router
clears it. That misses the target of no overflow. No sign-off run has been
made on scan-order-1, so its slack, power and IR figures are not yet known,
and the hold buffers that end on functional pins rose by 1,251.

Layout runs on the new RTL
--------------------------

Every run below is a whole layout on eight threads, with the parser change
and the tree-ordered chains. rtl-1 started from synthesis, spare-1, spare-2
and spare-3 from the floorplan, and fix-1 from the tree stage on spare-2's
placement. Figures are the flow's own reports after routing (setup at SS,
hold at FF) and the class count on the final database.

========  ======================================  =======  ======  =========  ========  ===========
Run       Change                                  Setup    Hold    Cells      Area      Global-route
                                                  (ps)     (ps)               (um2)     overflow
========  ======================================  =======  ======  =========  ========  ===========
rtl-1     parser change, chains by the tree       +31.2    +12.6   128,809    20,002.5  1 track
spare-1   rtl-1, 1,353 spare cells, a blockage    +24.3    +12.2   130,523    20,131.3  6 tracks
          round the notch's inner corner
spare-2   spare-1, delay cells for hold repair    +23.6    +12.2   129,352    20,044.3  4 tracks
spare-3   spare-2, no spares low in the spine     +32.4    +12.0   130,528    20,152.0  5 tracks
fix-1     spare-2, chain ends fixed               +27.6    +12.2   129,289    20,058.5  4 tracks
fix-2     fix-1, port inverters kept              +32.3    +12.1   129,493    20,049.6  5 tracks
========  ======================================  =======  ======  =========  ========  ===========

rtl-1 to spare-3 carry the fault at the chain ends described below, so their
netlists differ from synthesis. Their figures served to choose the changes.
fix-2 is the layout of release 1.1, and detailed routing ended with no
violation on it.

Spare cells
~~~~~~~~~~~

``flow/spares.tcl`` runs after global placement, from the same hook as the
scan stitching. It puts 123 groups of eleven cells on a 20 um grid over the
standard-cell area of both arms and along the three pin edges, 7 um in. Each
group has two ``INVx2``, a ``BUFx2``, ``AND2x2``, ``OR2x2``, ``NAND2x1``,
``NOR2x1``, ``AO21x1``, ``OA21x2`` and ``AO22x1``, with all inputs on one
``TIELOx1``. Cells and tie nets are ``dont_touch``. The 1,353 cells take
111.2 um2 and 0.14 uW of leakage. Sign-off's structure check passed on
spare-2 with no allowance for them (``--only structure``, 7 of 7 items),
because no spare output drives a net, so none was added. There are no spare
flops (integration notes, Spare cells).

Delay cells in hold repair
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the spares in, spare-1 came to 130,523 cells, over the target. Of its
3,910 hold buffers, 2,124 drove another hold buffer, so most functional hold
fixes were strings of ``BUFx2``. The flow bars every ``*xp*`` cell, which
takes the kit's delay cells (``HB1xp67`` to ``HB4xp67``) away from repair as
well. The hooks after the tree, before global route and after routing now
release them for hold repair. spare-2 then placed 3,109 hold buffers, 1,137
of them in strings, at equal slack, and came to 129,352 cells.

spare-3 kept the spare groups out of the lowest 35 um of the spine over
banks 4 to 7, where the run record "Global-route overflow" found the
horizontal tracks 85 to 95% used. It left 5 tracks against spare-2's 4, so
the groups there were not the cause. Its hold repair also padded 927 macro
inputs, against 45 in spare-2 (which macros' clock leads moved was not
looked into). It was not kept.

A fault at the chain ends
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check on spare-2 (``--only structure,power``) ran the
workload on the final netlist and failed::

    ERROR unexpected record at cycle 12871: retry agreement 12 block 24 (SN 3072) ...
    BENCH FAIL

The project's own gate-to-gate equivalence (``tools/equiv_layout.sh``) of
rtl-1's final database against synthesis ended not equivalent, first at
``u_collector.s1_word[1][208]``. The placed database of spare-3 was
equivalent and its tree-stage database was not (16 differing points, among
them ``u_parser.beat`` and the banks' ``rd_data``), so the fault lay in the
tree stage. ``flow/scan_order.tcl`` moved each chain's old way out to the
new last flop by taking the first buffer on the path to ``scan_out``. On the
placed database that buffer also drove logic in seven of the sixteen chains
(47 loads behind one of them), and moving it handed those loads another
flop. The script now moves only the buffers that serve the port alone. On
fix-1 the tree-stage and final databases are equivalent to synthesis.

The CI equivalence step sees only the placed database, because CI stops at
placement, so this fault passed CI. That gap stays open. The scan shift
simulation could not see it either, since the chains themselves were whole.

Global-route overflow
~~~~~~~~~~~~~~~~~~~~~

rtl-1 left one track at the notch's inner corner, (217.17, 153.33) um. A hard
placement blockage of 6 um each way round that corner (``flow/floorplan.tcl``)
cleared the corner in every later run, but the band above banks 4 to 7 came
back with 4 to 6 tracks, on the via columns at x = 140.2, 172.7 and 183.5 um
that the earlier record found. Keeping the spares out of the band did not
help (spare-3). The detailed router cleared every one of them. Together with
the tree-ordered chains, which took release 1.0's 2 tracks to 1 on the old
RTL, these are the three attempts, and the target of no overflow is not met.
The limit is the band itself: the pins of the lanes and read data sit in it,
and the placer's routability target already holds it near capacity.

Ports without a buffer
~~~~~~~~~~~~~~~~~~~~~~

Run clean-7, ``make signoff`` from a clean checkout of ``2fd22f3`` (fix-1's
flow and views), built fix-1's layout again with the same report after
routing and passed ``rebuilt`` 7 of 7. Its electrical check failed::

    fail port_buffers: 3 ports meet logic with no buffer or pad between: apb_pwdata[10], apb_pwdata[3], apb_pwrite

At placement these three ports drove an ``INVx1`` that repair had put there.
The hook after the tree kept only buffers at the ports, so the repair that
follows rebuilt the cones behind them with the inverters in them (an
``AO22x1`` then sat on each port). Inverters and delay cells at a port are
now kept as buffers were, and the hook reports a port that meets anything
else. In fix-2 the three ports drive their inverters again. The hook reports
only ``scan_en``, ``scan_in[2]`` and ``scan_in[6]``, which reach a flop's
scan pins directly, as in release 1.0. clean-7 was stopped once the rtl
check had passed, with 18 checks passed and that one failed, so that the
next whole run could start. Its power check passed.

Release 1.1
-----------

Run clean-8 is ``make signoff`` from a clean checkout of ``663677d``, on
eight threads. Its layout is fix-2's (the same flow report after routing),
and the class counts below were made on fix-2's final database with ``make
cell-classes``. Sign-off ended::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  electrical   13 of 13 items passed, 1307 s
    PASS  slack        36 of 36 items passed, 1316 s
    PASS  power        4 of 4 items passed, 2087 s
    PASS  drc          3 of 3 items passed, 6221 s
    OPEN  goals        5 of 8 items passed, 0 s
    SIGNOFF OPEN bam (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

Setup slack was +36.6 ps and hold +12.0 ps (at FF), the IR drop 1.20% on VDD
and 0.90% on VSS, the workload power 114.08 mW. The project's checks that
``make signoff`` runs after sign-off then failed in one place:
``scripts/check_lef.py`` took a blockage round the notch's inner corner for a
second notch and reported 48 faults. With the script corrected, the same
build passed every one of those checks (the scan shift simulation of all 16
chains, its broken-chain case, the four-state run, both view checks and
their planted-fault cases).

========================================  ==================  ==================
Class                                     Release 1.0         Release 1.1
                                          cells / um2         cells / um2
========================================  ==================  ==================
Registers, ``u_parser``                   3,348 / 1,220.4     2,842 / 1,035.9
Registers, all other units                25,334 / 9,234.7    25,334 / 9,234.7
Clock gates                               57 / 15.0           57 / 15.0
Clock-tree buffers                        2,593 / 400.3       2,690 / 395.9
Hold buffers, ending on a scan input      16,963 / 1,281.9    23 / 1.7
Hold buffers, ending on D or logic        2,518 / 193.4       3,183 / 247.5
Hold buffers, ending on a macro input     167 / 11.5          59 / 4.1
Hold buffers, ending on scan and D        122 / 9.2           0 / 0.0
Other buffers                             7,287 / 690.1       6,505 / 603.6
Inverters at a register                   21,220 / 982.2      20,763 / 965.5
Other inverters                           12,246 / 648.2      11,979 / 644.9
Tie cells                                 255 / 11.2          255 / 11.2
Spare cells, their tie cells included     0 / 0.0             1,353 / 111.2
Other logic                               54,292 / 6,801.5    54,450 / 6,778.5
**Standard cells**                        146,402 / 21,499.5  129,493 / 20,049.6
========================================  ==================  ==================

Power by class comes from sign-off's instance table of each run, summed over
the classes of the same instances (``CLASSES_INSTANCES=<file> make
cell-classes``, then ``scripts/power_by_class.py``). The macros' 29.90 mW
that sign-off adds from the configured figures is the same in both and is
left out of the rows, so both totals are estimates.

===========================  ============  ============  ==========
Class                        Release 1.0   Release 1.1   Saving
                             (mW)          (mW)          (mW)
===========================  ============  ============  ==========
Macros (Liberty)             67.378        67.378        0.000
Registers                    11.003        10.428        0.575
Clock-tree buffers           6.516         6.142         0.374
Other logic                  0.113         0.094         0.019
Other buffers                0.067         0.054         0.013
Inverters                    0.073         0.062         0.011
Hold buffers                 0.008         0.002         0.006
Clock gates, spares, ties    0.019         0.019         0.000
Sum of the instances         85.178        84.180        0.998
**Sign-off's total**         **115.078**   **114.080**   **0.998**
===========================  ============  ============  ==========

The saving is given by class against release 1.0. Nearly all of it comes from the 506 parser registers and the clock
tree that no longer reaches them. The 16,940 scan-path hold buffers that
went away saved only 6 uW, because their inputs toggle with the functional
data of one flop each and their load is a single scan input. Cell count and
area fell by 16,909 cells and 1,450 um2, and the power by under 1%, because
the macros take 85% of it.

``scripts/power_by_class.py`` refuses a class file that lacks an instance of
the power table (``345832 instances have no class``) and an empty one, and
exits 1 on both.
