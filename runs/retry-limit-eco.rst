Retry limit ECO
===============

Release 1.2 changes two things in release 1.1's function: the retry limit
counts transmissions, so the window-start MPDU is dropped when ``base + 1``
reaches the limit, and ``ID`` reads 0x0BA7_0002 (Shoreline-BAM
specification, Release 1.2). We made the change as on a block already in a
mask set: release 1.1's routed database, as ``make`` rebuilds it from the
frozen files, gets a script that uses its spare cells, and only the nets
whose connections change are routed again. The RTL and bench changes are
patches in ``eco/``, which ``make eco-src`` applies to a copy in the build
folder.

The changed cones
-----------------

``make eco-synth`` synthesizes the patched copy with the frozen script, and
``make eco-cones`` compares that netlist with release 1.1's synthesis in two
passes of the equivalence checker, with the registers paired by name. The
first pass finds the points that differ. The second cuts the data inputs of
those registers in both netlists and must prove everything else equal, which
it did::

   eco_cones: 10 registers changed, every other point proved equal
   u_apb.apb_prdata[0]$_DFFE_PP_
   u_apb.apb_prdata[1]$_DFFE_PP_
   u_collector.u_slots.g_slot[0].stored[23]$_DFF_P_
   ...
   u_collector.u_slots.g_slot[7].stored[23]$_DFF_P_

Bit 23 of a slot is its ``at_limit`` flag. ``make eco-cones-bad`` gives the
script two equal netlists, and it fails as it must. Synthesis of the patched
copy maps the whole design afresh, so its gates for the new comparator share
no names with release 1.1's and were not copied. We mapped both cones by
hand onto the spare kinds instead.

The mapping
-----------

``at_limit = base + 1 >= limit`` is the same function as ``base >=
max(limit - 1, 0)``. So release 1.1's comparator stays, and its limit inputs
carry the limit decremented and held at 0. In the layout each limit
register's QN (the limit's complement) drives an inverter, and a second
inverter after it drives the comparator. The spares now drive the first
inverter's input with the complement of the decremented limit, so every
wire from that inverter on stays. The ID bits are loaded from a constant when
the APB answer is local, so bit 0 is ANDed with the inverted local answer and
bit 1 ORed with it.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Inputs
   * - ``spare_g068_and2x2_0``
     - ``p`` = limit bits 1 and 0 both low
     - QN of limit 1 and limit 0
   * - ``spare_g068_or2x2_0``
     - complement of decremented bit 2
     - QN of limit 2, ``p``
   * - ``spare_g068_invx2_0``
     - limit bit 0
     - QN of limit 0
   * - ``spare_g068_ao21x1_0``
     - complement of decremented bit 0
     - QN of limits 1 and 2 (AND), limit bit 0
   * - ``spare_g068_invx2_1``
     - limit bit 2
     - QN of limit 2
   * - ``spare_g068_nand2x1_0``
     - ``q``, no limit of 4
     - limit bit 2, ``p``
   * - ``spare_g068_oa21x2_0``
     - complement of decremented bit 1
     - QN of limits 1 and 0 (OR), ``q``
   * - ``spare_g082_invx2_0``
     - inverted local answer
     - the local answer
   * - ``spare_g082_and2x2_0``
     - ``apb_prdata[0]``'s D
     - old D, inverted local answer
   * - ``spare_g082_or2x2_0``
     - ``apb_prdata[1]``'s D
     - old D, the local answer

Group 68 is the nearest to the limit registers and their first inverters,
at (126.7, 149.6) um, and group 82 the nearest to the read data register and
the local answer's gate, at (67.1, 170.0) um. ``eco/retry_limit.tcl`` finds
each net by query from the registers' names, checks the structure that it
expects (one inverter at each QN besides the scan path, the OA33 and OA21 of
the ID mux), and stops otherwise. The edited netlist is equivalent to the
patched copy's synthesis, gate to gate (``tools/equiv_layout.sh``, 8 s).

The first form of the slots change did not hold M5
--------------------------------------------------

The first edit moved the comparator's three inputs themselves onto spares of
group 72, next to the comparator. It touched 19 nets, and five of them, the
nets between the two inverters and from the second inverter to the
comparator, run on M5 over 40 to 85 um. The route on M2 to M4 would have
removed those wires, and the wire check stopped it::

   FAIL changed net net15977 had wire on M5 at the start, which the ECO cannot keep
   ... (five nets)

Re-driving the first inverter instead keeps all of those wires. It touches
18 nets, and two of them still had M5: the QN nets of limit registers 0 and
2 reach their first inverter 19 um south on M5. That branch now ends at the
spares, so the route removes 2 M5 wires and 4 V4 vias on each. Every other
net on the limit path runs on M5 too, so no form of this change keeps M5
whole. The target of M5 and up unchanged is therefore missed: M5 and V4 lose
those shapes, and nothing is added above M4. ``[frozen]`` of ``bam-eco``
holds M6 to M9 and V5 to V8.

Metal-only route
----------------

``make eco-route`` routes the 18 listed nets with every other net held as
special wires (run record "ECO route"). On eight threads:

.. code-block:: text

   [INFO FLW-0063] ECO route: 18 changed nets
   [INFO FLW-0064] ECO route: 131540 nets held as 3229825 special shapes in 2.023 s
   [INFO LPN-0001] detailed_route: wall 11.15 s, cpu 31.29 s, peak 1679 MB
   [INFO FLW-0066] ECO route: 0 violations, 0 antenna nets, 0 nets unrouted, 0 shapes off M2 to M4
   REMOVED changed net _027574_: 2 M5 shapes of the start
   REMOVED changed net _027574_: 4 VIA45 shapes of the start
   REMOVED changed net _027576_: 2 M5 shapes of the start
   REMOVED changed net _027576_: 4 VIA45 shapes of the start
   131540 nets held, 18 changed, new wires on M2 M3 M4 VIA12 VIA23 VIA34
   ECO WIRES PASS

The new wires are 4.9 um on M2, 116.8 um on M3 and 110.3 um on M4, with 74
VIA12, 74 VIA23 and 115 VIA34. The router's check on the whole database
finds the one violation that release 1.1 already has (a VSS line end at the
notch) and nothing new.

Timing
------

The flow's final report on the ECO database equals release 1.1's: setup
+32.3 ps at SS, hold +35.4 ps at SS and +12.1 ps at FF. With the flow's
parasitics of each database, the paths through the spares have room:

.. list-table::
   :header-rows: 1

   * - Paths
     - Release 1.1
     - Release 1.2
   * - Setup at SS into the slots' ``at_limit`` flags
     - +185.7 ps
     - +185.8 ps
   * - Setup at SS through group 68 (from ``retry_limit[0]``)
     -
     - +234.8 ps
   * - Hold at FF through group 68
     -
     - +185.8 ps
   * - Hold at FF through group 82 (into ``apb_prdata[0]``)
     -
     - +79.8 ps

No repair ran, and none was needed.

Sign-off of both releases
-------------------------

``make signoff`` from a clean checkout of ``f64913c`` (run clean-9, eight
threads for the layout) rebuilt release 1.1 from the frozen files, applied the
ECO, and started both sign-offs side by side, release 1.1 on cores 0 to 6 and
release 1.2 on cores 7 to 13. Sixteen minutes in, the kernel killed release
1.2's run for lack of memory (its own process had reached 13.9 GB, beside
release 1.1's at 12.6 GB). Release 1.1's run and every own check of both
releases went on and passed, and ``make`` exited 1 for the killed run alone.
We then ran ``signoff run signoff/bam_eco.toml -j 4 --record`` by hand on the
same build (run clean-9-eco), with release 1.1's run still going. The next
commit makes ``make signoff`` run the two one after the other.

Run clean-10, ``make signoff`` from a clean checkout of ``ba0a2dc`` with that
recipe, was lost: our DRC seed probes (below), started beside it, filled the
disk for a few minutes, and release 1.1's sign-off crashed in ``drc`` with
"No space left on device". We stopped it and freed the space.

Run clean-11, ``make signoff`` from a clean checkout of ``be15060`` (eight
threads for the layout, cores 0 to 11), whose design, patch and flow files
equal ``f64913c``'s, exited 0 in 3 h 42 min. Its final DEFs of both releases
equal clean-9's byte for byte, and ``--record`` wrote the same figures to
``runs/signoff.csv`` for both configurations, so the table below, made from
clean-9 and clean-9-eco, holds for clean-11 too. Release 1.1's run ended in
SIGNOFF OPEN with 29 passed (106 minutes), release 1.2's in SIGNOFF OPEN with
30 passed (88 minutes), each with only ``goals`` open, and every own check of
both passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``bam``, clean-9)
     - Release 1.2 (``bam-eco``, clean-9-eco)
   * - Verdict
     - SIGNOFF OPEN, 29 passed, ``goals`` open
     - SIGNOFF OPEN, 30 passed, ``goals`` open
   * - Cells, area
     - 129,493, 20,049.6 um2
     - 129,493, 20,049.6 um2; 0 added, removed, resized or moved
   * - Nets rerouted
     -
     - 18 (goal at most 18)
   * - Layers changed
     -
     - M1 to M5 and V1 to V4; ``frozen`` holds M6 to M9 and V5 to V8 (15 of
       15)
   * - Setup, func, SS / TT / FF
     - +36.6 / +185.9 / +244.6 ps
     - +36.6 / +184.5 / +244.5 ps
   * - Hold, func, SS / TT / FF
     - +34.9 / +22.1 / +12.0 ps
     - +34.9 / +22.1 / +12.0 ps
   * - Setup, shift, SS / TT / FF
     - +236.3 / +473.4 / +538.3 ps
     - +236.2 / +473.4 / +538.3 ps
   * - Hold, shift, SS / TT / FF
     - +34.9 / +22.1 / +12.0 ps
     - +34.9 / +22.1 / +12.0 ps
   * - Power (workload, TT; estimate)
     - 114.0795 mW
     - 114.0796 mW
   * - Workload, bank latency
     - 177; 182, 198, 186; 3, spread 0
     - 177; 182, 198, 186; 3, spread 0
   * - ``equiv``, ``rtl``, ``frozen``
     - pass, pass, not applicable
     - pass, pass, pass
   * - Wire length
     - 1,762,040.6 um
     - 1,762,168.9 um
   * - DRC, LVS
     - 3 of 3 on 208 windows, 7 of 7
     - 3 of 3 on 208 windows, 7 of 7
   * - Planted faults
     - 6 of 6
     - 2 of 2 (old rule's patch fails the bench; swapped spare inputs fail
       ``equiv``)

The hold slack at FF moved by 0.008 ps. Release 1.1's committed views equal
the built ones (``rebuilt`` 7 of 7 in both runs). The own checks of clean-9
passed: floorplan, scan shift of both databases (``SCAN PASS 16 chains,
longest 1873``) and the broken chain, four-state of both copies, the views of
both releases and their failing cases, the changed registers and their
failing case, the ECO's wires (``ECO WIRES PASS``) and its equivalence with
the patched copy's synthesis (exit 0).

DRC of the changed windows
--------------------------

Sign-off's DRC judges 208 of the 1,036 windows of 10 um, drawn by a seed
alike for ``bam`` and ``bam-eco``. ``scripts/drc_windows.py`` with
``--nets`` maps the windows that the 18 nets' wires cross: 11. The default
draw judges 4 of them, and clean-9-eco passed on those. A drc run writes its
208 clips within about four minutes and then judges them for two hours, so
we started ``signoff run signoff/bam_eco.toml --only drc --seed N -j 1`` for
seeds 8 to 29 on the ECO database, stopped each once its clips were written
(none was judged), and placed the clips on the grid by their vias (windows
below as column, row). Seed 17 draws 6 of the 7 other windows, and seed 29
draws 5, among them the one that seed 17 leaves out, (13, 16), which of the
22 seeds only 22 and 29 drew. Both then ran in full on clean-10's build,
whose ECO DEF equals clean-9's (runs drc-17 and drc-29, one core each):

.. list-table::
   :header-rows: 1

   * - Run
     - Changed windows judged
     - Result
   * - clean-9-eco (default draw)
     - 4: (6, 17), (7, 18), (12, 15), (14, 14)
     - ``drc`` 3 of 3, 0 violations
   * - drc-17 (``--seed 17``)
     - 6: (7, 17), (8, 17), (8, 18), (12, 14), (13, 14), (13, 15)
     - ``drc`` 3 of 3, 0 violations, 7,975 s
   * - drc-29 (``--seed 29``)
     - 5: (8, 17), (8, 18), (12, 14), (13, 14), (13, 16)
     - ``drc`` 3 of 3, 0 violations, 7,676 s

The map of the three runs (``scripts/drc_windows.py 362.988 279.18 --nets``
on the ECO DEF and its touched nets, with the three runs' ``drc`` folders):

.. code-block:: text

   377 of 1036 windows judged by at least one run
   11 windows crossed by the nets, 11 judged, 0 not judged

Every window that a changed net crosses is judged by the kit's deck through
sign-off, with no violation. The other 659 windows of the die were judged by
none of these three runs; release 1.1's runs judged some of them (run record
DRC windows).

What failed or went unchecked
-----------------------------

- M5 and V4 change on two nets (above). The target was M5 and up unchanged.
- ``make signoff`` of ``f64913c`` (clean-9) ran both sign-offs side by side
  and lost release 1.2's run to memory, and clean-10 was lost to a full disk;
  clean-11, with the sign-offs in turn, exited 0.
- The hand-back of ``u2`` after a drop keeps release 1.1's count, so at
  limits 1 and 0 it is sent once more than the limit allows (specification,
  Release 1.2). Changing it needs new cells.
- The message model still gives ``u2`` a count of 0 after a drop, where the
  specification gives 1; the model does not check that case.
- Hold and setup of the paths through the spares were read from the flow's
  parasitics in the table above; sign-off's figures cover the whole design.
