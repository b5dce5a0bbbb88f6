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
