Front-end reset in a decoder stall
==================================

The bench runs ``fe_reset_stall`` and ``fe_reset_stall_upper`` clear a
channel unit while its output queue is full (Verification, Front-end reset
in a decoder stall). No RTL changed with them, so the layouts and sign-off
figures of release 1.7 (``release_run_1_7.rst``) stand. The figures below
were made on the RTL, bench, cases and scripts of commit 42e384e; commit
48282e3 changed only comments in the bench and in
``scripts/mutant_tests.py``, and both runs were made again on it with the
same lines.

Bench runs
----------

``make gate-check`` for each configuration, three runs at a time:

.. code-block:: text

   gate_check: 12 runs of design.json and 15 more (..., fe_reset_stall, fe_reset_stall_upper)
   [26/27] fe_reset_stall: bench passed, 0 violating edges (32 s)
   [27/27] fe_reset_stall_upper: bench passed, 0 violating edges (38 s)
   gate_check: 344 s in all
   52 passed, 0 failed

   gate_check: 12 runs of design_one_engine.json and 15 more (..., fe_reset_stall, fe_reset_stall_upper)
   gate_check: 352 s in all
   52 passed, 0 failed

From the run logs, in both configurations:

.. code-block:: text

   fe_reset_stall        holding dec_ready low for 3000 clk_dec cycles
                         rst_fe_n asserted in line 6487, held for 3 frames
                         symbol 2 sideband 0: truncated after 20 payload words
                         BENCH PASS
   fe_reset_stall_upper  symbol 2 sideband 1: truncated after 20 payload words
                         BENCH PASS

The derivative asserts ``rst_fe_n`` of ``fe_reset_stall_upper`` in line
8,670 and the block in line 8,646, because one engine delays the upper
packet.

Mutants
-------

``make mutant-tests`` gave ``24 of 24 mutants as expected, 0 tests failing
on the RTL`` in 724 s. The four rows of the queue count, with the lines
shortened:

.. code-block:: text

   mutant   queue_clear                   caught: queue_count of both channel units kept at clear_gated
       fe_reset_stall: FAIL (BENCH FAIL, first: [8768.067 us] ERROR decision header 79979777 has bits set in [28:16])
   mutant   queue_clear_lower             caught: u_chan_lower.queue_count kept at clear_gated
       fe_reset_stall: FAIL (BENCH FAIL, first: [8768.067 us] ERROR decision header 79979777 has bits set in [28:16])
   mutant   queue_clear_upper_one_engine  caught: u_chan_upper.queue_count kept at clear_gated, one FFT engine
       fe_reset_stall_upper: FAIL (BENCH FAIL, first: [23201.556 us] ERROR decision header 79977999 has bits set in [28:16])
   mutant   queue_clear_upper             not caught: u_chan_upper.queue_count kept at clear_gated

The last row is a listed miss and expected as such.

The reported fault in the module also fails ``fe_reset_stall`` in the
simulator with the real clock gates, outside the gate check, with the same
first line, then ``decision packet runs past 45 payload words``; that run
used a file list made by hand and is not a project target.

Pending row
-----------

The row ``bench:reset_transform`` of ``signoff/pending`` was read again
after release 1.7. ``signoff --version`` gives ``signoff 1.6d``, and its
help on function checks still says "The bench has twelve runs at most", so
the two new runs join the row and run in ``make gate-check``, not in the
command's bench check.

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` on a clean clone of commit 175416f ended
with exit status 0 after about 26 minutes, by the times of its log. In it
``make gate-check`` gave ``52 passed, 0 failed``, and the sign-off command's
``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` items passed.
