Whole sign-off run on route-11
==============================

The second whole run of ``signoff run signoff/bam.toml`` judged route-11, the
layout of the frozen RTL (``a87a7d5``) after the port-buffer and macro-gap
fixes, read with ``-D build`` and run with ``-j 4`` and ``--record``.

===========  ======  ======================================================
Check        Result  Notes
===========  ======  ======================================================
lock         pass
size         pass
design       pass
placement    pass
structure    pass    the unread inputs are listed under ``[[allow]]``
equiv        pass    with ``scan_en`` at 0, scan outputs not compared
crossings    pass    shift mode not searched
grid         pass
lvs          pass    macros as black boxes
electrical   fail    only the pending row for ``port_buffers``, which no
                     longer fails and has been removed
parasitics   pass
slack        pass    36 of 36
corners      pass
bench        pass    16 of 16
coverage     pass
power        pass    activity from the workload run, macro power from the
                     specification
rtl          pass    64 of 85,064 points rest on random cycles
macros       pass
ir           fail    8.85% on VDD and 11.1% on VSS, against 3%
exceptions   pass
constrained  pass
clocks       pass    16 of 16
sdc          pass
routing      pass    6 of 6
gatesim      pass    24 of 24
mutants      pass
drc          fail    two rules in the grid's stacked vias, see below
goals        pass    3 of 3
record       n/a     the figures were written to runs/signoff.csv
===========  ======  ======================================================

The verdict was ``SIGNOFF FAIL bam (not signed off): 25 passed; failed: ir,
drc, electrical``. The run took 4,772 s at four cores. Its main figures:
``power_mw=112.69``, ``setup_slack_ns=0.022227``, ``hold_slack_ns=0.006267``,
``die_area_um2=1.0134e+05``, ``cell_area_um2=19966``, ``synth_cells=1.0166e+05``,
``bench_msba_cycles=170``, ``bench_bank_latency=3``.

The port-buffer miss of the first run is gone: every port meets a buffer in
route-11, and the only failing item of ``electrical`` was the pending row
itself, which has to go once nothing fails under it.

Static IR drop
--------------

::

   fail drop/VDD: 8.847 % (at most 3), 61.9 mV at u_retry_queue.g_memory[1].u_memory.u_macro (300.82, 42.096)
   fail drop/VSS: 11.075 % (at most 3), 77.5 mV at u_retry_queue.g_memory[0].u_memory.u_macro (300.82, 13.92)
   note: static, with ideal supplies: VDD at the 22 points of power.sources; VSS at the 16 points of power.sources

The same grid breaks two DRC rules that stock blocks do not::

   fail rule/M7.W.2: 119 of 'Max. horizontal width of M7 : 640nm' at (295.60, 130.11) in bam, (298.80, 130.50) in bam, (266.40, 130.50) in bam and 116 more
   fail rule/V6.S.1-2-3: 1165 of 'Min. spacing between V6 : 45nm' at (295.76, 130.00) in bam, (295.44, 130.00) in bam, (296.08, 130.23) in bam and 1162 more

Both lie in the stacked vias that join the M6 straps to M9. The stack takes
one cut pitch, 0.114 um, for every via level, which V8 needs but which leaves
V6 too tight, and its M7 landing is wider than M7 allows. The deck ran on 208
of the die's 1,036 windows.

The worst drop is at the three abutted two-port macros of the retry queue, at
the east end of the south row, but the whole die is over the limit. Read in
30 um tiles from the voltage report, VDD drops 14 to 37 mV (2 to 5%) over most
of the die and 57 to 61 mV around the queue column. The feed model gives each
bump one point on an M9 strap, on a 64.8 um grid for each rail, and the M8 and
M9 straps are 1.6 um wide at a 32.4 um pitch. Both need rework: a bump fed
as several points under its pad rather than one, and a denser or wider top
mesh, are the two changes to try in the next layout run. The item stays open
meanwhile.
