ECO route
=========

Release 1.2 is a functional ECO on release 1.1's routed database, made with
its spare cells. The functional edit leaves the changed nets without wires
and writes the edited design as a DEF with the list of those nets.
``make eco-route`` then routes those nets and nothing else, on M2 to M4, and
builds the ECO database for sign-off in ``results/asap7/bam/eco/``.

How the route works
-------------------

The router's detailed route loads wires that are already routed, but it may
move them to make way for new ones, and a FIXED wire type does not stop it.
``eco/route.tcl`` therefore reads the edited DEF into a scratch session and
turns every net that is not listed into a special net, with each of its
wires and vias as a special wire. The router sees those as fixed shapes. It
then routes the listed nets with ``set_routing_layers -signal M2-M4`` and
``detailed_route -bottom_routing_layer M2 -top_routing_layer M4``, and
fails on a violation left by the router, an unrouted net or a shape off M2
to M4. Only the listed nets' wiring is taken from that session:
``scripts/eco_splice.py`` puts it into the edited DEF, whose other lines stay
as they are. ``eco/load.tcl`` reads the spliced DEF back into
``6_1_fill.odb`` of the flow variant ``eco``, with release 1.1's SDC beside
it. The flow's final report and GDS merge then run as for release 1.1. No
fill, repair or placement step runs, so every cell stays where it was.

``make eco-route-check`` compares the final DEF with release 1.1's, net by
net (``scripts/check_eco_wires.py``). Cells, pins, blockages, supplies and
the wires and vias of every net that is not listed must be exactly as
before, and the listed nets may use only M2 to M4 and the vias between
them. It then runs the router's DRC check and ``check_antennas`` on the
whole ECO database, and only violations that release 1.1's database lacks
count. ``make eco-route-bad`` moves one M3 wire of a held net by 36 nm in a
copy of the final DEF, and the wire check must fail on it.

Trial on stand-in edits
-----------------------

Before the functional edit existed we made stand-in inputs with
``make eco-cut-case`` (``tests/cases/eco_cut.tcl``). It takes release 1.1's
``6_final.odb``, picks the 20 routed signal nets nearest spare group 68
(127.5, 150.0 um) that lie wholly inside x = 125 to 150 um and y = 145 to
170 um with no wire above M4, destroys their wires and writes ``edit.def``
and ``touched_nets.txt``. With ``ECO_CUT_SPARE=1`` it also takes the inputs
of ``spare_g068_or2x2_0`` off ``spare_g068_lo``, connects them to two of
those nets, and drives input A of ``spare_g068_and2x2_0`` from the OR2
through a new net, which makes 22 listed nets.

All runs used ``THREADS=4 CPUS=10-14``. Times are wall clock.

=====================================  ==============  ================
Step                                   eco-case-1      eco-case-2
                                       (20 nets cut)   (spare OR2 wired)
=====================================  ==============  ================
Stand-in edit (``eco-cut-case``)       2 s             3 s
Nets held as special wires             1.4 s           2.2 s
Global route                           0.5 s           0.6 s
Detailed route                         19 s            18 s
Whole route session                    23 s            23 s
Splice                                 5 s             5 s
ECO database from the DEF              1.5 s           1.7 s
Final report and GDS merge             46 s            38 s
Timing report of the final database    226 s           135 s
Wire, DRC and antenna checks           25 s            15 s
=====================================  ==============  ================

The checks of eco-case-1 include the DRC check of release 1.1's database,
which eco-case-2 found already made. Eco-case-1 ran before ``eco/load.tcl``
set the supply rules (see Findings).

The route session of eco-case-2 held 131,527 nets as 3,229,803 special
shapes.

=====================================  ==================  ==================
Result                                 eco-case-1          eco-case-2
=====================================  ==================  ==================
Router violations at the end           0                   0
New wires                              M2, M3, M4          M2 4.5 um, M3
                                                           32.6 um, M4
                                                           21.1 um
New vias                               VIA12, VIA23,       70 VIA12, 66
                                       VIA34               VIA23, 49 VIA34
Nets held unchanged (wire check)       131,528 of 131,528  131,527 of 131,527
DRC violations not in release 1.1      0                   0
Antenna violations                     0                   0
Spare cells given dont_touch again     1,353               1,351
Setup WNS at SS / hold at SS / at FF   +32.3 / +35.4 /     +32.3 / +35.4 /
(ps, flow report)                      +12.1               +12.1
Sign-off ``frozen``                    16 of 16 passed,    16 of 16 passed,
                                       0 cells added,      0 cells added,
                                       removed, resized    removed, resized
                                       or moved, 19 nets   or moved
                                       rerouted
Sign-off ``routing``                   6 of 6 passed,      see below
                                       0 opens, 0 shorts,
                                       0 violations
=====================================  ==================  ==================

The timing figures equal release 1.1's flow report. In eco-case-1 sign-off
counts 19 rerouted nets of the 20, because one net came back exactly as it
was. The netlist of eco-case-1 equals release 1.1's line for line once both
are sorted, and that of eco-case-2 differs only at the two spare cells and
the new net. The sign-off runs were::

    signoff run signoff/bam_eco.toml -j 4 --only frozen,routing,antenna \
      --out build/eco/signoff-test1

The wire check's own bad case failed as it must::

    FAIL net _000002_ wires changed: 1 shapes lost (ROUTED M3 (78417 180780) (78417 180783)), 1 gained (ROUTED M3 (78453 180780) (78453 180783))
    ECO WIRES FAIL: 1 faults

Findings
--------

Release 1.1's ``6_final.odb`` holds ten routing blockages over the notch,
which the final report deletes before it writes ``6_final.def``. A DEF
written straight from that database, as the edit writes it, therefore has
13 blockages where release 1.1's DEF has 3. The route keeps them, which
keeps the new wires out of the notch, and the final report deletes them
again, so the wire check compares the final DEF and not the spliced one.

The DRC check finds one violation in release 1.1's own database, a VSS line
end against the notch blockage at (217.764, 279.180) um on M2. The check of
the ECO database counts only what release 1.1 lacks.

The DEF carries neither dont_touch nor the grid's supply rules.
``eco/load.tcl`` sets dont_touch again on each spare cell whose inputs are
all still on its group's tie net, with that tie cell and net, and adds the
two supply rules of ``flow/pdn.tcl``. Without them the final report warned
that global connections were not set up. The ECO database is 215 MB against
release 1.1's 338 MB, since the DEF also leaves out the route guides.

The kit's LEF has no antenna rules, so the antenna count is 0 by
construction, and sign-off's antenna check reads not applicable.

A net whose wires in release 1.1 reach M5 or above cannot be changed by this
ECO, because destroying its wires changes those layers. The wire check says
so for each listed net. The stand-in edits chose only nets below M5.

For the record, a plain route of the eco-case-1 input (global route and
detailed route of the whole DEF, no nets held and no layer limits) also left
every other net as it was and put the new wires on M2 to M4. That was one
small case, and holding the nets is what makes it certain. We also found
that making nets special on the database read with ``read_db`` routed
without a crash here.

Not run: the functional edit itself, sign-off's timing, DRC deck and LVS on
the ECO database, and the ECO's own goals beyond ``frozen``.
