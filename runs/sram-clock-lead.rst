SRAM clock lead
===============

The SRAM and register-file views are typical-only and ask for 50 ps of hold
at every input. The plan met it by clocking each macro about 60 ps ahead of
its unit's registers at SS (about 32 ps at FF), and ``flow/post_cts.tcl`` aims
the macro clock buffers at 60 ps at SS. In clean-2 the 25 macro clock pins led
by 33.5 to 69.9 ps at SS, four of them by less than 40 ps, and
``signoff/pending`` lists that as ``sram_clock_lead``. This record asks what
lead the timing needs, macro by macro.

Method
------

We timed clean-2's final database at SS and at FF, one corner a session, with
the project's SDC (tree built, clocks propagated) and sign-off's extracted
parasitics of that run (``parasitics/SS.spef`` and ``FF.spef``). The lead is
the mean late arrival of the unit's flip-flop clock pins (the top-level
instance above the macro, such as ``g_bank[5]``) less the late arrival at the
macro's clock pin, as the flow measures it. For each macro we took the worst
setup and hold slack of the paths into its inputs and out of its clock pin.
The bare hold slack is the hold slack with the delay of the hold buffers on
each input's worst path taken off, which is what the input would have without
padding. The timing script was an exploration on the side and is not kept in
the repository. All figures rest on the typical-only macro views (with the
SDC's 10% derate on them), so they are estimates.

Moving a macro's clock by some amount moves the slack of its input setup and
output hold by the same amount one way, and its input hold and output setup
the other way, so each slack bounds the lead on one side. With 10 ps of
margin kept on every check:

- the lead at FF must be at least the present lead less the bare hold slack
  at FF, plus 10 ps;
- the lead at SS may be at most the present lead plus the input setup slack
  at SS, less 10 ps.

Results
-------

Times in ps. "Padded inputs" counts the inputs whose worst hold path at FF
runs through a hold buffer.

============  ======  ======  =========  =========  ========  =========  =======  =========  =========
Macro         Lead    Lead    Setup in   Setup      Hold in   Hold in    Padded   FF lead    SS lead
              SS      FF      SS         out SS     FF        FF, bare   inputs   at least   at most
============  ======  ======  =========  =========  ========  =========  =======  =========  =========
bank 0        51.4    23.5    144.8      480.5      23.1      23.1       0        10.4       186.2
bank 1        31.5    7.3     119.6      458.3      14.5      -9.9       110      27.2       141.1
bank 2        47.0    25.5    184.8      506.7      26.8      2.1        22       33.4       221.8
bank 3        63.1    42.5    205.6      508.2      24.8      24.8       0        27.7       258.7
bank 4        60.8    30.5    215.9      508.0      26.2      26.2       0        14.3       266.7
bank 5        59.7    29.6    230.0      477.7      18.4      11.1       3        28.5       279.7
bank 6        68.2    25.8    182.8      515.2      24.5      11.7       16       24.1       241.0
bank 7        70.3    38.4    239.2      498.1      29.4      29.4       0        19.0       299.5
bank 8        61.9    36.8    184.4      448.2      29.9      29.9       0        16.9       236.3
bank 9        60.4    37.3    171.6      432.7      29.3      29.3       0        18.0       222.0
bank 10       72.9    36.4    125.7      401.8      29.4      17.4       3        29.0       188.6
bank 11       70.8    37.9    131.8      341.1      29.1      29.1       0        18.8       192.6
bank 12       58.5    32.7    221.4      424.8      42.9      42.9       0        -0.2       269.9
bank 13       53.4    28.6    222.8      428.4      32.9      32.9       0        5.7        266.2
bank 14       62.0    32.3    134.6      390.0      33.2      27.9       1        14.4       186.6
bank 15       73.6    42.4    218.9      442.2      24.1      24.1       0        28.3       282.5
context 0     58.0    38.0    148.0      69.6       30.7      30.7       0        17.3       196.0
context 1     67.7    40.8    171.6      68.6       35.9      35.5       1        15.3       229.3
station map   55.3    35.8    198.7      223.9      21.2      11.1       3        34.7       244.0
queue 0       45.5    25.5    63.5       602.4      21.4      -4.6       11       40.1       99.0
queue 1       53.4    30.1    94.8       633.5      15.9      1.8        8        38.3       138.2
queue 2       55.9    36.9    44.2       646.2      19.0      15.0       5        31.9       90.1
============  ======  ======  =========  =========  ========  =========  =======  =========  =========

The other checks never bind. Hold at the inputs is 86 ps or more at SS (37 ps
or more bare), so the 50 ps hold matters only at FF. Input setup at FF is 236 ps or more and output
hold at FF 134 ps or more. Output setup at SS is large except at the two
context banks (68.6 and 69.6 ps), where the lead at SS must stay above about
10 ps.

So the lead that the timing needs is a window for each macro. Hold at FF sets
its floor, between 0 and 40 ps at FF, depending on the shortest path from a
launching register to the macro's pins. Setup into the macro at SS sets its
ceiling, about 90 ps at SS for the retry queue's register files (their inputs
come through the queue's count logic) and 140 ps or more for every other
macro. The lead at FF is 0.38 to 0.67 of the lead at SS (median 0.55), and
0.23 at bank 1, whose buffer hangs on a long branch. An aim of exactly 60 ps
at SS would cover the floor of 16 of the 22 macros. Banks 2 and 6 need about
62 ps at SS, the queue's first two register files about 70 ps, and bank 1,
at its own ratio, 118 ps; each of these still lies under its ceiling.

Four macros sit under their floor in clean-2: bank 1 (7.3 ps at FF against
27.2), bank 2 (25.5 against 33.4) and queue memories 0 and 1 (25.5 against
40.1, 30.1 against 38.3). Hold repair padded their short inputs (110, 22, 11
and 8 inputs, with 32 more on six macros above their floor), and every macro meets setup and hold with at least 44.2 ps
(setup into queue memory 2 at SS) and 14.5 ps (hold into bank 1 at FF).

Conclusion
----------

The plan's single figure of 60 ps at SS does not describe the need: the lead
is bound only at FF from below and at SS from above, and the window differs by
macro. We replaced it in the floorplan document (section SRAM clock lead) by
the window and its derivation, and left the flow's aim at 60 ps at SS. An
aim of about 70 ps would cover every floor but bank 1's and stay under every
ceiling (90 ps for queue memory 2), but the tree places a macro within about
15 ps of its aim at best, and a macro's lead at FF follows from the branch its
buffer hangs on, which an aim at SS does not control. We did not try it.

With the plan corrected, the ``sram_clock_lead`` row can go: against the
window, clean-2 meets setup and hold at every macro with margin, and the
sign-off run's slack check covers these paths. What remains is that four
macros rely on hold buffers (151 padded inputs) instead of lead. If those are
to go as well, ``flow/post_cts.tcl`` would have to aim each macro at its own
window at FF.

Not checked: the new placement of run record Global-route overflow
(route-12), whose flow report reads a lead of 34.1 to 86.8 ps at SS, and
sign-off's own reading of these paths beyond its worst slack.
