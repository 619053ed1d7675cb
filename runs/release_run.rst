Release run
===========

The release run for release 1.0 rebuilt the block from a clean clone of
commit fead288 with an empty build folder, and ran ``make signoff
SIGNOFF_FLAGS=--release``: the flow through the ECO stage and the hand-off
views, the whole sign-off with the release bars, and then the project's own
checks (``make checks``). It started at 18:27 and ended at 20:19, 112 minutes
in all, on 8 threads for the flow, while a run of the CI and the own checks
on the same layout in the project folder ran beside it.

The sign-off command refuses ``--release`` together with ``--record``, so the
figures of ``runs/signoff.csv`` were first recorded by a whole sign-off of
the same layout from the project folder, at commit fead288. It gave SIGNOFF
PASS with 29 checks, and the release run's ``record`` check then passed its
20 items against that file. The two builds wrote the same routed
DEF (SHA-256 ``24aca780...``). The GDS files differ only in their time stamps.

Verdict
-------

.. code-block:: text

   N/A   lock         (no locked folder beside the clone, so nothing was compared)
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  record       20 of 20 items passed
   figures: bench_decision_latency_cycles=2665 ... power_mw=61.155 period_ns=12.215
            setup_slack_ns=0.87074 hold_slack_ns=0.10168 ...
   SIGNOFF PASS pennon_ofdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

With the release bars applied, the command listed no open item: the
pending list is empty and every check that applies passed. ``report.json``
gives the verdict PASS with ``release`` true and nothing left unrun.

The ``lock`` check could not run in the release clone, which lies outside the
project's folder, so no locked copy of the limits was beside it. In the run
that recorded the figures, from the project folder, it passed (2 of 2
items). ``frozen``, ``rebuilt``, ``levels`` and ``faults`` do not apply to
this configuration, which freezes nothing, lists no rebuilt view, no hardened
block and no planted fault.

Own checks
----------

Every own check passed on the release build:

.. code-block:: text

   check_routed: utilization: pass (46.1%: 108029 cells 0.789 mm2 and 8 macros 1.713 mm2, target 45 +- 2)
   clock_report: ss_100C_1v60 clk_core insertion: pass (3.020 to 3.380 ns, limit 3.5)
   clock_report: ss_100C_1v60 clk_dec insertion: pass (2.919 to 3.103 ns, limit 3.5)
   clock_report: ss_100C_1v60 clk_fe insertion: pass (1.812 to 2.004 ns, limit 3.0)
   clock_report: 45 passed, 0 failed
   hold_buffers: hold-buffer area: pass (1665.3 um2 of 729370.8 um2 standard-cell area, 0.23%, limit 8%)
   scan_shift: 16 passed, 0 failed
   xprop_check: 4 passed, 0 failed
   idle_power: idle ratio: pass (search 4.445 mW over decode 40.287 mW, 11.0%, limit 18%)

The clock report also passed skew in each domain (0.360 ns for ``clk_core``
at ss), skew between ``clk_core`` and ``clk_dec`` at the output port
(0.331 ns at ss) and the SRAM read-data margin (0.818 ns or more at every
corner), and every clock's insertion delay at tt and ff. The hand-off views
were then opened by ``make handoff RUN="release run" COMMIT=fead288``, which
wrote the figure pages of the hand-off and integration notes.

Figures
-------

.. list-table:: Release run, commit fead288
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func`` at ss, tt, ff
     - +0.871, +4.168, +4.585 ns
   * - Setup slack, ``shift`` at ss, tt, ff (with recovery)
     - +10.484, +14.859, +16.593 ns
   * - Hold slack, ``func`` at ss, tt, ff
     - +0.422, +0.205, +0.102 ns
   * - Hold slack, ``shift`` at ss, tt, ff
     - +0.441, +0.205, +0.102 ns
   * - Mean clock arrival at ss, ``clk_core``, ``clk_dec``, ``clk_fe``
     - 3.201, 3.061, 1.885 ns (sign-off, ``func``)
   * - Mean ``clk_scan`` arrival at ss in ``shift``
     - 4.003 ns (sign-off's ``clock_latency_ns``)
   * - Clock-pin slew at tt
     - 136 ps at worst
   * - Cells
     - 55,362 synthesized, 60,306 placed
   * - Power, workload at tt
     - 61.2 mW, of which SRAM 35.9 mW (assumed) and clock 10.6 mW
   * - Static IR drop
     - 0.42 mV, 0.023%
   * - Coverage
     - 98.2% of lines, 97.8% of branches
   * - Mutants caught
     - 26 of 30 (86.7%), 19 of 20 in control logic (95%)
   * - Decision latency
     - 2,665 core cycles

Not checked in this run: the hand-off views against a chip-level timing run
or a chip grid, and the one-engine setting, which is not laid out.
