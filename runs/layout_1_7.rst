Layouts of the release 1.7 sources
==================================

Release 1.7 changes one module, ``channel_unit``, which now keeps a 16-bit
reference level and the level of the symbol that seeded its store (design
review T10). Both configurations were laid out again from synthesis with
``make eco`` on 8 threads, from the sources of commit 35755bd (the RTL of
commit e1b5975) and unchanged flow settings. Each layout was extracted and
timed with ``signoff run ... --only parasitics,slack,clocks`` and measured
with ``make checks``. A second ``make eco`` of each configuration in another
checkout gave the same routed DEF.

.. list-table::
   :header-rows: 1

   * - Layout
     - Configuration
     - Routed DEF, SHA-256
   * - L1
     - block
     - ``99f1738a96f3ec50...``
   * - D1
     - derivative
     - ``7544d1d51b79d363...``

Each ``make eco`` took 6 to 8 minutes. The flow's own estimate after the
ECO was a setup slack of +0.025 ns for L1 (1.6: +0.158 ns on the same
flow), and the sign-off command's extraction gives +0.209 ns.

.. code-block:: text

   L1: eco: routed setup 0.025 ns, hold 0.107 ns, margins 0.000 and 0.000 ns
   L1: figures: period_ns=12.215 setup_slack_ns=0.20947 hold_slack_ns=0.10894
   D1: eco: routed setup 0.521 ns, hold 0.095 ns, margins 0.000 and 0.000 ns
   D1: figures: period_ns=12.215 setup_slack_ns=0.60564 hold_slack_ns=0.11244

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - 1.6 block
     - L1
     - 1.6 derivative
     - D1
   * - Setup, ss (0 ns)
     - +0.381
     - +0.209
     - +0.618
     - +0.606
   * - Hold, worst corner (0 ns)
     - +0.092
     - +0.109
     - +0.114
     - +0.112
   * - Late insertion at ss, ``clk_core`` (3.5 ns)
     - 2.798 to 3.318
     - 2.845 to 3.334
     - 2.750 to 3.343
     - 2.847 to 3.443
   * - Late insertion at ss, ``clk_scan`` in shift (3.5 ns)
     - 2.823 to 3.343
     - 2.873 to 3.362
     - 2.774 to 3.366
     - 2.870 to 3.467
   * - Skew at ss, ``clk_core`` (0.6 ns)
     - 0.495
     - 0.465
     - 0.564
     - 0.568
   * - Skew ``clk_core`` to ``clk_dec`` at the port, ss (0.6 ns)
     - 0.361
     - 0.431
     - 0.263
     - 0.343
   * - Idle ratio, tt / ss (18%)
     - 14.9% / 16.6%
     - 14.2% / 15.9%
     - 14.4% / 15.9%
     - 14.3% / 15.8%
   * - Hold buffers (8%)
     - 0.13%
     - 0.13%
     - 0.19%
     - 0.30%

Every other own check of L1 and D1 passed (``make checks``: utilization,
pin sides, the clock report's 51 and 45 items, hold buffers, the
four-state check, the shift simulation, idle power).

The derivative's latest sink is now a register of the upper channel unit,
``u_chan_upper.u_tracker.write_index[7]``, 3.443 ns late for ``clk_core`` and
3.467 ns for ``clk_scan``, 33 ps inside the limit. The channel units gained
50 flip-flops between them (two 16-bit seed levels, and level sums 9 bits
wider), on the branch whose gate in the derivative lies about 770 um east of
the centre.

.. code-block:: text

   D1: ss_100C_1v60 clk_core insertion: pass (late 2.847 to 3.443 ns, limit 3.5,
       latest u_chan_upper.u_tracker.write_index[7]$_DFFE_PP0P_/CLK, ...)
   D1: ss_100C_1v60 clk_scan insertion: pass (late 2.870 to 3.467 ns, limit 3.5, ...)
