Insertion delay judged late
===========================

The specification sets the insertion delay limits (3.5 ns, ``clk_fe``
3.0 ns) among the targets at ss with OCV, and the constraints derate every
cell and net by 5% early and late. The clock report judged the midway
arrival between the two, which cancels the derate. It now judges the late
arrival of each clock at its latest register clock pin and prints the early
arrival at that pin beside it (:doc:`../doc/measurements`, Clock report).
Skew is still taken on the midway arrivals.

Both configurations were built by the flow on 8 threads (``make eco``, then
``signoff run ... --only parasitics``, or ``--only
parasitics,slack,clocks,electrical`` for the last layouts) and measured by
``scripts/clock_report.py`` on that extraction, as ``make checks`` runs it.
The layouts are named here:

.. list-table::
   :header-rows: 1

   * - Layout
     - Configuration
     - Flow
   * - L0
     - block
     - as released in 1.4
   * - T1
     - block
     - L0 with the core root mux a ``mux2_8`` and the front-end scan pads
       0.25 ns short of the core's latest
   * - T2
     - block
     - T1 with a ``clkbuf_2`` at the scan pin, the padded branches 0.35 ns
       short of the latest, and up to 12 first-stage buffers beside a gate
   * - L1
     - block
     - T1 with a ``clkbuf_2`` at the scan pin and the padded branches
       0.35 ns short of the latest (the fix)
   * - T3
     - block
     - L1 with the padded branches 0.3 ns short
   * - T4
     - block
     - L1 with the second stage sized up to ``clkbuf_16`` behind
       first-stage nets longer than 1 mm
   * - L2
     - derivative
     - as released in 1.4
   * - L3
     - derivative
     - the flow of L1 (the derivative keeps its 0.2 ns branch margin)

L0 and L2 give the release run's clock figures to the last digit. Judged
late, ``clk_scan`` misses 3.5 ns in both, and the block's ``clk_core``
passes by 0.02 ns:

.. code-block:: text

   L0: ss_100C_1v60 shift: latest sink u_clk_rst.u_fe_reset.stage1/CLK: clkbuf_16 0.653, clkbuf_16 1.284,
       clkdlybuf4s50_1 2.237, clkbuf_1 2.396, mux2_4 2.771, clkbuf_16 3.180, clkbuf_4 3.620
   L0: ss_100C_1v60 clk_scan insertion: FAIL (late 3.148 to 3.622 ns, limit 3.5, ...)
   L0: ss_100C_1v60 clk_core insertion: pass (late 3.087 to 3.480 ns, limit 3.5,
       latest u_chan_lower.u_tracker.u_rotator.z_i[7]/CLK, early 3.149 ns there)
   L2: ss_100C_1v60 clk_scan insertion: FAIL (late 2.939 to 3.508 ns, limit 3.5,
       latest u_chan_lower.u_angle.sums[1][19]/CLK, early 3.174 ns there)

Cause
-----

Three things set the late figures.

The front-end scan pads aim at the core's latest register less a margin,
read on estimated wires. With a margin of 0.1 ns the block's front-end tree
landed 0.08 ns after the core's latest once extracted (3.622 against
3.541 ns in shift), and the derivative's 0.13 ns before it. Its latest
register, the front-end reset synchronizer, was the block's latest scan
sink.

In shift the core root mux saw ``clk_scan`` 0.06 ns after it sees
``clk_core`` in func. The scan pin drove the mux and the ``clkbuf_16`` of
the decoder and front-end scan branch, 15 fF against 4 fF on the
``clk_core`` pin, so the pin arrived at 0.064 ns instead of 0.020 ns with
twice the edge, and the mux at 0.491 ns instead of 0.431 ns.

The latest core register lies behind the channel gate in both
configurations, since the channel units fill the east half. In the block
its path at ss is the root mux (0.41 ns), a trunk buffer (0.53 ns and
0.10 ns of wire), the gate (0.70 ns, with a 0.47 ns edge from the trunk),
a first-stage buffer beside the gate that drives 0.345 pF of wire east
(0.67 ns), a second stage behind that 0.53 ns edge (0.57 ns) and the leaf
(0.37 ns). The ``mux2_4`` drove the four trunk buffers (0.034 pF) in
0.41 ns with a 0.19 ns edge into each of them.

Fix
---

The core root mux is a ``mux2_8``, which takes 0.35 ns with a 0.13 ns edge,
and each trunk buffer then takes 0.03 ns less. A ``clkbuf_2`` at the scan
pin drives the ``clkbuf_16`` of the decoder and front-end scan branch,
which is padded, so the pin arrives at 0.050 ns and the mux at 0.407 ns
(0.381 ns from ``clk_core``). The front-end scan pads aim 0.25 ns short of
the core's latest. In the block the padded branches aim 0.35 ns short of
the channel branch, because on T1, at 0.25 ns, the output status gate's
branch at the far end of a trunk (0.414 pF, 0.75 ns edge at its pad)
landed at 3.448 ns, past the channel branch at 3.425 ns. At 0.35 ns the
channel branch alone sets the insertion delay:

.. code-block:: text

   L1: ss_100C_1v60 shift: latest sink u_chan_lower.u_tracker.u_rotator.z_i[7]/CLK: mux2_8 0.407,
       clkbuf_16 0.911, sdlclkp_4 1.730, clkbuf_16 2.408, clkbuf_8 3.071, clkbuf_16 3.443
   L1: ss_100C_1v60 clk_scan insertion: pass (late 2.921 to 3.451 ns, limit 3.5, ...)
   L3: ss_100C_1v60 clk_scan insertion: pass (late 2.817 to 3.350 ns, limit 3.5, ...)

Ideas that were not kept
------------------------

T2 split the first stage further where a group stayed over its load bound
at eight buffers. The clock gate, a ``sdlclkp_4``, then drove 12 buffer
inputs (0.106 pF) in 0.83 ns instead of 0.70 ns, more than the lighter
first-stage nets gave back, and the channel branch reached 3.590 ns. The
estimates also halved other groups than the heaviest extracted ones. T3
gave no lower figure than L1 (3.442 and 3.471 ns) and a core to decoder
skew of 0.474 ns. T4 sized up 10 second-stage buffers and read 3.430 and
3.457 ns against L1's 3.424 and 3.451 ns, which is within what an
unchanged tree moves from one layout to the next. A move of the channel
gate toward its registers and a move of the clock pins were not tried,
because each lengthens the trunk that runs in search, where the block's
idle ratio is already past 18%.

Results
-------

Late insertion delay in ns at ss (``clk_scan`` in shift, the rest in func),
and the latest figure at tt and ff:

.. list-table::
   :header-rows: 1

   * - Clock
     - L0, block
     - L1, block
     - L2, derivative
     - L3, derivative
   * - ``clk_core``
     - 3.087 to 3.480
     - 2.894 to 3.424
     - 2.880 to 3.449
     - 2.794 to 3.327
   * - ``clk_dec``
     - 3.176 to 3.237
     - 2.989 to 3.050
     - 2.791 to 2.864
     - 2.763 to 2.871
   * - ``clk_fe`` (limit 3.0)
     - 1.819 to 2.042
     - 1.812 to 2.045
     - 1.740 to 1.796
     - 1.746 to 1.800
   * - ``clk_scan``
     - 3.148 to **3.622**
     - 2.921 to 3.451
     - 2.939 to **3.508**
     - 2.817 to 3.350
   * - ``clk_scan``, latest of core, decoder, front-end tree
     - 3.541, 3.475, 3.622
     - 3.451, 3.327, 3.327
     - 3.508, 3.245, 3.375
     - 3.350, 3.111, 3.061
   * - Latest at tt, ``clk_core``, ``clk_dec``, ``clk_fe``, ``clk_scan``
     - 1.900, 1.752, 1.115, 2.005
     - 1.888, 1.649, 1.118, 1.903
     - 1.913, 1.541, 0.993, 1.947
     - 1.864, 1.546, 0.998, 1.877
   * - Latest at ff, same order
     - 1.252, 1.160, 0.734, 1.327
     - 1.248, 1.093, 0.736, 1.258
     - 1.274, 1.008, 0.657, 1.295
     - 1.250, 1.010, 0.659, 1.258

The other clock figures, timing and the idle ratio. The slack and slew of
L0 and L2 are the release run's, whose clock figures L0 and L2 repeat; those
of L1 and L3 come from ``signoff run ... --only
parasitics,slack,clocks,electrical``, which passed on both.

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - L0
     - L1
     - L2
     - L3
   * - Skew ``clk_core``, ``clk_dec``, ``clk_fe`` at ss (0.6 ns)
     - 0.375, 0.058, 0.213
     - 0.504, 0.058, 0.222
     - 0.542, 0.069, 0.053
     - 0.508, 0.103, 0.051
   * - Skew ``clk_scan`` over the trees, ss / tt / ff (0.6 ns)
     - 0.452 / 0.292 / 0.209
     - 0.504 / 0.286 / 0.193
     - 0.542 / 0.340 / 0.239
     - 0.507 / 0.319 / 0.231
   * - Skew ``clk_core`` to ``clk_dec`` at the output port, ss (0.6 ns)
     - 0.289
     - 0.411
     - 0.454
     - 0.366
   * - Clock-pin slew at tt (150 ps)
     - 139.9
     - 139.6
     - 134.7
     - 134.1
   * - Setup slack ``func`` / ``shift``, ss
     - +0.809 / +10.221
     - +0.942 / +10.473
     - +0.602 / +10.312
     - +0.334 / +8.717
   * - Hold slack ``func``, ss / tt / ff
     - +0.441 / +0.216 / +0.109
     - +0.380 / +0.211 / +0.104
     - +0.370 / +0.201 / +0.099
     - +0.310 / +0.199 / +0.107
   * - Idle ratio at tt / ss (18%)
     - 16.5% / **18.08%** (3.865 over 21.373 mW)
     - 16.4% / **18.07%** (3.854 over 21.328 mW)
     - 15.6% / 17.14% (3.727 over 21.748 mW)
     - 15.6% / 17.12% (3.716 over 21.705 mW)

The block's skew rose by 0.13 ns, because its padded branches now sit
further below the channel branch. The derivative's setup slack at ss fell
to +0.334 ns on a path inside the upper channel unit
(``u_chan_upper.track_held[0]`` to
``u_chan_upper.u_tracker.store_write_data[15]``), whose two registers
both lie behind the channel gate. The path was not analysed further. The block's idle ratio at ss stays a miss, 0.01 points lower
than before. The project's checks (``make checks``) passed on L1 but for
that ratio, and on L3.

Open and not checked
--------------------

Shift leaves the block 0.049 ns under the limit and func 0.076 ns. A copy
of L1's flow that only added queries to the tree script, and changed no
cell choice, read 0.021 ns later, so the block's margin in shift is about
twice what a layout moves by chance. The derivative keeps 0.150 and
0.173 ns. The flow changes have not been run on
the RTL of the next release. DRC, LVS and the rest of the whole sign-off
were not run on L1 or L3, nor were the hand-off views written.
