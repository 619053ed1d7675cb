Release run of 1.1
==================

The release run for release 1.1 rebuilt the block from a clean clone of
commit ffba592 with an empty build folder, and ran ``make signoff
SIGNOFF_FLAGS=--release``: the flow through the ECO stage and the hand-off
views, the whole sign-off with the release bars, and then the project's own
checks (``make checks``). The clone lay beside the locked limits, as the
project folder does, so the ``lock`` check ran. The run started at 01:55 and
ended at 03:31, 95 minutes in all, on 8 threads for the flow. The
flow took 5 minutes, the sign-off command 66 and the own checks 24.
The project's CI ran on a clone of the same commit beside it from 02:36.

The figures of ``runs/signoff.csv`` were recorded by a whole sign-off of
the same layout from the project folder (``runs/scan_clock.rst``), because
the command refuses ``--release`` together with ``--record``. Both builds
wrote the same routed DEF (SHA-256 ``ae1741e2...``), and the release run's
``record`` check passed its 20 items against that file.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 3835 s
   PASS  lvs          11 of 11 items passed
   PASS  record       20 of 20 items passed
   figures: bench_decision_latency_cycles=2665 ... power_mw=61.151 ...
            setup_slack_ns=0.81405 hold_slack_ns=0.10126 clock_latency_ns=3.2659 clock_slew_ps=143.43
   SIGNOFF PASS pennon_ofdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and nothing
left unrun. ``frozen``, ``rebuilt``, ``levels`` and ``faults`` do not apply
to this configuration, which freezes nothing and lists no rebuilt view, no
hardened block and no planted fault.

Own checks
----------

Every own check passed on the release build:

.. code-block:: text

   check_routed: utilization: pass (46.1%: 107917 cells 0.785 mm2 and 8 macros 1.713 mm2, target 45 +- 2)
   clock_report: ss_100C_1v60 clk_scan skew: pass (0.335 ns over 11452 sinks in every tree, ...)
   clock_report: ss_100C_1v60 clk_scan insertion: pass (3.107 to 3.441 ns, limit 3.5)
   clock_report: ss_100C_1v60 clk_core insertion: pass (3.049 to 3.384 ns, limit 3.5)
   clock_report: ss_100C_1v60 clk_dec insertion: pass (2.907 to 3.095 ns, limit 3.5)
   clock_report: ss_100C_1v60 clk_fe insertion: pass (1.812 to 2.005 ns, limit 3.0)
   clock_report: tt_025C_1v80 clk_scan skew: pass (0.198 ns over 11452 sinks in every tree, ...)
   clock_report: ff_n40C_1v95 clk_scan skew: pass (0.138 ns over 11452 sinks in every tree, ...)
   clock_report: 51 passed, 0 failed
   hold_buffers: hold-buffer area: pass (798.3 um2 of 725472.0 um2 standard-cell area (...), 0.11%, limit 8%)
   scan_shift: 16 passed, 0 failed
   xprop_check: 4 passed, 0 failed
   idle_power: idle ratio: pass (search 4.445 mW over decode 40.280 mW, 11.0%, limit 18%)

The clock report also passed skew in each functional domain (0.335 ns for
``clk_core`` at ss), skew between ``clk_core`` and ``clk_dec`` at the
output port (0.369 ns at ss), the SRAM read-data margin (0.830 ns or more at
every corner), and every clock's insertion delay at tt and ff, where
``clk_scan`` reaches 1.885 ns at most. The hand-off views were then opened
by ``make handoff RUN="release run of 1.1" COMMIT=ffba592``, which wrote the
figure pages of the hand-off and integration notes.

Figures
-------

.. list-table:: Release run of 1.1, commit ffba592, against release 1.0
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.0
   * - Setup slack, ``func`` at ss, tt, ff
     - +0.814, +4.158, +4.594 ns
     - +0.871, +4.168, +4.585 ns
   * - Setup slack, ``shift`` at ss, tt, ff
     - +9.291, +14.167, +16.098 ns
     - +10.484, +14.859, +16.593 ns
   * - Hold slack, ``func`` at ss, tt, ff
     - +0.415, +0.205, +0.102 ns
     - +0.422, +0.205, +0.102 ns
   * - Hold slack, ``shift`` at ss, tt, ff
     - +0.432, +0.201, +0.101 ns
     - +0.441, +0.205, +0.102 ns
   * - ``clk_scan`` insertion at ss, tt, ff (clock report)
     - 3.107 to 3.441, 1.687 to 1.885, 1.112 to 1.250 ns
     - 3.007 to 4.193, 1.619 to 2.275, 1.067 to 1.504 ns
   * - ``clk_scan`` skew over the three trees at ss, tt, ff
     - 0.335, 0.198, 0.138 ns
     - 1.186, 0.656, 0.437 ns
   * - Mean ``clk_scan`` arrival at the port registers, ss
     - 3.266 ns
     - 4.003 ns
   * - Clock-pin slew at tt
     - 143 ps
     - 136 ps
   * - Cells placed, standard-cell area
     - 60,194, 0.725 mm2
     - 60,306, 0.729 mm2
   * - Hold buffers
     - 165, 0.11%
     - 264, 0.23%
   * - Power, workload at tt
     - 61.15 mW
     - 61.16 mW
   * - Static IR drop
     - 0.023%
     - 0.023%
   * - Decision latency
     - 2,665 core cycles
     - 2,665 core cycles

The 1.0 ``clk_scan`` figures come from the clock report run on the 1.0
layout after the shift session was added (``runs/scan_clock.rst``). The
bench's runs took 79 s in this sign-off.

Not checked in this run: the hand-off views against a chip-level timing run
or a chip grid, and the one-engine setting, which is not laid out.
