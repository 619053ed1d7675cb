Layouts of the release 1.6 sources
==================================

Release 1.6 repairs design review T8 and T9 and adds the splitters' clock
gates that bring the block's idle ratio at ss under 18%. Each layout below
was built with ``make eco`` on 8 threads, extracted and timed with
``signoff run ... --only parasitics,slack,clocks``, and measured with
``make checks``. The layouts of commit 751a22c are the release layouts: the
whole sign-offs of ``runs/release_run_1_6.rst`` rebuild them from a clean
clone.

.. list-table::
   :header-rows: 1

   * - Layout
     - Configuration
     - Sources
   * - S1
     - block
     - commit 3895d9c: the 1.5 sources with the accumulator and sample gates
       in every splitter
   * - P1
     - block
     - the 1.5 sources (commit 65eab1a) with a clock gate on the output
       port's core half, a trial kept as ``runs/output_port_gate_trial.patch``
   * - L1
     - block
     - commit 2be04f5: T8, T9 and the splitter gates
   * - L2
     - block
     - commit 751a22c: L1 with the channel gate on a trunk buffer of its own
   * - D1
     - derivative
     - commit 2be04f5, and the same routed DEF from commit 751a22c

Idle ratio
----------

The splitters are most of the search power, and both of the block's
splitters clocked their accumulators and sample registers on all 21 edges
of each burst. S1 gives every splitter the derivative's two extra gates and
takes the block from 18.2% to 16.3% at ss. P1 gated the output port's 25
free-running core registers instead and gave 17.2%. It changes the clocking
of a unit whose resets were repaired in release 1.5, and S1 alone meets the
limit with margin, so P1 was left out.

.. code-block:: text

   S1: idle_power: idle ratio at ss: pass (search 3.405 mW over decode 20.889 mW, 16.3%, limit 18%)
   P1: idle_power: idle ratio at ss: pass (search 3.647 mW over decode 21.159 mW, 17.2%, limit 18%)
   L2: idle_power: idle ratio at ss: pass (search 3.473 mW over decode 20.979 mW, 16.6%, limit 18%)
   D1: idle_power: idle ratio at ss: pass (search 3.399 mW over decode 21.321 mW, 15.9%, limit 18%)

Channel branch
--------------

L1 missed the insertion delay by 0.026 ns. The four new splitter gates hang
on the core trunk, so the root had 23 gates on four trunk buffers, and the
one that drove the channel gate carried five other loads. Its stage took
0.561 ns instead of the 0.504 ns of the 1.5 release layout, and the gate
0.870 ns behind the slower edge:

.. code-block:: text

   L1: ss_100C_1v60 shift: latest sink u_chan_upper.u_tracker.store_write_data[8]$_DFFE_PP_/CLK: mux2_8 0.407,
       clkbuf_16 0.968, sdlclkp_4 1.838, clkbuf_16 2.527, clkbuf_8 3.181, clkbuf_16 3.550
   L1: ss_100C_1v60 clk_core insertion: FAIL (late 2.941 to 3.526 ns, limit 3.5, ...)

``flow/cts.tcl`` now gives each gate named in ``CTS_TRUNK_ALONE`` a trunk
buffer of its own, and the block names its channel gate, so the root mux
drives five trunk buffers. The padded branches still aim 0.35 ns short of
the channel branch. The derivative names no gate, and its routed DEF from
751a22c equals that of 2be04f5 (SHA-256 ``e250ccf7eba332a5...``).

.. code-block:: text

   L2: cts: trunk 4 drives 1 gates
   L2: ss_100C_1v60 clk_core insertion: pass (late 2.798 to 3.318 ns, limit 3.5, ...)
   L2: ss_100C_1v60 clk_scan insertion: pass (late 2.823 to 3.343 ns, limit 3.5, ...)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - S1
     - L1
     - L2
     - D1
   * - Setup, ss (0 ns)
     - +0.444
     - +0.584
     - +0.381
     - +0.618
   * - Hold, worst corner (0 ns)
     - +0.098
     - +0.100
     - +0.092
     - +0.114
   * - Late insertion at ss, ``clk_core`` (3.5 ns)
     - not measured
     - **3.526 (miss)**
     - 2.798 to 3.318
     - 2.750 to 3.343
   * - Late insertion at ss, ``clk_scan`` in shift (3.5 ns)
     - not measured
     - **3.553 (miss)**
     - 2.823 to 3.343
     - 2.774 to 3.366
   * - Skew at ss, ``clk_core`` (0.6 ns)
     - not measured
     - 0.557
     - 0.495
     - 0.564
   * - Skew ``clk_core`` to ``clk_dec`` at the port, ss (0.6 ns)
     - not measured
     - 0.534
     - 0.361
     - 0.263
   * - Idle ratio, tt / ss (18%)
     - 14.6% / 16.3%
     - 14.8% / 16.5%
     - 14.9% / 16.6%
     - 14.4% / 15.9%
   * - Hold buffers (8%)
     - not measured
     - not read
     - 0.13%
     - 0.19%

Every other own check of L2 and D1 passed (``make checks``: utilization,
pin sides, the clock report's 51 and 45 items, hold buffers, the
four-state check, the shift simulation, idle power). S1 was measured for
its idle ratio and slack only, and P1 by the trial's own run in a work tree
(setup +0.228 ns, ``clk_core`` skew 0.572 ns), which did not run the
whole sign-off.
