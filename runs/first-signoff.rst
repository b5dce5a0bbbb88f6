First whole sign-off run
========================

The first whole run of ``signoff run signoff/bam.toml`` judged the layout of
route-9 (see the routing record), built in a build folder of its own and read
with ``-D build``. It ran with ``-j 4`` on four cores beside a layout run on
four others, and used up to about 26 GB of the machine's 47 together with
the other jobs there. The checks finished in this order (seconds from the
start):

===========  ======  =============================================
Check        Result  Notes
===========  ======  =============================================
lock         pass    0 s
design       pass    65 s
size         pass    77 s
placement    pass    82 s
structure    fail    90 s, 32 unread inputs
crossings    pass    256 s, shift mode not searched
grid         pass    263 s
equiv        pass    646 s, with ``scan_en`` at 0, scan outputs
                     not compared
lvs          pass    870 s, macros as black boxes
electrical   fail    1,435 s, a port without a buffer
parasitics   pass    1,446 s
corners      pass    1,450 s
slack        pass    1,450 s, 36 items
macros       pass    1,779 s
rtl          pass    1,841 s, 63 of 85,064 points on random runs
bench        pass    2,013 s
===========  ======  =============================================

The run was still going (function, power, IR drop, routing, DRC and the
clock and constraint checks) when this record was written.

Slack at sign-off's own extraction: setup +187 ps at SS in both modes, hold
+18.6 ps at SS and +5.2 ps at FF. The worst hold at FF is a scan path
between banks 7 and 6::

   Startpoint: g_bank[7].u_bank.b1_set[99]$_DFF_P_
   Endpoint: g_bank[6].u_bank.m2_set[99]$_DFF_P_
                                           0.0052   slack (MET)

Unread inputs (structure)
-------------------------

The check found 32 inputs that the logic never reads::

   fail unread_input: 32 unread inputs not listed under [[allow]]
   what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable,
   rx_tuser[2], rx_tuser[3] and 27 more

They are the reserved bits of a transmit record (``txr_data[25:0]``) and of
``rx_tuser`` (4:2), the byte address of the word-wide APB registers, and
``apb_penable``, since the APB slave starts a transfer on ``apb_psel`` and
ends it with ``apb_pready``. All follow from the interface, so they are now
listed under ``[[allow]]`` with that reason.

A port without its buffer (electrical)
--------------------------------------

::

   fail port_buffers: 1 ports meet logic with no buffer or pad between:
   txr_valid

After placement ``txr_valid`` drove a buffer (``rebuffer25659``). In the final
netlist it drives ``remap27019``: a repair after the tree rebuilt the cone
behind the port, buffer and all. The buffers at the ports are now
``dont_touch`` from the tree on. The layout of this run is older than that
fix, so the row stays in the pending list until a whole run on a new
layout shows it.

What was not run
----------------

The equivalence check of the placed netlist by the project's own script
(``make equiv``) had not given an answer by the time of this record. Its
first try ended with no answer (exit 2) and named the resets as missing,
and the job now holds both for four periods.
