Release runs of 1.5
===================

Each configuration of release 1.5 had a release run of its own. Each run
rebuilt its configuration from a clean clone of commit cfc066d with an
empty build folder and ran ``make signoff SIGNOFF_FLAGS=--release`` (with
``CONFIG=pennon_ofdm_one_engine`` for the derivative): the flow through the
ECO stage, the spare list and the hand-off views, the whole sign-off with
the release bars, and then the project's own checks (``make checks``). Each
clone lay beside the locked limits, as the project folder does, so the
``lock`` check ran. The flow ran on 8 threads. The derivative's run started
when the block's sign-off command had ended, and continuous integration ran
on a third clone beside both.

The block
---------

The block's release run took 79 minutes (21:16 to 22:35 UTC): the flow
through the views 6 minutes, the sign-off command 57 and the own checks 15.
Its drc check took most of the command's time, with the other runs on the
machine. Its routed DEF is the one that the whole sign-off with
``--record`` judged (SHA-256 ``0aaf192a2461a92b...``), and the ``record``
check compared its figures item by item with ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        18 of 18 items passed, 51 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 393 s
   PASS  slack        45 of 45 items passed, 398 s
   PASS  clocks       16 of 16 items passed, 658 s
   PASS  power        6 of 6 items passed, 1015 s
   PASS  mutants      2 of 2 items passed, 1166 s
   PASS  rtl          7 of 7 items passed, 2015 s
   PASS  lvs          11 of 11 items passed, 2058 s
   PASS  drc          3 of 3 items passed, 3446 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pennon_ofdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and nothing
left unrun. The own checks passed except the idle ratio at ss, which is
open in ``signoff/pending``, so ``make signoff`` ended with a failure
status:

.. code-block:: text

   check_routed: utilization: pass (46.0%: 109294 cells 0.781 mm2 and 8 macros 1.713 mm2, target 45 +- 2)
   clock_report: ss_100C_1v60 clk_scan skew: pass (0.443 ns over 11461 sinks in every tree, ...)
   clock_report: ss_100C_1v60 clk_scan insertion: pass (late 2.847 to 3.313 ns, limit 3.5, ...)
   clock_report: 51 passed, 0 failed
   hold_buffers: hold-buffer area: pass (940.9 um2 of 720886.4 um2 standard-cell area (...), 0.13%, limit 8%)
   scan_shift: 16 passed, 0 failed
   idle_power: idle ratio: pass (search 4.315 mW over decode 26.041 mW, 16.6%, limit 18%)
   idle_power: idle ratio at ss: FAIL (search 3.888 mW over decode 21.366 mW, 18.2%, limit 18%)

``make handoff RUN="block's release run of 1.5" COMMIT=cfc066d`` in the
clone opened every view and wrote ``doc/handoff_figures.rst`` and
``doc/integration_figures.rst``.

The derivative
--------------

The derivative's release run took 70 minutes (22:20 to 23:29 UTC): the
flow through the views about 6 minutes, the sign-off command 55 and the own
checks 9. Its routed DEF is the one that the whole sign-off with
``--record`` judged (SHA-256 ``8435479f69a0753d...``).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        18 of 18 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 239 s
   PASS  equiv        6 of 6 items passed, 338 s
   PASS  slack        45 of 45 items passed, 573 s
   PASS  clocks       16 of 16 items passed, 962 s
   PASS  power        6 of 6 items passed, 1124 s
   PASS  mutants      2 of 2 items passed, 1319 s
   PASS  rtl          7 of 7 items passed, 1930 s
   PASS  lvs          11 of 11 items passed, 2144 s
   PASS  drc          3 of 3 items passed, 3254 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pennon_ofdm_one_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and nothing
left unrun. Every own check passed, and ``make signoff`` ended with status
0:

.. code-block:: text

   check_routed: utilization: pass (45.5%: 98393 cells 0.742 mm2 and 6 macros 1.332 mm2, target 45 +- 2)
   clock_report: ss_100C_1v60 clk_scan skew: pass (0.514 ns over 11109 sinks in every tree, ...)
   clock_report: ss_100C_1v60 clk_core insertion: pass (late 2.813 to 3.352 ns, limit 3.5, ...)
   hold_buffers: hold-buffer area: pass (996.0 um2 of 690050.6 um2 standard-cell area (...), 0.14%, limit 8%)
   scan_shift: 16 passed, 0 failed
   idle_power: idle ratio: pass (search 4.233 mW over decode 26.377 mW, 16.0%, limit 18%)
   idle_power: idle ratio at ss: pass (search 3.812 mW over decode 21.650 mW, 17.6%, limit 18%)

``make handoff CONFIG=pennon_ofdm_one_engine RUN="derivative's release run
of 1.5" COMMIT=cfc066d`` in the clone opened every view and wrote the two
pages under ``doc/one_engine``.

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` passed on a clean clone of commit
cfc066d (30 minutes, 22:05 to 22:35 UTC, beside the two release runs),
in a folder beside the locked limits, so ``lock`` compared them. The
commits between cfc066d and the tag ``v1.5`` change only documents, run
records and the hand-off figure pages.
