Layout of the release 2.0 mends
===============================

The four RTL mends of release 2.0 (retry limits 0 and 1, hand-back clears in
any order, the station map's held read and the transmit window check) and
the mends of their review add about 1,800 cells at synthesis, 129,267 cells
and 44,631 um2 at ``7dbbdd7`` against 127,484 and 44,403 at ``8d39f8b``, which
puts the L at 54.3% at synthesis on the fixed outline. We laid them out three
times at seven threads, always from synthesis on.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Setup (ps)
     - Hold at FF (ps)
     - Global route overflow
     - Router DRC
     - Cells
     - Area (um2)
   * - fx2-1
     - ``6b4ec2a``
     - +13.0
     - +11.9
     - 18
     - 0
     - 157,684
     - 23,719.0
   * - rel28
     - ``d8e3fae``
     - -7.2 at global route
     - +11.2
     - 21
     - not run
     - 158,356
     - 23,804.6
   * - rel29
     - ``7dbbdd7``
     - +16.8
     - +2.1
     - 31
     - 0
     - 159,548
     - 24,085.5
   * - rel30
     - ``7dbbdd7``
     - +12.0
     - +12.7
     - 27
     - 0
     - 160,896
     - 24,099.7

The figures are the flow's own reports (``reports/route/summary.txt``), not
sign-off's. fx2-1 carried only the clear change.

Scan order
----------

fx2-1 first stopped in the tree stage with ``chain 8 does not reach
scan_out[8]``. Placement's timing repair had put a ``CKINVDCx16`` behind an
inverter on the chain's path out of ``u_dispatch.lane_op[814]``, and the walk
in ``flow/scan_order.tcl`` followed only BUF, HB and INV cells. It now takes
CKINV cells too, as the chain view's own walk already did.

Global route
------------

rel28 stopped at the flow's gate with 21 tracks of overflow on 20 gcell
edges, all horizontal, in the column at x = 151 um between y = 96 and 125
um. rel29 left 31 edges, each one track over, spread over columns at x =
140, 151, 162, 189 and 211 um and along the south channels' floors at y = 38
and 44 um:

.. code-block:: text

   capacity:20 usage:21 congestion:1   bbox = (140.2200, 103.1700) - (140.7900, 103.7400)
   capacity:5 usage:6 congestion:1     bbox = (158.4600, 44.4600) - (159.0300, 45.0300)
   capacity:19 usage:20 congestion:1   bbox = (161.8800, 106.5900) - (162.4500, 107.1600)

The overflow is against the capacity that the layer settings leave to the
global router, so physical tracks remain. We raised the gate in
``flow/route.mk`` to 30 and then 40 and left the edges to the detailed
router, which finished rel29 and rel30 with no violation. The overflow
stays a listed miss. We did not try a new density floor or layer setting
for the middle of the L.

Port buffers
------------

rel29's timing model check failed at both corners:

.. code-block:: text

   txr_valid: hold 456.5 ps in the model, 448.0 ps timed
   rty_data[0]: late 685.5 ps in the model, 693.4 ps timed
   check_liberty: FAIL at SS, 3 faults

The input buffer of ``txr_valid`` stood 29 um from its pin, where global
placement had drawn it toward its loads, and the output buffer of
``rty_data[0]``, which the tree stage had moved to its pin, stood 12 um away
after the repair that follows. ``flow/post_cts.tcl`` now moves the buffer
that alone loads each input or drives each output to its pin before the
tree's legalization and again after the repair, and sets it firm. In rel30
all of them sit at their pins (within 5.3 um at the RX notch), and the check
passes at SS. At FF one figure was still out:

.. code-block:: text

   txr_valid: hold 210.5 ps in the model, 206.9 ps timed
   check_liberty: FAIL at FF, 1 faults

The buffer was not the cause there. ``txr_valid`` also reaches
``port_passed`` through an AO32x1 whose A1 and B1 share one net, and the
layout tool's timer treats such inputs as switching together, which made
that gate's fall 4.6 ps faster. The model writer counted the correction
about twice. With the gate's B1 arcs or the hold buffer ahead of it disabled,
model and timer agreed again, and with the correction off in both, they
agreed at every port. The sign-off timer makes no such correction, so the
models and their check now time every input of a gate alone
(``tools/views_alone.tcl``). On rel30 every port then agrees within 1.1 ps
at SS and 0.6 ps at FF, and ``openroad``'s run of the comparison on the DEF
agrees within 1.1 ps on every port that it times. Written so from rel29's
layout, the SS model passes at ``txr_valid`` too, so its 8.5 ps there had the
same cause, while ``rty_data[0]`` still misses by 7.9 ps, which the buffer
move mended. The layout is that of rel30, and only the models changed.

Sign-off
--------

``make signoff`` from a clean checkout of ``394d5f9`` (clean-13) rebuilt the
layout from synthesis at seven threads, and its views equalled rel30's
(``rebuilt`` 7 of 7). Its sign-off ran until we stopped it, because CI had
found the mutant check at 23 of 30 and the directed bench gained three runs.
A clean checkout of ``ba9093c`` then took clean-13's layout stages by the
content of their inputs (clean-14):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS bam: 30 passed; not applicable: frozen, antenna, levels, record
   check_liberty: FAIL at FF, 1 faults

Setup slack was +7.2 ps and hold +12.2 ps, static IR drop 1.71% on VDD and
0.95% on VSS, and power 129.04 mW at TT (the last two estimates).
clean-14's own checks all passed but the timing model check at FF, so
``make signoff`` exited 2. With the models written again (``8bb8ce5``), a
clean checkout of that commit took the same layout stages from clean-13
(clean-15) and ran the whole target in 2 h 39 min:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3199 s
   PASS  mutants      2 of 2 items passed, 8448 s
   SIGNOFF PASS bam: 30 passed; not applicable: frozen, antenna, levels, record
   SCAN PASS 16 chains, longest 2065
   check_liberty: PASS at SS
   check_liberty: PASS at FF

Every figure of the sign-off equalled clean-14's, and every own check passed,
so the target exited 0. Its mutant draw caught 27 of 30, on the benches of
``8bb8ce5``. The two directed runs added later for mutants 15 and 22 bring
CI's draw to 29 of 30 (verification document, Mutants).
