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
positions were not extracted from the runs, so the overlap between the two
draws is not known. The final layout differs from closure-1 by the repair of
the scan-enable and test-mode trees and its routing (run record "Closure
runs"), and only the default seed was run on it. Further seeds on the final
layout were not run in the time available.
