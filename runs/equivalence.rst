Equivalence in two steps
========================

``make equiv`` proved the placed netlist against the RTL in one step. On the
full design the equivalence checker ended without an answer twice, after
1,438 s and after 1,419 s (the second with unset registers chosen after the
reset), so CI left it out. These runs split the proof at the synthesized
netlist: synthesis against the RTL is one step, and the layout against
synthesis is another, gate to gate.

The layout step
---------------

Synthesis keeps every register under its RTL name, and neither scan
insertion nor repair renames a register, so the placed netlist can be
compared with the synthesized one register by register, each pair by name,
from the first cycle. ``scan_en`` is held at 0, the scan outputs are taken off
both sides, and both clocks are listed. The tool's settings are in
``tools/equiv_layout.sh`` and described in ``tools/README.rst``.

========================================  ==========  =========  ===============
Candidate against the synthesized         Verdict     Time (s)   Notes
netlist
========================================  ==========  =========  ===============
clean-2, placed (``3_place.odb``)         equivalent  7          57,846 compare
                                                                 points, 27,328
                                                                 registers
clean-2, final (``6_final.odb``)          equivalent  11         tree, hold and
                                                                 SRAM clock
                                                                 buffers in
route-12's placement                      equivalent  8
the same with one NAND2x1 made a NOR2x1   not         12         exit 1, as
(``tests/cases/equiv_swap.tcl``)          equivalent             required
========================================  ==========  =========  ===============

Times are wall-clock on four threads, netlist writing included, with a
budget of 300 s. ``scripts/ci.sh`` now runs ``make equiv-layout`` and
``make equiv-layout-bad`` after placement.

The synthesis step
------------------

The synthesized netlist against the RTL, with the stages that synthesis
wrote as hints, both resets held for four cycles and the same clocks and
constants:

==========================================  ============  ===========
Settings                                    Verdict       Time (s)
==========================================  ============  ===========
unset registers fixed, budget 900 s         no answer     837 of 900
unset registers chosen after the reset,     no answer     1,495 of
budget 1,800 s                                            1,800
==========================================  ============  ===========

Both runs left all 112,632 compare points undecided and found no relation
between the registers. Both named the same 10 RTL registers without a partner
and 139 more on which no port rests. The second run shared the four CPUs with
an early sign-off run for its first nine minutes. This step stays out of CI (``make equiv-synth``), and the
whole sign-off run's equivalence and register checks, which passed on
clean-2's final netlist, still stand in for it. ``make equiv-synth-bad`` was
not run, since the good case does not end.
