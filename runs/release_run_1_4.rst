Release runs of 1.4
===================

Each configuration of release 1.4 had a release run of its own. Each run
rebuilt its configuration from a clean clone of commit 9c6ab22 with an
empty build folder and ran ``make signoff SIGNOFF_FLAGS=--release`` (with
``CONFIG=pennon_ofdm_one_engine`` for the derivative): the flow through the
ECO stage, the spare list and the hand-off views, the whole sign-off with
the release bars, and then the project's own checks (``make checks``). Each
clone lay beside the locked limits, as the project folder does, so the
``lock`` check ran. The runs were made one after the other, on 8 threads
for the flow.

The block
---------

The block's release run took 35 minutes (21:26 to 22:02 UTC): the flow
3 minutes, the sign-off command 27 and the own checks 6. Its routed DEF is
the one that the whole sign-off with ``--record`` judged (SHA-256
``ff143ca0b0b17fd3...``), and the ``record`` check compared its figures
item by item with ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        18 of 18 items passed, 27 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  slack        45 of 45 items passed, 143 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  clocks       16 of 16 items passed, 252 s
   PASS  power        6 of 6 items passed, 526 s
   PASS  mutants      2 of 2 items passed, 658 s
   PASS  lvs          11 of 11 items passed, 1028 s
   PASS  rtl          7 of 7 items passed, 1028 s
   PASS  drc          3 of 3 items passed, 1605 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pennon_ofdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and nothing
left unrun. The own checks passed except the idle ratio at ss, which is
open in ``signoff/pending`` (``runs/layout_1_4.rst``), so ``make signoff``
ended with a failure status:

.. code-block:: text

   check_routed: utilization: pass (46.1%: 108726 cells 0.785 mm2 and 8 macros 1.713 mm2, target 45 +- 2)
   clock_report: ss_100C_1v60 clk_scan skew: pass (0.452 ns over 11458 sinks in every tree, ...)
   clock_report: ss_100C_1v60 clk_scan insertion: pass (2.998 to 3.449 ns, limit 3.5)
   clock_report: ss_100C_1v60 clk_core insertion: pass (2.940 to 3.315 ns, limit 3.5)
   clock_report: 51 passed, 0 failed
   hold_buffers: hold-buffer area: pass (1042.2 um2 of 725544.6 um2 standard-cell area (...), 0.14%, limit 8%)
   scan_shift: 16 passed, 0 failed
   idle_power: idle ratio: pass (search 4.285 mW over decode 26.041 mW, 16.5%, limit 18%)
   idle_power: idle ratio at ss: FAIL (search 3.865 mW over decode 21.373 mW, 18.1%, limit 18%)

``make handoff RUN="block's release run of 1.4" COMMIT=9c6ab22`` in the
clone opened every view and wrote ``doc/handoff_figures.rst`` and
``doc/integration_figures.rst``.

The derivative
--------------

The derivative's release run took 29 minutes (21:56 to 22:25 UTC): the
flow 3 minutes, the sign-off command 22 and the own checks 4. It started
while the block's own checks were still running. Its routed DEF is the one
that the whole sign-off with ``--record`` judged (SHA-256
``6e7eb7d126cd745d...``).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        18 of 18 items passed, 29 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  slack        45 of 45 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 210 s
   PASS  clocks       16 of 16 items passed, 267 s
   PASS  power        6 of 6 items passed, 424 s
   PASS  mutants      2 of 2 items passed, 546 s
   PASS  lvs          11 of 11 items passed, 814 s
   PASS  rtl          7 of 7 items passed, 819 s
   PASS  drc          3 of 3 items passed, 1338 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pennon_ofdm_one_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and nothing
left unrun. Every own check passed, and ``make signoff`` ended with status
0:

.. code-block:: text

   check_routed: utilization: pass (45.4%: 97685 cells 0.736 mm2 and 6 macros 1.332 mm2, target 45 +- 2)
   clock_report: ss_100C_1v60 clk_scan skew: pass (0.542 ns over 11106 sinks in every tree, ...)
   clock_report: ss_100C_1v60 clk_core insertion: pass (2.743 to 3.285 ns, limit 3.5)
   clock_report: ss_100C_1v60 clk_fe skew: pass (0.053 ns over 128 sinks, ...)
   clock_report: 45 passed, 0 failed
   hold_buffers: hold-buffer area: pass (1292.5 um2 of 684076.1 um2 standard-cell area (...), 0.19%, limit 8%)
   scan_shift: 16 passed, 0 failed
   idle_power: idle ratio: pass (search 4.132 mW over decode 26.489 mW, 15.6%, limit 18%)
   idle_power: idle ratio at ss: pass (search 3.727 mW over decode 21.748 mW, 17.1%, limit 18%)

``make handoff CONFIG=pennon_ofdm_one_engine RUN="derivative's release run
of 1.4" COMMIT=9c6ab22`` in the clone opened every view and wrote the two
pages under ``doc/one_engine``.

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` passed on clean clones of commits 06eca9d
(899 s) and 42e7341 (801 s), outside the locked folder, where ``lock`` has
nothing to compare. The commits between 42e7341 and the tag ``v1.4``
(20e5689) change only documents and run records.
