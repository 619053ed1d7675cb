First synthesis
===============

This is the first synthesis of the full RTL with two FFT engines, at the slow
corner (ss, 1.60 V, 100 C) against the layout constraints, with 5% derates and
3% setup uncertainty. Units were still landing while it ran, so later
synthesis will move the counts by a few percent. Synthesis took 25 s on 8
threads (``make synth``).

Result
------

Synthesis gave 51,785 cells, 9,697 of them flip-flops, and 2.258 mm2 of area.
Its own layout estimate put the worst path 0.17 ns past 12.215 ns.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - ``u_chan_lower``
     - 9,937
     - 1,268
   * - ``u_chan_upper``
     - 9,937
     - 1,268
   * - ``u_fft[0]``
     - 6,421
     - 1,026
   * - ``u_fft[1]``
     - 6,381
     - 1,026
   * - ``u_correlator``
     - 4,542
     - 1,473
   * - ``u_canceller``
     - 4,302
     - 767
   * - ``u_split_lower``
     - 3,700
     - 703
   * - ``u_split_upper``
     - 3,688
     - 703
   * - ``u_output``
     - 1,350
     - 742
   * - ``u_config``
     - 521
     - 136
   * - ``u_select``
     - 416
     - 361
   * - ``u_fe_rx``
     - 146
     - 125
   * - ``u_frame``
     - 97
     - 76
   * - ``u_control``
     - 76
     - 19
   * - ``u_clk_rst``
     - 11
     - 4
   * - top level (port buffers, ties)
     - 260
     - 0
   * - Total, with the 8 macros
     - 51,785
     - 9,697

Standard-cell area is 0.545 mm2 (2.258 mm2 less 1.713 mm2 of macros).

The flip-flops behind each branch of the clock trees were counted on the
floorplan (``make flow-branches``), following each clock pin back through
local gates to its root.

.. list-table::
   :header-rows: 1

   * - Branch
     - Flip-flops
   * - Root gate ``canceller``
     - 767
   * - Root gate ``fft0``
     - 1,026
   * - Root gate ``fft1``
     - 1,026
   * - Root gate ``channel``
     - 2,536
   * - Core always on, behind local gates
     - 4,096
   * - Core always on, free running
     - 73
   * - ``clk_dec``, behind local gates
     - 38
   * - ``clk_dec``, free running
     - 8
   * - ``clk_fe``
     - 127

Findings
--------

The count is 36% above the plan's 38,000 cells, mostly in the channel units
(9,900 each against 3,500 planned), and the placed design holds about 54,000
cells with taps left out. That is inside the 76,000-cell ceiling but changes
the core size, which the floorplan now derives from this run. Whether
``FFT_ENGINES`` should drop to 1 is a decision for the plan, since one engine
saves about 6,400 cells and two macros.

Only 73 core flip-flops see every clock edge outside the root gates, against
5,355 behind them. The 4,096 behind local gates in the always-on branch set
the idle ratio, which only the workload run can measure.

The latest path of the estimate is the front-end toggle into its core
synchronizer, which the constraints bound at 12.215 ns. It shows 7.2 ns of
slack after placement, so the miss is in the estimate only.
