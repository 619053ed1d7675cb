Release run of 1.2
==================

The release run for release 1.2 rebuilt the block from a clean clone of
commit 4a572d1 with an empty build folder, and ran ``make signoff
SIGNOFF_FLAGS=--release``: the flow through the ECO stage and the hand-off
views, the whole sign-off with the release bars, and then the project's own
checks (``make checks``). The clone lay beside the locked limits, as the
project folder does, so the ``lock`` check ran. The run started at 08:37
and ended at 09:49, 72 minutes in all, on 8 threads for the flow. The flow
took 4 minutes, the sign-off command 56 and the own checks
11. The project's CI (``.ci/run``, with an empty home folder) then ran on a
second clean clone of the same commit from 09:54 to 10:13 and passed: the
clock gate check passed 32 of 32, the sign-off runs of CI and the early run
passed every check that they ran, and the placed netlist proved equal to
the RTL.

The figures of ``runs/signoff.csv`` were recorded by a whole sign-off of
the same layout from the project folder (``runs/burst_gating.rst``),
because the command refuses ``--release`` together with ``--record``. Both
builds wrote the same routed DEF (SHA-256 ``cf24386e961df95c...``), and the
release run's ``record`` check passed its 20 items against that file.

Verdict
-------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 3 s
   PASS  bench        18 of 18 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 459 s
   PASS  slack        45 of 45 items passed, 356 s
   PASS  clocks       16 of 16 items passed, 636 s
   PASS  power        6 of 6 items passed, 1076 s
   PASS  lvs          11 of 11 items passed, 1962 s
   PASS  drc          3 of 3 items passed, 3385 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_decision_latency_cycles=2665 ... power_mw=45.829 period_ns=12.215
            setup_slack_ns=0.66969 hold_slack_ns=0.12088 ...
   SIGNOFF PASS pennon_ofdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and nothing
left unrun. ``frozen``, ``rebuilt``, ``levels`` and ``faults`` do not apply
to this configuration, which freezes nothing and lists no rebuilt view, no
hardened block and no planted fault. The times above are from the start of
the sign-off command.

Own checks
----------

Every own check passed on the release build:

.. code-block:: text

   check_routed: utilization: pass (45.9%: 108092 cells 0.775 mm2 and 8 macros 1.713 mm2, target 45 +- 2)
   clock_report: ss_100C_1v60 clk_scan skew: pass (0.381 ns over 11458 sinks in every tree, ...)
   clock_report: ss_100C_1v60 clk_scan insertion: pass (2.987 to 3.369 ns, limit 3.5)
   clock_report: ss_100C_1v60 clk_core insertion: pass (2.929 to 3.311 ns, limit 3.5)
   clock_report: ss_100C_1v60 clk_dec insertion: pass (2.848 to 2.908 ns, limit 3.5)
   clock_report: ss_100C_1v60 clk_fe insertion: pass (1.737 to 1.833 ns, limit 3.0)
   clock_report: ss_100C_1v60 clk_core to clk_dec skew: pass (0.459 ns over 598 registers, ...)
   clock_report: 51 passed, 0 failed
   hold_buffers: hold-buffer area: pass (825.8 um2 of 715032.0 um2 standard-cell area (...), 0.12%, limit 8%)
   scan_shift: 16 passed, 0 failed
   xprop_check: simulation: pass (ran to the end, log build/measure/xprop/simulation.log)
   xprop_check: scan_out: pass (known at every clk_dec edge after reset)
   4 passed, 0 failed
   idle_power: idle ratio: pass (search 4.295 mW over decode 26.598 mW, 16.1%, limit 18%)
   idle_power: idle ratio at ss: pass (search 3.870 mW over decode 21.834 mW, 17.7%, limit 18%)

The clock report's figures lie up to 2 ps above those of the hand run in
``runs/burst_gating.rst`` (3.369 against 3.367 ns for ``clk_scan`` at ss),
because ``make checks`` times with the router's timer and that run was
timed with OpenROAD, on the same SPEF. It lists three "no sinks" branches
at every corner, the cells of the FFT gates' enable AND, which are not
clock branches. The hand-off views were then opened by ``make handoff
RUN="release run of 1.2" COMMIT=4a572d1``, which wrote the figure pages of
the hand-off and integration notes.

Figures
-------

.. list-table:: Release run of 1.2, commit 4a572d1, against the release run of 1.1
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.1
   * - Setup slack, ``func`` at ss, tt, ff
     - +0.670, +4.024, +4.513 ns
     - +0.814, +4.158, +4.594 ns
   * - Setup slack, ``shift`` at ss, tt, ff
     - +12.050, +15.574, +17.062 ns
     - +9.291, +14.167, +16.098 ns
   * - Hold slack, ``func`` at ss, tt, ff
     - +0.542, +0.232, +0.121 ns
     - +0.415, +0.205, +0.102 ns
   * - Hold slack, ``shift`` at ss, tt, ff
     - +0.507, +0.232, +0.121 ns
     - +0.432, +0.201, +0.101 ns
   * - ``clk_core`` insertion at ss (clock report)
     - 2.929 to 3.311 ns
     - 3.049 to 3.384 ns
   * - ``clk_scan`` insertion at ss, tt, ff (clock report)
     - 2.987 to 3.369, 1.623 to 1.846, 1.062 to 1.224 ns
     - 3.107 to 3.441, 1.687 to 1.885, 1.112 to 1.250 ns
   * - ``clk_scan`` skew over the three trees at ss, tt, ff
     - 0.381, 0.223, 0.162 ns
     - 0.335, 0.198, 0.138 ns
   * - ``clk_core`` to ``clk_dec`` skew at the output port, ss
     - 0.459 ns
     - 0.369 ns
   * - Clock-pin slew at tt
     - 134.5 ps
     - 143.4 ps
   * - Cells placed, standard-cell area
     - 60,369, 0.715 mm2
     - 60,194, 0.725 mm2
   * - Hold buffers
     - 163, 0.12%
     - 165, 0.11%
   * - Standard-cell power at tt, search / decode state
     - 4.295 / 26.598 mW
     - 4.445 / 40.280 mW
   * - Idle ratio at tt / ss
     - 16.1% / 17.7%
     - 11.0% / not measured
   * - Power, workload at tt
     - 45.83 mW
     - 61.15 mW
   * - Static IR drop
     - 0.023%
     - 0.023%
   * - Decision latency
     - 2,665 core cycles
     - 2,665 core cycles

The bench's runs took 91 s in this sign-off, against 58 s in the record
run of the same commit's layout; the command notes it and judges no limit
on it.

Not checked in this run: the hand-off views against a chip-level timing run
or a chip grid, and the one-engine setting, which is not laid out.
