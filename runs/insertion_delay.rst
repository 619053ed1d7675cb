Core insertion delay
====================

The routed layout of ``runs/first_signoff_slack.rst`` meets skew and timing,
but ``clk_core`` reaches its registers 4.51 to 4.73 ns after the pin at the
slow corner, and ``clk_dec``, which is padded to the core side of the output
port, 4.62 ns. The limit is 3.5 ns. Three changes were tried against it on
copies of the flow, each judged at the clock tree stage and, where it got
there, at routing. None reached the limit, so the flow in the repository is
unchanged.

Every figure below is at ss_100C_1v60 with the 5% derates, from
``scripts/clock_report.py`` on the clock tree DEF with parasitics estimated
from placement. These estimates read about 0.35 ns later than sign-off's
extraction (the reference tree measures 5.08 ns here against 4.73 ns in
sign-off), so you should compare the rows with each other and not with the
limit.

Where the time goes
-------------------

A register of the channel unit, among the latest of the reference layout,
sits at the end of this clock path (clock tree DEF, estimated wires, rising
edge, cell delays in ns):

.. code-block:: text

   clkbuf_0_clk_core            clkbuf_16   0.217   tree builder's buffer on the port
   clk_core_trunk_0             clkbuf_16   0.387   drives 700 um of trunk
   clk_core_trunk_1             clkbuf_16   0.481   drives 660 um to the mux
   u_clk_rst.u_core_mux.u_cell  mux2_2      0.425
   clk_core_root                clkbuf_16   0.356
   clkbuf_leaf_0__0890_         clkbuf_16   0.372   drives the four root gates
   u_gate_channel.u_cell        sdlclkp_1   0.364
   clkbuf_0__0891_ ... leaf     6 cells     2.64    levels 0, 2, 3, 4, 5 and leaf

About 1.9 ns is spent before the root gates. Below each gate the tree builder
builds a binary tree of five levels and a leaf, each cell driving 0.08 to
0.18 pF of wire for 0.40 to 0.50 ns. The always-on branch is shallower by
nature and is padded to the gated ones with single-fanout buffers
(``clkbuf_7_0_0``, ``clkbuf_8_0_0`` and ``clkbuf_9_0_0`` on the path to
``u_select.count[4]``), so the depth of the gated subtrees sets the latency
of the whole tree.

First attempt: a straight trunk
-------------------------------

The pins ``clk_core`` and ``clk_scan`` were moved to the channel between the
lower FFT banks (about 1597 um), the root mux and the four gates were fixed
directly above it in the middle of the band, and the trunk was laid straight
north with a ``clkbuf_16`` at the pin and another every 480 um. The clock
tree hook then removed the buffer that the tree builder puts on the
``clk_core`` port, since the first trunk buffer already stands at the pin.
Of the two south channels, this one lies nearer the middle of the
registers' spread (66 to 2780 um), while the register count's centre of mass
(1256, 980) lies between the two.

.. code-block:: text

   cts: trunk buffer clk_core_trunk_04923 at 1593.21 15.5
   cts: trunk buffer clk_core_trunk_14924 at 1593.21 495.5
   cts: removed clkbuf_0_clk_core (sky130_fd_sc_hd__clkbuf_16) from the clk_core port
   [INFO CTS-0901]  Latency 4628.5 - 4869.7 ps, skew 241.2 ps

The worst register came only 0.05 ns earlier (5.081 to 5.036 ns). With the
root 160 um further east, the correlator's 3,200 registers at the west end
are further away, and the tree builder reports its last register 2.91 ns
behind a gate against 2.75 ns before (CTS-0927), so the subtrees took back
what the shorter trunk and the removed port buffer gave. ``clk_fe``, which was not touched, came out
0.4 ns later, and the global router left one overflowing edge in
``u_chan_upper.u_tracker.u_rotator`` at (1887, 1231), so the stage stopped
before detailed routing.

Placement also failed once on the way. Timing-driven placement put an
inverter pair behind a synchronizer's first stage, which the scan stitcher
did not follow (``scan: synchronizer stage
u_frame.u_fe_reset_sync.stage1$_DFF_PP1_ feeds no scan flip-flop``). In the
copy of ``flow/scan_stitch.tcl`` it follows inverters as it does buffers.

Second attempt: larger leaf clusters
------------------------------------

On top of the first attempt, leaf clusters were raised from 32 sinks within
120 um to 64 sinks within 200 um, so that fewer leaves feed each gated
subtree. The sink slew bound still holds the leaves (LPN-0154 reports a
152 ps aim and 64 pins).

.. code-block:: text

   [INFO CTS-0018]     Created 953 clock buffers.
   [INFO CTS-0102]  Path depth 12 - 14
   [INFO CTS-0901]  Latency 4321.9 - 4543.3 ps, skew 221.4 ps
   cts: at slow clk_core 4.165 ns and clk_dec 4.055 ns at the output port

The path depth fell from 13 to 16 cells to 12 to 14, the tree lost 350
buffers, and the worst register came 0.39 ns earlier. The layout routed with no
overflow and no detailed-routing violation. ``clk_fe`` grew once more.

Results
-------

.. list-table:: Clock tree stage, ss_100C_1v60, estimated wires (ns)
   :header-rows: 1

   * - Run
     - ``clk_core``
     - ``clk_dec``
     - ``clk_fe``
     - Core skew
     - Core to decoder skew
     - Setup WNS
     - Hold WNS
     - Overflow
   * - Reference
     - 4.843 to 5.081
     - 4.928 to 4.941
     - 3.027 to 3.091
     - 0.238
     - 0.094
     - +0.39
     - +0.10
     - 0
   * - Straight trunk
     - 4.745 to 5.036
     - 4.930 to 4.952
     - 3.424 to 3.492
     - 0.291
     - 0.108
     - +0.38
     - +0.10
     - 1, stopped
   * - Straight trunk, clusters of 64
     - 4.426 to 4.645
     - 4.410 to 4.432
     - 3.587 to 3.692
     - 0.219
     - 0.191
     - +0.37 (+0.29 global routes)
     - +0.10 (+0.12 global routes)
     - 0

Later trials at the clock tree stage
------------------------------------

Three more trials were run on copies of the flow from the routed layout of
commit f669653, judged by the tree builder's report (CTS-0901, estimated
wires) and by the clock tree hook's mean latency at the output port. The
reference tree reads 4,546 to 4,748 ps there, with a path depth of 13 to 16
cells and 1,208 buffers.

.. list-table::
   :header-rows: 1

   * - Trial
     - Latency (ps)
     - Depth
     - Output port, slow (ns)
   * - Reference
     - 4,546 to 4,748
     - 13 to 16
     - 4.578
   * - One trunk buffer for the whole 1.4 mm, the port buffer removed,
       leaf clusters of 64 within 200 um
     - 5,075 to 5,230
     - 14 to 17
     - 5.098
   * - Non-default rule on the upper half of the tree, slew aim scaled by 2
     - 4,546 to 4,748
     - 13 to 16
     - not run
   * - Non-default rule on the upper half of the tree
     - 4,546 to 4,748
     - 13 to 16
     - not run

With one trunk buffer the tree builder put a buffer of its own on the long
trunk net (``clkbuf_0_clk_core_trunk_04828``), so the trunk kept its cell
count. The tree under the root then grew by a level, and the whole tree came
0.5 ns later. The rule and the slew aim left the tree exactly as it was.

The timing path of the latest channel register in the reference shows where
the time goes. It crosses 2.4 ns of cells before the tree below the channel
gate (port buffer, two trunk buffers, the root mux, the root buffer, the
buffer that drives the four gates and the gate), then six cells of 0.34 to
0.40 ns each below the gate. Each cell costs about 0.35 ns at the slow corner
whatever it drives, so the limit needs about three cells fewer on every path.
The always-on branch is padded to the gated ones, so a shorter path to one
branch alone gains nothing.

Open
----

The limit is still missed at the slow corner. Less the 0.35 ns by which
these estimates read late, the second attempt would stand near 4.3 ns,
0.8 ns over. What remains is the depth of the gated subtrees (five or six
cells of 0.4 to 0.5 ns below each root gate, with the always-on branch padded
to them) and the chain before the gates: trunk, mux, root buffer and the
buffer that drives the gates. A third attempt was not made.

The growth of ``clk_fe`` was not explained. It has to be understood before
either change can land, because ``clk_fe`` passed its 3.0 ns limit in
sign-off (2.68 ns) and now reads 0.5 to 0.6 ns later here. The change of the
``clk_scan`` pin, which the tree builder balances at the three root muxes, is
the first suspect.

The second attempt was not taken through fill, extraction or the sign-off
command, and no attempt was measured at the typical or fast corner. The
moved pins also differ from the pin table of ``doc/floorplan.rst``, which
would have to follow them.
