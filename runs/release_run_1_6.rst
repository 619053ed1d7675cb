Release runs of 1.6
===================

Each configuration of release 1.6 had a release run of its own. Each run
rebuilt its configuration from a clean clone of commit 4637117 with an
empty build folder beside the locked limits, so the ``lock`` check ran, and
ran ``make signoff SIGNOFF_FLAGS=--release`` (with
``CONFIG=pennon_ofdm_one_engine`` for the derivative): the flow through the
ECO stage, the spare list and the hand-off views, the whole sign-off with
the release bars, and then the project's own checks (``make checks``). The
flow ran on 8 threads. The derivative's clone ran ``make eco views`` first,
while the block's sign-off command ran, and its ``make signoff`` started
when that command had ended, so only one sign-off ran at a time.

A first release run of the block, on commit 6a18b36, failed the mutant bar
with 25 of 30 mutants caught (83.3%, bar 85%) and was stopped during its
drc check. Commit 4637117 adds the ``FRAME_ERRORS`` saturation read to the
bench's ``config_status`` run, and ``signoff run ... --only mutants`` then
caught 26 of 30 on each configuration before the runs below.

The block
---------

The block's release run took 81 minutes (03:51 to 05:12 UTC): the flow
through the views about 6 minutes, the sign-off command 62 and the own
checks 13. Its routed DEF is the one that the recording run judged
(SHA-256 ``79f232f1efb7eedaf434...``), and the ``record`` check compared
its figures item by item with ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  bench        18 of 18 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  crossings    7 of 7 items passed, 252 s
   PASS  equiv        6 of 6 items passed, 305 s
   PASS  grid         7 of 7 items passed, 515 s
   PASS  placement    4 of 4 items passed, 560 s
   PASS  parasitics   3 of 3 items passed, 601 s
   PASS  electrical   19 of 19 items passed, 601 s
   PASS  corners      12 of 12 items passed, 630 s
   PASS  slack        45 of 45 items passed, 630 s
   PASS  antenna      1 of 1 items passed, 686 s
   PASS  macros       11 of 11 items passed, 1036 s
   PASS  gatesim      24 of 24 items passed, 1080 s
   PASS  exceptions   3 of 3 items passed, 1223 s
   PASS  clocks       16 of 16 items passed, 1225 s
   PASS  constrained  19 of 19 items passed, 1225 s
   PASS  sdc          23 of 23 items passed, 1227 s
   PASS  power        6 of 6 items passed, 1234 s
   PASS  routing      6 of 6 items passed, 1332 s
   PASS  mutants      2 of 2 items passed, 1394 s
   PASS  ir           2 of 2 items passed, 1399 s
   PASS  rtl          7 of 7 items passed, 2032 s
   PASS  lvs          11 of 11 items passed, 2281 s
   PASS  drc          3 of 3 items passed, 3712 s
   SIGNOFF PASS pennon_ofdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and nothing
left unrun. Every own check passed, and ``make signoff`` ended with status
0:

.. code-block:: text

   check_routed: utilization: pass (46.0%: 109429 cells 0.782 mm2 and 8 macros 1.713 mm2, target 45 +- 2)
   clock_report: ss_100C_1v60 clk_scan skew: pass (0.495 ns, ...)
   clock_report: ss_100C_1v60 clk_scan insertion: pass (late 2.823 to 3.343 ns, limit 3.5, ...)
   clock_report: 51 passed, 0 failed
   hold_buffers: hold-buffer area: pass (907.1 um2 of 722115.1 um2 standard-cell area (...), 0.13%, limit 8%)
   scan_shift: 16 passed, 0 failed
   idle_power: idle ratio: pass (search 3.801 mW over decode 25.556 mW, 14.9%, limit 18%)
   idle_power: idle ratio at ss: pass (search 3.473 mW over decode 20.979 mW, 16.6%, limit 18%)

``make handoff RUN="block's release run of 1.6" COMMIT=4637117`` in the
clone opened every view and wrote ``doc/handoff_figures.rst`` and
``doc/integration_figures.rst``.

The derivative
--------------

The derivative's release run took 102 minutes (04:22 to 06:04 UTC): the
flow through the views 6 minutes, then a wait for the block's sign-off
command, the sign-off command 52 minutes (04:59 to 05:51) and the own
checks 13. Its routed DEF is the one that the recording run judged
(SHA-256 ``e250ccf7eba332a5...``).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  bench        18 of 18 items passed, 66 s
   PASS  crossings    7 of 7 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  antenna      1 of 1 items passed, 241 s
   PASS  coverage     3 of 3 items passed, 246 s
   PASS  grid         7 of 7 items passed, 253 s
   PASS  placement    4 of 4 items passed, 323 s
   PASS  parasitics   3 of 3 items passed, 463 s
   PASS  electrical   19 of 19 items passed, 464 s
   PASS  slack        45 of 45 items passed, 484 s
   PASS  corners      12 of 12 items passed, 491 s
   PASS  macros       11 of 11 items passed, 629 s
   PASS  exceptions   3 of 3 items passed, 825 s
   PASS  clocks       16 of 16 items passed, 828 s
   PASS  sdc          23 of 23 items passed, 828 s
   PASS  constrained  19 of 19 items passed, 829 s
   PASS  gatesim      24 of 24 items passed, 874 s
   PASS  routing      6 of 6 items passed, 914 s
   PASS  power        6 of 6 items passed, 931 s
   PASS  ir           2 of 2 items passed, 1089 s
   PASS  mutants      2 of 2 items passed, 1114 s
   PASS  rtl          7 of 7 items passed, 1796 s
   PASS  lvs          11 of 11 items passed, 1921 s
   PASS  drc          3 of 3 items passed, 3145 s
   SIGNOFF PASS pennon_ofdm_one_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and nothing
left unrun. Every own check passed, and ``make signoff`` ended with status
0:

.. code-block:: text

   check_routed: utilization: pass (45.3%: 98448 cells 0.735 mm2 and 6 macros 1.332 mm2, target 45 +- 2)
   clock_report: ss_100C_1v60 clk_core insertion: pass (late 2.750 to 3.343 ns, limit 3.5, ...)
   clock_report: 45 passed, 0 failed
   hold_buffers: hold-buffer area: pass (1300.0 um2 of 683071.4 um2 standard-cell area (...), 0.19%, limit 8%)
   scan_shift: 16 passed, 0 failed
   idle_power: idle ratio: pass (search 3.735 mW over decode 25.978 mW, 14.4%, limit 18%)
   idle_power: idle ratio at ss: pass (search 3.399 mW over decode 21.321 mW, 15.9%, limit 18%)

``make handoff CONFIG=pennon_ofdm_one_engine RUN="derivative's release run
of 1.6" COMMIT=4637117`` in the clone opened every view and wrote the two
pages under ``doc/one_engine``.

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` passed on a clean clone of commit
4637117 (39 minutes, 03:51 to 04:30 UTC, beside the block's release run),
in a folder beside the locked limits, so ``lock`` compared them. The
commits after 4637117 change only documents, run records and the hand-off
figure pages.
