First clock tree
================

The placed block (``runs/first_placement.rst``) was taken through the clock
tree stage with ``make cts``. ``flow/cts.tcl`` lays the ``clk_core`` trunk
from the pin in the south channel to the root mux in the middle of the band,
puts a root buffer after the mux and gives the trunk a rule of twice the
width and spacing. The tree builder then works below it, and
``flow/hooks/post_cts.tcl`` reads the constraints again, repairs setup and
hold and legalizes. Latencies below are at the slow corner on estimated
wires.

Scan stitching stopped the placement
------------------------------------

The first try did not reach the tree. New RTL had been synthesized, and the
timing-driven global placement buffered the output of a reset synchronizer's
first stage, so the stitcher found no flip-flop on that net:

.. code-block:: text

   Error: global_place.tcl, 78 scan: synchronizer stage u_clk_rst.u_fe_reset.stage1$_DFF_PN0_ feeds no scan flip-flop

``flow/scan_stitch.tcl`` now follows buffers from the first stage to the
flip-flop that it feeds, and the pairs stay adjacent in their chains as
before.

Scan paths between unrelated trees
----------------------------------

Placement timing showed two misses that no layout can mend. The chains join
the ``clk_fe`` tree to ``clk_core`` and ``clk_dec`` through lockup latches,
and the layout constraints, which leave ``scan_en`` free, timed these scan
data pins between functional clocks with no common period:

.. code-block:: text

   u_clk_rst.u_fe_reset.stage1$_DFF_PN0_/SCD (sky130_fd_sc_hd__sdfrtp_1) 6965.41 6970.37   -4.96 (VIOLATED)
   u_output.u_port_reset.stage1$_DFF_PN0_/SCD (sky130_fd_sc_hd__sdfrtp_1) 4322.66 4325.47   -2.80 (VIOLATED)

No functional path runs from ``clk_core`` to ``clk_fe`` or between ``clk_fe``
and ``clk_dec``, and shift uses ``clk_scan`` alone, so
``constraints/pennon_ofdm_flow.sdc`` now declares those three clock pairs
false. The mode constraints are unchanged by this.

Tree depth and the decoder tree
-------------------------------

The first tree was built from a three-buffer trunk at 450 um spacing, with
leaf clusters of 24 sinks and 60 um:

.. list-table::
   :header-rows: 1

   * - Clock
     - Latency (ns)
     - Depth (cells)
   * - ``clk_core``
     - 4.96 to 5.22
     - 14 to 17
   * - ``clk_dec``
     - 2.79 to 2.80
     - 8 to 9
   * - ``clk_fe``
     - 2.94 to 3.04
     - 8 to 9

Two faults follow. The core tree is deep, because each gated unit has a root
gate and then local gates, each with a subtree of five or six levels, and
the builder pads every other branch to the deepest one. And the decoder tree
reached the output port about 2.5 ns before the core side, where data
crosses both ways without synchronizers.

The trunk was cut to two buffers 700 um apart, which the builder's own
buffering from the port had shown to be faster, and the leaf clusters were
raised to 32 sinks within 120 um. ``post_cts.tcl`` then adds ``clkbuf_2``
cells ahead of the ``clk_dec`` root mux until the mean latency of the
``clk_dec`` registers is within 0.15 ns of the core registers of
``u_output``. Twelve such cells closed the gap at both corners:

.. code-block:: text

   cts: core side of the output port 1.931 ns later than clk_dec after 0 pads
   cts: core side of the output port 0.113 ns later than clk_dec after 12 pads
   cts: at slow clk_core 4.772 ns and clk_dec 4.659 ns at the output port
   cts: at fast clk_core 1.848 ns and clk_dec 1.730 ns at the output port

.. list-table::
   :header-rows: 1

   * - Tree
     - ``clk_core`` latency (ns)
     - Core side against ``clk_dec`` at the output port (ns)
     - Setup slack after repair (ns)
     - Hold slack after repair (ns)
   * - Three-buffer trunk, clusters of 24
     - 4.96 to 5.22
     - +2.5
     - +0.82
     - +0.10
   * - Two-buffer trunk, clusters of 32, decoder padded
     - 3.72 to 3.97
     - +0.11 (slow), +0.12 (fast)
     - +0.19
     - +0.10

Hold slack is the repair margin (``HOLD_SLACK_MARGIN`` 0.1 ns) at both
corners. The repair added 200 hold buffers here.

Not solved
----------

The core tree stays over the 3.5 ns insertion limit. About 1.5 ns is spent
before the root gates (trunk, mux and root buffer over 1.4 mm), and the two
gating levels with their subtrees take the rest. Larger clusters and strong
buffers only did not shorten it. The routed figures are in
``runs/first_route.rst``.
