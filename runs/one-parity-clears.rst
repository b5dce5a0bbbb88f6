One-parity frames: hand-back clears in any order
================================================

Agreement numbers are software's choice, and a numbering with one TID per
station in even numbers puts every word of every user in banks 0 to 7 (bank
``{a[0], w}``). The throughput bench's new frames do that, with window starts
off the 128-SN boundaries, and the release 2.0 RTL of ``346d3a5`` took up to
186 cycles for them. We traced the fixed frame (``parity_fixed``) and the
worst drawn one (``parity_b_high_1``, seed 24) with a private copy of the
dispatcher that prints its candidates, their banks, the row rule and the
issue vector every cycle (not committed).

Cause
-----

The fixed frame has one hole in each word of users 24 to 31, so those users
need 64 lookup words and 64 clears in about 33 cycles, on eight banks that
take one new row every other cycle. That is about all the bank time there is.
From cycle 110 to 149 the dispatcher issued 2.1 operations a cycle on average,
not the 4 that the banks allow, because the oldest clear and the lookup's
three words are both taken in order and both walk the banks in rotation from
a start that differs from user to user. They met on one bank or on a bank
closed the cycle before in most cycles. The younger clear issued only beside
the older one and never to a bank in the lookup's queue, which with one
parity holds nearly every bank. The lookup's last word issued at cycle 149,
and 30 clears were still to go, at two a cycle at most.

The drawn frame has two holes in every user. There the lookup issued 1.5
words a cycle against the 1.94 that the input needs. The oldest clear, at the
top priority, took the bank of the lookup's first word, or closed it for the
next cycle, and the lookup never made those words up. For example:

.. code-block:: text

   cycle  oldest clear  lookup words (banks)  issued
   23     bank 0        0 1 2                 clear, word 2 alone
   24     bank 2        0 1 2                 clear (word 1 blocked, word 0 closed)
   25     bank 5        0 1 2                 clear, word 0 (word 1 closed)

Fix
---

The collector's clear queue now offers all four entries that have not
issued, and the dispatcher takes any of them. An issued entry keeps its place
until the older ones have issued, so records and the held range behave as
before. The younger clears rank below the lookup words and keep off the
banks of the words offered that cycle. The oldest clear, while no other clear
waits behind it, gives way to an offered word on its bank for up to two
cycles and does not hold the bank meanwhile.

We tried other rules on the way, each measured on the throughput bench:

.. list-table::
   :header-rows: 1

   * - Rule
     - ``parity_fixed``
     - Worst frame, seeds 1, 22 and 24
   * - ``346d3a5``
     - 186
     - 186
   * - Four clears offered, taken in order
     - 186
     - 186
   * - Clears in order, oldest gives way to the next 3 to 5 words
     - 180 to 239
     - 190 to 248
   * - Four clears in any order, younger ones off offered banks
     - 172 to 176
     - 185 (``parity_b_high_1``)
   * - The same, oldest gives way while the queue is not full
     - 176 to 178
     - 185 (case a, ``rty_ready`` high)
   * - The same, oldest gives way only while alone (as built)
     - 176
     - 177

A clear that gives way keeps the collector waiting, and once its queue is
full the collector stops, so a rule that makes clears wait often loses more
than it wins. Only the oldest clear of a quiet queue can afford to wait.

Results
-------

Merged RTL of release 2.0 with the four mends (commit ``4764850``), our
Verilator runs of the benches:

=================================  ============  ========
Figure                             ``346d3a5``    Now
=================================  ============  ========
``parity_fixed``                   186           175
``parity_fixed_first_beat``        185           176
Worst drawn one-parity frame       185           176
Worst other frame of the bench     178           171
``msba_cycles``                    167           161
``msba_cycles_last_four``          165           165
``msba_cycles_last_eight``         176           167
``msba_cycles_bank0_sets``         178           166
=================================  ============  ========

Every frame of the throughput bench on seeds 1 and 21 to 24 is at or below
176, and the twelve runs of the testbench pass. With twelve rounds of drawn
frames on four more seeds (31 to 34, stopped by the bench's watchdog after
about 190 frames each) the worst frame was 179.

The clear order is no longer modelled: the pipeline model still takes clears
in order (Shoreline-BAM models). The dispatcher's area grew by about 1,000
cells at synthesis (127,484 to 128,499 cells with this change alone).
