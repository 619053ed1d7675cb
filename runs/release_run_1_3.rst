Release runs of 1.3
===================

Release 1.3 has two configurations, the two-engine block ``pennon_ofdm`` and
the one-engine derivative ``pennon_ofdm_one_engine``, and each had a release
run of its own. Each run rebuilt its configuration from a clean clone with
an empty build folder and ran ``make signoff SIGNOFF_FLAGS=--release``
(with ``CONFIG=pennon_ofdm_one_engine`` for the derivative): the flow
through the ECO stage and the hand-off views, the whole sign-off with the
release bars, and then the project's own checks (``make checks``). Each
clone lay beside the locked limits, as the project folder does, so the
``lock`` check ran. The runs were made one after the other, on 8 threads
for the flow.

The block
---------

The block's release run was made on commit 8bc79e6 and took 59 minutes
(15:09 to 16:09 UTC): the flow 4 minutes, the sign-off command 43 and the
own checks 12. Its routed DEF is the one of release 1.2's main layout
(SHA-256 ``8c215217069a2045...``), and its sign-off figures equal those
that ``runs/signoff.csv`` holds for the block, which the ``record`` check
compared item by item. Commit 467bae8 changed the clock tree script after
this run, and the block's flow at that commit and at every later commit of
this release wrote the same DEF again, so the run stands for the release
commit. ``make compare-release RELEASE=v1.2`` matched every cell and net of
this layout with the layout that the ``v1.2`` tag builds, 1,116 cells under
another name (the names of the cells made after a trial pad, as in
``runs/burst_gating.rst``).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  bench        18 of 18 items passed, 38 s
   PASS  coverage     3 of 3 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 262 s
   PASS  slack        45 of 45 items passed, 466 s
   PASS  clocks       16 of 16 items passed, 894 s
   PASS  power        6 of 6 items passed, 1072 s
   PASS  mutants      2 of 2 items passed, 1223 s
   PASS  rtl          7 of 7 items passed, 1609 s
   PASS  lvs          11 of 11 items passed, 1648 s
   PASS  drc          3 of 3 items passed, 2592 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pennon_ofdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and nothing
left unrun. Every own check passed:

.. code-block:: text

   check_routed: utilization: pass (45.9%: 108092 cells 0.775 mm2 and 8 macros 1.713 mm2, target 45 +- 2)
   clock_report: ss_100C_1v60 clk_scan skew: pass (0.381 ns over 11458 sinks in every tree, ...)
   clock_report: ss_100C_1v60 clk_scan insertion: pass (2.987 to 3.369 ns, limit 3.5)
   clock_report: ss_100C_1v60 clk_core insertion: pass (2.929 to 3.311 ns, limit 3.5)
   clock_report: ss_100C_1v60 clk_core to clk_dec skew: pass (0.459 ns over 598 registers, ...)
   clock_report: 51 passed, 0 failed
   hold_buffers: hold-buffer area: pass (825.8 um2 of 715032.0 um2 standard-cell area (...), 0.12%, limit 8%)
   scan_shift: 16 passed, 0 failed
   xprop_check: 4 passed, 0 failed
   idle_power: idle ratio: pass (search 4.295 mW over decode 26.598 mW, 16.1%, limit 18%)
   idle_power: idle ratio at ss: pass (search 3.870 mW over decode 21.834 mW, 17.7%, limit 18%)

The clock report lists 51 items where 1.2's listed 51 and three "no sinks"
branches: it now tells the FFT gates' enable cells from clock branches.
The idle power check walks the scan clock after the functional clocks
(commit 3e99360) and gives the block the same figures as before.

The derivative
--------------

The derivative's release run was made on commit ea2a39f, which holds its
record in ``runs/signoff.csv``, and took 45 minutes (16:40 to 17:25 UTC):
the flow 3 minutes, the sign-off command 34 and the own checks 8. It wrote
the routed DEF of the whole sign-off with ``--record``
(``runs/one_engine_layout.rst``, SHA-256 ``1b7ae5d8a2468a74...``), and the
``record`` check passed its 20 items against that record.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        18 of 18 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 215 s
   PASS  slack        45 of 45 items passed, 221 s
   PASS  clocks       16 of 16 items passed, 651 s
   PASS  power        6 of 6 items passed, 664 s
   PASS  mutants      2 of 2 items passed, 857 s
   PASS  lvs          11 of 11 items passed, 1239 s
   PASS  rtl          7 of 7 items passed, 1243 s
   PASS  drc          3 of 3 items passed, 2066 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pennon_ofdm_one_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and nothing
left unrun. Every own check passed:

.. code-block:: text

   check_routed: utilization: pass (45.2%: 96747 cells 0.729 mm2 and 6 macros 1.332 mm2, target 45 +- 2)
   clock_report: ss_100C_1v60 clk_scan skew: pass (0.528 ns over 11106 sinks in every tree, ...)
   clock_report: ss_100C_1v60 clk_scan insertion: pass (2.818 to 3.345 ns, limit 3.5)
   clock_report: ss_100C_1v60 clk_core insertion: pass (2.762 to 3.289 ns, limit 3.5)
   clock_report: ss_100C_1v60 clk_core to clk_dec skew: pass (0.240 ns over 598 registers, ...)
   clock_report: 45 passed, 0 failed
   hold_buffers: hold-buffer area: pass (1103.6 um2 of 676587.7 um2 standard-cell area (...), 0.16%, limit 8%)
   scan_shift: 16 passed, 0 failed
   xprop_check: 4 passed, 0 failed
   idle_power: idle ratio: pass (search 4.250 mW over decode 26.386 mW, 16.1%, limit 18%)
   idle_power: idle ratio at ss: pass (search 3.823 mW over decode 21.649 mW, 17.7%, limit 18%)

The commits after ea2a39f change the gate check's forced gates, the unit
benches and documents. The derivative's flow at e7d8ada, whose settings
file gained the gate check's list, wrote the same routed DEF again, and so
did the block's.

Hand-off figures
----------------

The hand-off views of each configuration were opened in its release clone
by ``make handoff`` (``RUN="block's release run of 1.3" COMMIT=8bc79e6``,
and ``CONFIG=pennon_ofdm_one_engine RUN="derivative's release run of 1.3"
COMMIT=ea2a39f``), and every view passed its 13 checks in each. The pages
that they wrote (``doc/handoff_figures.rst``,
``doc/integration_figures.rst`` and the two pages under ``doc/one_engine``)
were copied into the repository. The block's figures are those of release
1.2.

Continuous integration
----------------------

``.ci/run`` with an empty home folder passed on a clean clone of commit
3f19a13 in 19 minutes, and on a clean clone of the release commit 55593cf
in 16 minutes (17:33 to 17:49 UTC), the derivative's bench runs, flow
through placement and early sign-off included. On 55593cf the unit benches
passed with the cases that they gained in this release, the block's gate
check 32 of 32, and the placed netlist proved equal to the RTL.
After the tag, ``.ci/run`` passed again on a clean clone of a2ba8c1, which
adds the SRAM wrapper bench, in 17 minutes (17:51 to 18:08 UTC).
