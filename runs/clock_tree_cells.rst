Clock trees built in cells
==========================

The layouts up to commit f669653 missed the insertion delay limit of 3.5 ns at
ss_100C_1v60. ``clk_core`` reached its registers 4.51 to 4.72 ns after the
pin (``runs/third_signoff.rst``), and every earlier attempt
(``runs/first_clock_tree.rst``, ``runs/insertion_delay.rst``) changed a
setting of the tree builder and kept 13 to 16 cells on the core path. This
attempt changes the structure. ``flow/cts.tcl`` builds every tree in cells,
and the tree builder only keeps it. The result was first judged on a copy of
the flow in its own build folder, then rebuilt from the scripts of commit 3f25194 and
timed by the sign-off command's ``slack`` and ``electrical`` checks.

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

Small branches have the same cells as large ones but lighter loads, so they
arrive up to 1.4 ns early. After legalization the script measures every
branch on estimated wires, puts delay cells ahead of early gates and then
ahead of early leaf buffers, in rounds, and never pads an input past the
latest one. On this layout that took 31 cells at the gates and 437 at the
leaves.

.. list-table:: Latest core register, ss_100C_1v60, sign-off extraction,
   late derate (ns)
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
   * - Cells, routed
     - sign-off extraction
     - 3.045 to 3.370
     - 2.923 to 3.106
     - 1.737 to 2.019
     - 0.325

The sign-off command's ``slack`` and ``electrical`` checks on the routed
layout passed (45 of 45 and 19 of 19 items), with setup slack +0.765 ns and
hold slack +0.080 ns over both modes and every corner. The project's clock
report passed all 45 of its checks at ss, tt and ff, including skew between
``clk_core`` and ``clk_dec`` at the output port (0.309 ns at ss) and the SRAM
read-data margin. The whole sign-off and the remaining own checks run in the
release run (``runs/release_run.rst``).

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
  met2 reserve went from 0.3 to 0.25, and no edge overflowed.
* With the decoder's pads ahead of its mux, shift-mode output hold at the
  decoder port failed at tt and ff (-0.049 and -0.068 ns), because only
  ``clk_dec`` was delayed and the port counts from the scan clock's mean
  arrival. The pads now stand behind the mux.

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
