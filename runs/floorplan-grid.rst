Floorplan and grid bring-up
===========================

While the units were still being written, we brought up the floorplan, the
macro placement and the power grid on a scratch netlist in ``build/`` that had
the top's ports, the 22 macros under their planned instance names and about
46,000 cells of pipeline logic. It was never committed, and only the flow
scripts that it exercised are kept. Four runs failed or showed a fault, and
each fix below is in the committed scripts.

Pins refused (grid-1)
---------------------

The first floorplan stopped in pin placement::

   [ERROR PPL-0034] Pin rx_tvalid has dimension 0.02u which is less than the
   min width 0.03u of layer M6.

``flow/pins.tcl`` had one pin width for every layer. It now takes each
layer's own minimum width from the technology.

Queue macros overlapping (grid-2)
---------------------------------

``place_macro`` moves each macro onto the track grid, so the second
register file landed at y = 28.032 um instead of 28.000 um and the third,
placed by arithmetic, overlapped it (``MPL-0041``). The stacks in
``flow/macros.tcl`` now start each macro at the top edge of the one placed
before it, so abutted stacks stay abutted whatever the snapping.

Grid cut off and channels unfed (grid-3)
----------------------------------------

``pdngen`` stopped with ``PDN-0179 Unable to repair all channels``, and its
connectivity check found three faults:

- The whole standard-cell grid was cut off from the M9 pins. M6 and M8 both
  run east-west in ASAP7, so ``add_pdn_connect -layers {M6 M8}`` placed no
  via. M6 now joins M9 directly by stacked vias, and M8 joins M9. The
  closing notes for ASAP7 ask for a V6 cut pitch of 78 nm and a V8 pitch of
  114 nm; the stack uses 114 nm, which satisfies both.
- The rows inside the 8 um macro channels had rails but no M5 strap at a
  pitch of 10.8 um, so their cells were unconnected (``PSM-0039`` on the end
  caps at x = 68.256 um). M5 now has a pitch of 5.4 um, so every channel
  holds at least one VDD and one VSS strap.
- The taps in the last row below the notch were cut off, because that row's
  upper rail lies on the notch edge and the M1 and M2 obstructions removed it.
  The M1 and M2 obstructions now start 54 nm above the notch edge, while the
  placement blockage and the obstructions on M3 to M9 keep the exact outline.

After these fixes the grid built with warnings only (``PDN-0110`` where an
M5 strap grazes a macro edge, and ``PDN-0195`` vias removed under the macro
halos), and the layout picture showed no strap over the notch.

A static test pin in the ready path (grid-4, grid-5)
----------------------------------------------------

The first placement read WNS -207 ps, from ``test_mode`` through the reset
synchronizer's bypass OR into ``txr_ready``: 417 ps of input budget plus
520 ps of output budget leave nothing for the gates between. ``test_mode`` is
a static pin that only releases the reset synchronizers for scan, so the
functional mode now holds it at 0 by case analysis, with the reason above the
line in ``constraints/bam_func.sdc``. The next placement met setup
(WNS +37.6 ps).

=========  =======================  ==================
Run        Stage reached            Setup WNS (ps)
=========  =======================  ==================
grid-3     floorplan, grid failed   not timed
grid-4     place                    -207.3
grid-5     place                    +37.6
=========  =======================  ==================

Not checked on the scratch netlist: routing, the clock tree, IR drop and the
via spacing rules, which only a routed run and the full sign-off see.
