Decoder reset after a front-end reset in a decoder stall
========================================================

The two ``fe_reset_stall`` runs now play the frames of ``reset_transform``
and pulse ``rst_dec_n`` while the receiver searches after the forced exit
(Verification, Front-end reset in a decoder stall). The new acquisition must
then give lower 2, upper 2, lower 3 and upper 3, each whole. No RTL changed,
so the layouts and sign-off figures of release 1.7 (Release runs of 1.7)
stand. The figures below were made on the RTL,
bench, cases and scripts of commit 074b095.

Why the run changed
-------------------

At commit 42e384e the row ``queue_clear_upper`` of ``make mutant-tests``
(the upper channel unit's clear keeping its queue count, two FFT engines)
was expected not to be caught, on the reasoning that the unit's old words
could leave only at its turn, which comes after it has opened its next
packet. That reasoning left out the output port's hold, during which both
units are ready whatever the turn. A decoder reset while the receiver
searches takes the unit's old words out of turn, and the output tracker then
drops the new acquisition's first upper packet.

Bench runs
----------

``make gate-check`` for each configuration, three runs at a time, the two
configurations side by side:

.. code-block:: text

   gate_check: 12 runs of design.json and 15 more (..., fe_reset_stall, fe_reset_stall_upper)
   [25/27] fe_reset_stall: bench passed, 0 violating edges (31 s)
   [27/27] fe_reset_stall_upper: bench passed, 0 violating edges (28 s)
   gate_check: 286 s in all
   52 passed, 0 failed

   (CONFIG=pennon_ofdm_one_engine)
   [26/27] fe_reset_stall: bench passed, 0 violating edges (30 s)
   [27/27] fe_reset_stall_upper: bench passed, 0 violating edges (31 s)
   gate_check: 307 s in all
   52 passed, 0 failed

From the run logs of the block:

.. code-block:: text

   fe_reset_stall        [11615.005 us] rst_fe_n asserted in line 8643, held for 3 frames
                         [11664.293 us] symbol 2 sideband 0: truncated after 20 payload words
                         [11761.585 us] rst_dec_n asserted in line 8752, held for 3 frames
                         first decision packets after rst_dec_n: lower 2, upper 2, lower 3, upper 3
   fe_reset_stall_upper  [11619.549 us] rst_fe_n asserted in line 8646, held for 3 frames
                         [11668.959 us] symbol 2 sideband 1: truncated after 20 payload words
                         [12157.009 us] rst_dec_n asserted in line 9046, held for 3 frames
                         first decision packets after rst_dec_n: lower 2, upper 2, lower 3, upper 3

The derivative gives the same lines for ``fe_reset_stall``, and for
``fe_reset_stall_upper`` asserts ``rst_fe_n`` in line 8,670 and
``rst_dec_n`` in line 9,071, with the same packets.

``make test`` (the command's lock, design and bench items, with the twelve
runs) passed on the same bench: ``PASS bench 18 of 18 items passed``.

Mutants
-------

``make mutant-tests`` gave ``24 of 24 mutants as expected, 0 tests failing
on the RTL`` in about 590 s by the log's times, beside the two gate checks.
The four rows of the queue count, with the lines shortened:

.. code-block:: text

   mutant   queue_clear                   caught: queue_count of both channel units kept at clear_gated
       fe_reset_stall: FAIL (BENCH FAIL, first: [11664.366 us] ERROR decision header 77779999 has bits set in [28:16])
   mutant   queue_clear_lower             caught: u_chan_lower.queue_count kept at clear_gated
       fe_reset_stall: FAIL (BENCH FAIL, first: [11664.366 us] ERROR decision header 77779999 has bits set in [28:16])
   mutant   queue_clear_upper_one_engine  caught: u_chan_upper.queue_count kept at clear_gated, one FFT engine
       fe_reset_stall_upper: FAIL (BENCH FAIL, first: [26108.970 us] ERROR decision packet for symbol 3 sideband 0 follows symbol 2 sideband 0)
   mutant   queue_clear_upper             caught: u_chan_upper.queue_count kept at clear_gated
       fe_reset_stall_upper: FAIL (BENCH FAIL, first: [26108.970 us] ERROR decision packet for symbol 3 sideband 0 follows symbol 2 sideband 0)

The log of ``queue_clear_upper`` ends with:

.. code-block:: text

   [26395.142 us] first decision packets after rst_dec_n: lower 2, lower 3, upper 3
   [26395.142 us] ERROR 3 decision packets after rst_dec_n, 4 expected
   [26395.142 us] ERROR decision packet 2 after rst_dec_n is lower 3, expected upper 2 whole
   [26395.142 us] ERROR decision packet 3 after rst_dec_n is upper 3, expected lower 3 whole

Before the stall's allowance for a lost upper packet was limited to the
acquisition in which the stall began, the one-engine row failed only on the
last three lines: the order check let lower 3 follow lower 2 because the new
acquisition numbers its symbols from 2 again. That was seen on the bench of
this change before that limit was added, not on a commit.

Run by hand on the same mutant copies, ``fe_reset_stall`` (stall in the
lower packet) fails on the upper unit's fault with two engines, with the
same first line as above, and passes on it with one engine.

Checks seen to fail
-------------------

The check that no decision packet comes between the stalled packet's trailer
and the decoder reset was seen to fail on a scratch copy of the bench of
commit f94d06a with the decoder reset of ``fe_reset_stall`` moved to
1,000,000 core cycles after the stall ends, after the new acquisition's
first symbol (not committed):

.. code-block:: text

   [23878.865 us] ERROR a decision packet came between the forced exit and rst_dec_n, while the receiver should search
   [23878.865 us] rst_dec_n asserted in line 17772, held for 3 frames
   [26395.142 us] ERROR 2 decision packets after rst_dec_n, 4 expected
   BENCH FAIL

The check of the four packets after the decoder reset and the order check
with the stall's allowance limited fail on the mutants above.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 09771e0, with an empty ``HOME``,
exited with 0 in about 18 minutes. From its log:

.. code-block:: text

   [26/27] fe_reset_stall: bench passed, 0 violating edges (30 s)
   [27/27] fe_reset_stall_upper: bench passed, 0 violating edges (29 s)
   52 passed, 0 failed
   PASS  bench        18 of 18 items passed, 26 s
   PASS  mutants      2 of 2 items passed, 273 s

Later bench commits
-------------------

Commit 88b43a4 changes a failure message and a guard on a path that the
runs do not take, and commit f16d54d names a decision packet in one
function and keeps the per-symbol stall table to the acquisition in which
the stall began. After f16d54d, ``fe_reset_stall``, ``fe_reset_stall_upper``
and ``backpressure`` were run through ``scripts/gate_check.py --only`` in
each configuration and passed with the lines above (``backpressure``:
``stall of 10000 clk_dec cycles: symbol 2 truncated and missing, symbol 3
whole and whole``). The rows ``queue_clear_upper`` and
``queue_clear_upper_one_engine`` gave ``2 of 2 mutants as expected`` with
the same error lines, and ``make test`` passed. The whole ``make
gate-check`` and ``make mutant-tests`` were not run again after 074b095.

Pending row
-----------

The row ``bench:reset_transform`` of ``signoff/pending`` names the two
runs. ``signoff --version`` still gives ``signoff 1.6d``, and its help on
function checks still says "The bench has twelve runs at most", so the two
runs stay in ``make gate-check``.
