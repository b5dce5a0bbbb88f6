DRC beyond the sampled windows
==============================

The sign-off command runs the kit's DRC deck on a fifth of the die's 10 um
windows, 208 of 1,036 for this die, drawn by a seed. A run with another
``--seed`` draws other windows. We ran the deck on its own with a second seed
to cover more of the die.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Seed
     - Windows
     - Verdict
     - Markers of stock rules, not judged
   * - clean-4, whole run
     - closure-1 (c52a52e)
     - default
     - 208
     - pass, 0 violations
     - 221,902
   * - ``signoff run signoff/bam.toml --only drc --seed 2 -j 1``
     - closure-1, the same layout rebuilt in place
     - 2
     - 208
     - pass, 0 violations (6,910 s on one core)
     - 218,985
   * - clean-5, whole run
     - the final layout (fd1f89c)
     - default
     - 208
     - pass, 0 violations
     - 223,053

The two seeds judge up to 416 of the 1,036 windows of closure-1. The window
positions were not extracted from those runs, so the overlap between the two
draws is not known.

The released layout
-------------------

The released layout is clean-6's (commit ``b53c065``), which equals clean-5's
byte for byte. We built it in place and ran the deck on its own with further
seeds, each on one core beside the release run::

   signoff run signoff/bam.toml --only drc --seed N -j 1 -D build=build --out build/signoff-drc-seedN

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Windows
     - Verdict
     - Markers of stock rules, not judged
   * - clean-6, whole run
     - default
     - 208
     - pass, 0 violations (5,115 s with -j 4)
     - 223,053
   * - ``--only drc``
     - 2
     - 208
     - pass, 0 violations (6,854 s on one core)
     - 219,865
   * - ``--only drc``
     - 3
     - 208
     - pass, 0 violations (7,183 s on one core)
     - 219,960
   * - ``--only drc``
     - 4
     - 208
     - pass, 0 violations (7,901 s on one core)
     - 224,863
   * - ``--only drc``
     - 5
     - 208
     - pass, 0 violations (7,908 s on one core)
     - 221,096 (in 15 rules)

The command does not list the windows it draws, so ``scripts/drc_windows.py``
places each clip that a run leaves (``window*.gds``) on the grid of 37 by 28
windows from the extent of its vias, or of its short shapes where it has no
via. It stops if vias place two clips of one run on the same window. A clip
without vias (a lone cell at the notch's edge) that lands on a window that
another clip of its run holds is set aside and judges no window: the clips of
a seed-8 run, stopped once they were written, held one. Its map of
the runs above, north at the top, gives the number of runs that judged each
window, or a dot::

   ....11....1.2...113.122..............
   .......1..111.124413331..............
   ...............1.33.132..............
   ..11...1.11....14233321..............
   ......1.....1..1344313...............
   .1..........3..21114151..............
   ............2..11522221..............
   .......11..11..2222214...............
   ...1..131...31..4332331..............
   ....3224121322224442431..............
   ...12422321121222333411..............
   ..11..32122322324432141..............
   ....3232134312124333322...121....3.21
   ...34342313323212232322.3324313131...
   .11134.425.232112123412154144341.1..1
   ..233433334314253235223133124331.1...
   ..1242332311233311134232333132.312...
   ..2113.3434.423324144321322224132....
   ...2344323231211241241232142333233...
   ..1221331221412..22111313.1421.131...
   .....1.3....2...131..13....1...1344..
   .......3....31...11...31...4...1231.1
   .......1....3..1.1...11.1.241..143...
   ..1....3....1....1....1....1......11.
   ....1..3.1......13.1..1...1....2.....
   ..1....1.1..1...12....3....1....1....
   ..3....4....2.1..41...3...2.....2....
   ..2....4....4....2..1.3...12...121...

The five runs judged 473 of the 1,036 windows at least once and found no
violation in any of them. The other 563 were never judged. About 170 of
them lie in the notch, which holds no layout (the top right of the map) and
which no run drew, and most of the rest lie over the south row of banks and
along the die's edges. The draws overlap more than
independent ones would: the default seed and seed 2 share 84 windows.
