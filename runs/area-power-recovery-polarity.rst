Register polarity
=================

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
----------------------------------------

Synthesis was run again with the same-polarity rule taken out of the
synthesis script and everything else unchanged. The netlist came out the
same byte for byte (108,495 cells, area 41,851.1 um2). The register policy
that keeps every register under its RTL name already makes each register
store the RTL value, and only the free policy lets a register hold its
complement. The free policy also drops and joins registers, which the RTL
check of sign-off can't follow, so it was not tried.

A netlist pass on inverter pairs
--------------------------------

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
-------------------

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
