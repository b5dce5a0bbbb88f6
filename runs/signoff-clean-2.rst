Whole sign-off run from a clean checkout (clean-2)
==================================================

We cloned commit ``6833142`` into an empty folder under ``/var/cache`` and ran
``make signoff CPUS=0-13`` there. It synthesized the frozen RTL, built the
layout with the new power grid and the SRAM lead retries (run record Power
grid) at eight threads, ran ``signoff run signoff/bam.toml -j 4 --record``,
and then the project's own checks. The whole target took 76.5 minutes and
ended with exit 0.

The layout came out equal to pd5, which had been built in place from the same
flow: the same flow reports after routing (setup +11.4 ps, hold +35.9 ps at SS
and +11.8 ps at FF, 135,596 cells, 3 tracks of global-route overflow) and the
same layout picture, byte for byte.

Verdict
-------

::

   SIGNOFF PASS bam: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

===========  ======  ======================================================
Check        Result  Notes
===========  ======  ======================================================
lock         n/a     the clone had no locked limits beside it, so nothing
                     was compared (see below)
size         pass
design       pass    14 of 14
structure    pass    the unread inputs are listed under ``[[allow]]``
placement    pass
grid         pass
crossings    pass    shift mode not searched
equiv        pass    with ``scan_en`` at 0, scan outputs not compared
coverage     pass
lvs          pass    macros as black boxes, no device extracted
bench        pass    16 of 16
power        pass    112.99 mW; macro power from Liberty and the
                     specification, so an estimate
electrical   pass    13 of 13
parasitics   pass
slack        pass    36 of 36
corners      pass
ir           pass    1.20% on VDD, 0.90% on VSS (an estimate, as power)
rtl          pass    54 of 85,064 points rest on random cycles
macros       pass
routing      pass    no router violation
exceptions   pass
clocks       pass    16 of 16
constrained  pass
sdc          pass
gatesim      pass    24 of 24
mutants      pass
drc          pass    on 208 of the die's 1,036 windows
goals        pass
===========  ======  ======================================================

Lines from the report::

   ir drop/VDD | 1.2017 % (at most 3), 8.41 mV at u_retry_queue.g_memory[1].u_memory.u_macro (300.82, 42.096)
   ir drop/VSS | 0.90457 % (at most 3), 6.33 mV at u_retry_queue.g_memory[0].u_memory.u_macro (300.82, 13.92)
   slack setup/func/SS | 0.014998 ns (at least 0), rty_ready to u_retry_queue.ready_q$_DFF_P_/D
   slack hold/func/SS | 0.034781 ns (at least 0), u_lookup.advance_busy$_DFF_P_/QN to u_lookup.u_queue.credit[4]$_DFF_P_/SI
   drc deck | ran 258 rules; markers in build/signoff-full/drc/violations.txt
   note: the deck ran on 208 of the die's 1036 windows; --seed draws others
   note: 226019 markers lie in 15 rules that stock blocks break too, and are not judged

The run wrote its 19 recorded figures into ``runs/signoff.csv``, which we
copied from the clone: setup slack 15.0 ps, hold slack 11.3 ps, power 112.99
mW, cell area 20,086.9 um2, die area 101,339.0 um2.

Against route-11
----------------

==========  ==========  =========  =============  ============  ===============
Run         Setup (ps)  Hold (ps)  IR VDD, VSS    DRC           Verdict
==========  ==========  =========  =============  ============  ===============
route-11    +22.2       +6.3       8.85%, 11.1%   2 rules fail  FAIL, 25 passed
clean-2     +15.0       +11.3      1.20%, 0.90%   pass          PASS, 27 passed
==========  ==========  =========  =============  ============  ===============

The project's own checks that ``make signoff`` runs after the command all
passed: the floorplan check (utilization of the L 49.9% at synthesis, SLVT
3.4% of the placed cells), the scan shift through all 16 chains (longest
1,813), the broken chain that must fail (it did, on chain 3), and the
four-state and random-start runs.

What this run did not cover
---------------------------

The clone lay under ``/var/cache``, where the sign-off command finds no locked
limits to compare, so ``lock`` was not applicable. The checkout itself passes
``signoff run --only lock`` (2 of 2). A second ``make signoff`` from a fresh
clone of the same commit beside the locked limits (clean-3, 81.5 minutes)
ended in ``SIGNOFF PASS bam: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, with lock 2 of 2, the same recorded figures
and the project's own checks passing again. DRC judged a sample
of 208 windows, as the command does for a die of this size; the rest of the
die was not checked. The SRAM clock lead, the throughput patterns over 180
cycles and the other rows of ``signoff/pending`` stay open: they are the
project's own items, which the command does not judge.
