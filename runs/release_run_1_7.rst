Release runs of 1.7
===================

Each configuration of release 1.7 had a release run of its own. Each run
rebuilt its configuration from a clean clone of commit 7867f71 with an
empty build folder beside the locked limits, so the ``lock`` check ran, and
ran ``make signoff SIGNOFF_FLAGS=--release`` (with
``CONFIG=pennon_ofdm_one_engine`` for the derivative): the flow through the
ECO stage, the spare list and the hand-off views, the whole sign-off with
the release bars, and then the project's own checks (``make checks``). The
flow ran on 8 threads. The derivative's clone ran ``make eco views`` first,
while the block's sign-off command ran, and its ``make signoff`` started
when that command had ended, so only one sign-off ran at a time. ``make
reset-report`` then ran in each clone.

The block
---------

The block's release run took 65 minutes (09:14 to 10:19 UTC). Its routed
DEF is the one that the recording run judged (SHA-256
``99f1738a96f3ec50...``), and the ``record`` check compared its figures
item by item with ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  bench        18 of 18 items passed, 60 s
   PASS  crossings    7 of 7 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 211 s
   PASS  coverage     3 of 3 items passed, 215 s
   PASS  antenna      1 of 1 items passed, 332 s
   PASS  placement    4 of 4 items passed, 335 s
   PASS  electrical   19 of 19 items passed, 429 s
   PASS  grid         7 of 7 items passed, 430 s
   PASS  parasitics   3 of 3 items passed, 430 s
   PASS  slack        45 of 45 items passed, 441 s
   PASS  corners      12 of 12 items passed, 450 s
   PASS  exceptions   3 of 3 items passed, 598 s
   PASS  clocks       16 of 16 items passed, 598 s
   PASS  constrained  19 of 19 items passed, 599 s
   PASS  sdc          23 of 23 items passed, 599 s
   PASS  macros       11 of 11 items passed, 738 s
   PASS  gatesim      24 of 24 items passed, 766 s
   PASS  routing      6 of 6 items passed, 792 s
   PASS  power        6 of 6 items passed, 834 s
   PASS  ir           2 of 2 items passed, 960 s
   PASS  mutants      2 of 2 items passed, 974 s
   PASS  rtl          7 of 7 items passed, 1560 s
   PASS  lvs          11 of 11 items passed, 1670 s
   PASS  drc          3 of 3 items passed, 2827 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pennon_ofdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and nothing
left unrun. Every own check passed, and ``make signoff`` ended with status
0:

.. code-block:: text

   check_routed: utilization: pass (46.1%: 109259 cells 0.788 mm2 and 8 macros 1.713 mm2, target 45 +- 2)
   clock_report: ss_100C_1v60 clk_core insertion: pass (late 2.845 to 3.334 ns, limit 3.5, ...)
   clock_report: 51 passed, 0 failed
   hold_buffers: hold-buffer area: pass (949.7 um2 of 728486.2 um2 standard-cell area (...), 0.13%, limit 8%)
   scan_shift: 16 passed, 0 failed
   idle_power: idle ratio: pass (search 3.660 mW over decode 25.793 mW, 14.2%, limit 18%)
   idle_power: idle ratio at ss: pass (search 3.361 mW over decode 21.173 mW, 15.9%, limit 18%)
   reset_report: 27 passed, 0 failed

``make handoff RUN="block's release run of 1.7" COMMIT=7867f71`` in the
clone opened every view and wrote ``doc/handoff_figures.rst`` and
``doc/integration_figures.rst``.

The derivative
--------------

The derivative's release run took 109 minutes (09:14 to 11:03 UTC): the
flow through the views 6 minutes, then a wait for the block's sign-off
command, and the sign-off command and own checks from 10:08. Its routed DEF
is the one that the recording run judged (SHA-256 ``7544d1d51b79d363...``).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  bench        18 of 18 items passed, 54 s
   PASS  crossings    7 of 7 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  parasitics   3 of 3 items passed, 225 s
   PASS  electrical   19 of 19 items passed, 225 s
   PASS  slack        45 of 45 items passed, 235 s
   PASS  corners      12 of 12 items passed, 241 s
   PASS  coverage     3 of 3 items passed, 254 s
   PASS  grid         7 of 7 items passed, 276 s
   PASS  placement    4 of 4 items passed, 306 s
   PASS  antenna      1 of 1 items passed, 320 s
   PASS  macros       11 of 11 items passed, 555 s
   PASS  exceptions   3 of 3 items passed, 561 s
   PASS  constrained  19 of 19 items passed, 562 s
   PASS  clocks       16 of 16 items passed, 562 s
   PASS  sdc          23 of 23 items passed, 562 s
   PASS  gatesim      24 of 24 items passed, 704 s
   PASS  power        6 of 6 items passed, 821 s
   PASS  routing      6 of 6 items passed, 830 s
   PASS  ir           2 of 2 items passed, 961 s
   PASS  mutants      2 of 2 items passed, 969 s
   PASS  rtl          7 of 7 items passed, 1508 s
   PASS  lvs          11 of 11 items passed, 1612 s
   PASS  drc          3 of 3 items passed, 2738 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pennon_ofdm_one_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and nothing
left unrun. Every own check passed, and ``make signoff`` ended with status
0:

.. code-block:: text

   check_routed: utilization: pass (45.6%: 98804 cells 0.747 mm2 and 6 macros 1.332 mm2, target 45 +- 2)
   clock_report: ss_100C_1v60 clk_scan insertion: pass (late 2.870 to 3.467 ns, limit 3.5, ...)
   clock_report: 45 passed, 0 failed
   hold_buffers: hold-buffer area: pass (2109.5 um2 of 694496.1 um2 standard-cell area (...), 0.30%, limit 8%)
   scan_shift: 16 passed, 0 failed
   idle_power: idle ratio: pass (search 3.725 mW over decode 26.127 mW, 14.3%, limit 18%)
   idle_power: idle ratio at ss: pass (search 3.396 mW over decode 21.443 mW, 15.8%, limit 18%)
   reset_report: 27 passed, 0 failed

``make handoff CONFIG=pennon_ofdm_one_engine RUN="derivative's release run
of 1.7" COMMIT=7867f71`` in the clone opened every view and wrote the two
pages under ``doc/one_engine``.

Both draws of mutants caught 26 of 30 (86.7%, bar 85%) and 17 of 20 in
control logic, the draw that ``signoff run ... --only mutants`` had shown
on the layouts of ``runs/layout_1_7.rst`` before the release runs.

Bench runs beside the twelve
----------------------------

The pending row ``bench:reset_transform`` was read again for this release.
The sign-off command (1.6d) still states in its help on function checks that
a bench has twelve runs at most, which ``runs/reset_mid_transform.rst``
showed in practice. The thirteen runs beside the twelve, the new
``first_fade_noise`` and ``middle_fade_noise`` among them, ran in ``make
gate-check`` on the RTL, bench and cases of commit 7867f71: ``50 passed, 0
failed`` for the block (503 s) and for the derivative (550 s).

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` ran on a clean clone of commit
7867f71 beside the derivative's sign-off, in a folder beside the locked
limits, and reached the end of ``make ci`` in 30 minutes with no failing
step in its log, the derivative's early sign-off last. The commits after 7867f71 change only documents, run
records and the hand-off figure pages.
