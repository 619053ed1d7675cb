Clock trees built in cells
==========================

The layouts up to commit f669653 missed the insertion delay limit of 3.5 ns at
ss_100C_1v60. ``clk_core`` reached its registers 4.51 to 4.72 ns after the
pin (``runs/third_signoff.rst``), and every earlier attempt
(``runs/first_clock_tree.rst``, ``runs/insertion_delay.rst``) changed a
setting of the tree builder and kept 13 to 16 cells on the core path. This
attempt changes the structure. ``flow/cts.tcl`` builds every tree in cells,
and the tree builder only keeps it. Each version was first judged on a copy
of the flow in its own build folder, then rebuilt on main and timed by the
sign-off command's ``slack``, ``electrical`` and, from the third version on,
``clocks`` checks. The final version is that of commit 3ea5721.

Cause
-----

The latest core register of the reference layout sat behind 13 cells (clock
tree DEF, estimated wires, ns):

.. code-block:: text

   clkbuf_0_clk_core            clkbuf_16   0.217   port buffer
   clk_core_trunk_0             clkbuf_16   0.387   700 um of trunk
   clk_core_trunk_1             clkbuf_16   0.481   660 um to the mux
   u_clk_rst.u_core_mux.u_cell  mux2_2      0.425   in the middle of the core
   clk_core_root                clkbuf_16   0.356
   clkbuf_leaf_0__0890_         clkbuf_16   0.372   drives the four root gates
   u_gate_channel.u_cell        sdlclkp_1   0.364
   clkbuf_0__0891_ ... leaf     6 cells     2.64    binary tree below the gate

Each cell costs 0.35 to 0.48 ns at ss whatever it drives, because a clock
buffer's own delay there is 0.17 to 0.26 ns and its input slew adds the
rest. The limit therefore sets a count of cells, about eight, and not a
length of wire.

Structure
---------

The core root mux is fixed in the first row beside the ``clk_core`` pin.
Four trunk buffers beside it each drive a group of gates on a rule of twice
the width and spacing: the four root gates in the middle of the core, the 13
local gates of the always-on units, and one buffer that stands in for a gate
in front of the 74 always-on registers. Below every gate the script puts
exactly three stages: buffers beside the gate (one to eight, so that the
gate drives only short wire), a middle stage split until each buffer
drives under 0.15 pF, and leaves of at most 24 loads. Every clock gate is
sized to ``sdlclkp_4`` and every root mux to ``mux2_4`` by the flow. The
decoder and front-end muxes move to the centre of their registers, and a
``clkbuf_16`` at each pin drives the wire to them.

A leaf estimated over 0.18 pF (the front end's, those with SRAM clock pins,
the always-on stand-in's) is halved again, to keep clock pins under 150 ps
of slew at tt.

Small branches have the same cells as large ones but lighter loads, so they
arrive up to 1.5 ns early. After legalization the script measures every
branch on estimated wires, puts delay cells ahead of early gates and then
ahead of early leaf buffers, in rounds. Padded branches aim 0.1 ns short of
the latest one, because delay cells read slower on extracted wires than on
the estimates. The same rounds pad the decoder's registers to its read gate,
and the scan clock's input of the front-end mux to within 0.3 ns of the
latest core register on ``clk_scan``, which keeps the front-end registers
near the scan clock's mean arrival in shift.

.. list-table:: Latest core register on the layout of commit 3f25194,
   ss_100C_1v60, sign-off extraction, early derate of a capture path (ns)
   :header-rows: 1

   * - Cell
     - Type
     - Load (pF)
     - Delay
   * - ``u_clk_rst.u_core_mux.u_cell``
     - ``mux2_4``
     - 0.034
     - 0.371
   * - ``clk_core_trunk_0``
     - ``clkbuf_16``
     - 0.316
     - 0.527
   * - three delay cells
     - ``clkdlybuf4s25_1``, 2 ``clkbuf_1``
     - 0.003 to 0.006
     - 1.013
   * - ``u_select.u_line_gate.u_cell``
     - ``sdlclkp_4``
     - 0.009
     - 0.308
   * - first stage
     - ``clkbuf_16``
     - 0.051
     - 0.256
   * - middle stage
     - ``clkbuf_16``
     - 0.131
     - 0.350
   * - leaf
     - ``clkbuf_16``
     - 0.083
     - 0.350

That register is late because of its branch's delay cells. The branch that
set the padding target has none: the channel branch reaches
``u_chan_lower.u_tracker.fresh_read_address[2]`` through the mux (0.371),
a trunk buffer (0.469), the gate driving eight first-stage buffers (0.751),
and the three stages (0.529, 0.441 and 0.309), 2.89 ns in all.

Results
-------

.. list-table:: ``scripts/clock_report.py`` at ss_100C_1v60 (ns)
   :header-rows: 1

   * - Layout
     - Parasitics
     - ``clk_core``
     - ``clk_dec``
     - ``clk_fe``
     - Core skew
   * - Reference, clock tree stage
     - estimated
     - 4.843 to 5.081
     - 4.928 to 4.941
     - 3.027 to 3.091
     - 0.238
   * - Reference, routed
     - sign-off extraction
     - 4.508 to 4.719
     - 4.631 to 4.641
     - 2.600 to 2.670
     - 0.212
   * - Cells, clock tree stage
     - estimated
     - 3.274 to 3.572
     - 3.191 to 3.450
     - 2.003 to 2.316
     - 0.298
   * - Cells, routed, commit 3f25194
     - sign-off extraction
     - 3.045 to 3.370
     - 2.923 to 3.106
     - 1.737 to 2.019
     - 0.325
   * - Cells, leaves bounded at 0.13 pF, commit 9bdbe27
     - sign-off extraction
     - 3.076 to 3.566
     - 3.066 to 3.244
     - 1.820 to 2.024
     - 0.489
   * - Cells, final, commit 3ea5721
     - sign-off extraction
     - 3.019 to 3.379
     - 2.918 to 3.101
     - 1.811 to 2.004
     - 0.360

On the final layout the sign-off command's ``clocks``, ``slack`` and
``electrical`` checks passed (16 of 16, 45 of 45 and 19 of 19 items), with
setup slack +0.871 ns and hold slack +0.102 ns over both modes and every
corner, and clock-pin slew 124 ps at tt at worst. The project's clock report
passed all 45 of its checks at ss, tt and ff, including skew between
``clk_core`` and ``clk_dec`` at the output port (0.331 ns at ss) and the SRAM
read-data margin. The insertion figures are midway arrivals between the
early and late derates. Taken with the 5% late derate, the latest core
register reads about 5% more. The whole sign-off and the remaining own checks
run in the release run (``runs/release_run.rst``).

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 323 s
   PASS  slack        45 of 45 items passed, 198 s
   PASS  electrical   19 of 19 items passed, 197 s
   figures: period_ns=12.215 setup_slack_ns=0.87074 hold_slack_ns=0.10168
   clock_report: ss_100C_1v60 clk_core insertion: pass (3.019 to 3.379 ns, limit 3.5)

Steps that failed on the way
----------------------------

* With the stock tree settings still passed to the tree builder, it built
  its own tree on top of the script's (CTS-0018) and the core path grew to
  15 cells. The tree builder now only keeps the trees (``CTS_TOOL_ARGS`` in
  ``tools/tools.mk``).
* A gate driving eight buffers spread over its branch took 1.45 ns at
  0.39 pF. The first stage now stands beside the gate.
* Splitting every stage evenly until the heaviest group fitted turned the
  channel branch into 1,024 leaves. Groups are now halved one at a time.
* Padding by the cells' nominal delays overshot by up to 0.5 ns, because a
  delay cell's slow edge also slows the gate after it. Each round now adds at
  most one cell per input, and only where the input is early by a generous
  estimate of that cell's delay.
* With the mux fixed in the floorplan, ``cut_rows`` left row 0 whole under
  the macro halos and detailed placement failed (DPL-0033). The mux is now
  placed by the tap hook after the rows are cut.
* The decoder mux, left where placement put it, drove 0.38 pF for 1.79 ns.
  The decoder and front-end muxes now move to their registers.
* Global routing overflowed one vertical edge by one track in the FFT
  multiplier (1359, 849), where the delay cells added to the density. The
  met2 reserve went from 0.3 to 0.25, and no edge overflowed. The stopped
  run had +0.52 ns of setup after the tree.
* With the decoder's pads ahead of its mux, shift-mode output hold at the
  decoder port failed at tt and ff (-0.049 and -0.068 ns), because only
  ``clk_dec`` was delayed and the port counts from the scan clock's mean
  arrival. That layout had +0.794 ns of setup in the same run. The pads now
  stand behind the mux.
* The review of the change (design review, cases C1 to C6) found two
  more sign-off misses on the first routed layouts. 198 register clock pins
  broke 150 ps of slew at tt (283 ps at worst), because leaves were split by
  count alone, and the front-end registers saw ``clk_scan`` 1.68 ns before its
  mean arrival in shift, over the 1.2 ns port bound. Bounding every leaf at
  0.13 pF fixed the slew but slowed the channel branch through its middle
  stage, and the padded branches then ended at 3.566 ns (sign-off
  ``slack`` on that layout: setup +0.697 ns, hold +0.111 ns). Only leaves over
  0.18 pF are halved now, and the padding aims 0.1 ns short of the latest
  branch.
* A trunk rule of double spacing at single width read 0.09 ns later on the
  estimates and left +0.009 ns of setup after routing on the flow's own
  extraction, so the trunk keeps double width and spacing.

The front-end clock
-------------------

``clk_fe`` came out 0.4 to 0.6 ns later in the first attempt, where only the
``clk_scan`` pin had moved. The tree builder balances the branches behind
gates and muxes against the rest of a tree, and ``clk_scan`` enters all three
root muxes, so it padded the front-end tree toward the core tree through
the scan clock. The reference log shows 25 buffers and a path depth of 7 for
the 128 front-end registers, where three stages serve. This explanation comes
from the tree builder's documented balancing and its log. It was not
reproduced by a separate run. The scan clock now has one buffer at its pin
and one beside each of the other two muxes, and no balancing, because the
chains cross trees through lockup latches. ``clk_fe`` reads 1.74 to 2.02 ns
against 3.0 ns.
