Layouts of release 1.4
======================

Release 1.4 changes the RTL of both configurations (the FFT engine's hold
count after a reset, design review D2), adds spare cell clusters after
global placement, and changes the clock tree stage: the derivative's
channel gate stands beside the root again and drives a trunk stage, the
front-end leaves are padded, and the decoder mux pad loop takes back a move
that widens the output port gap (D4). This record gives each layout that
decided something, the clock tree stage that built it, and its figures.

Every layout was built by the flow on 8 threads (``make eco``, with the
configuration's settings or the overrides named in its row). The clock
report and the idle ratio come from ``scripts/clock_report.py`` and
``scripts/idle_power.py`` on the sign-off command's extraction
(``signoff run ... --only parasitics``), as ``make checks`` runs them.
Figures are at ss unless named. "Margin" is ``CTS_BRANCH_MARGIN``, "trunk
stage" is ``CTS_TRUNK_STAGE`` on the channel gate.

Derivative
----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 45 20

   * - Layout
     - Change
     - Result
     - Clock tree stage
   * - D1
     - Release 1.3's tree (channel gate 560 um east), D2 RTL, no spares
     - Channel branch 3.429 ns and ``fft0`` 3.401 ns before padding on the
       tree script's estimates. Routed setup +0.278 ns (ECO stage).
     - c86ee93's parent with the RTL change
   * - D2
     - Channel gate beside the root with a trunk stage, margin 0.2 ns, no
       spares
     - Channel branch 3.369 ns before padding, ``fft0`` now the latest
       (3.435 ns). ``clk_core`` 2.699 to 3.244 ns, skew 0.544 ns,
       ``clk_fe`` skew 0.062 ns. Idle ratio 15.6% at tt and 17.1% at ss
       (search 4.112 and 3.707 mW): the free ``clk_core`` tree took
       1.076 mW in search at tt against 1.211 mW on release 1.3.
     - c86ee93
   * - D3
     - Release 1.3's placement, clock tree stage of ec80987 (front-end
       leaves padded), routed without the ECO stage; a diagnosis only, since
       that placement has the channel gate moved east and a trunk stage
     - Front-end leaves 2.251 to 2.735 ns before padding, five pads, then
       2.462 to 2.735 ns. ``clk_fe`` skew 0.038 ns at ss (1.3: 0.333 ns).
       Its ``clk_core`` figures fail and are not a candidate.
     - ec80987
   * - D4, release
     - Spares, trunk stage, margin 0.2 ns, front-end leaves padded
     - Every clock figure and the idle ratio pass (below).
     - ec80987

The derivative's release layout (D4) gives an idle ratio of 15.6% at tt
and 17.1% at ss (search 3.727 over decode 21.748 mW), against 16.9% on
release 1.3's third layout, the last with the channel gate at the centre,
and 17.7% on its fifth. The free ``clk_core`` tree (trunk, stage and leaf
buffers, pads, root mux) takes 1.007 mW in search at tt, against 1.172 mW
on the third layout and 1.361 mW on the fifth, so the channel wire no
longer runs in search. The remaining 0.2 points lie outside the free tree:
search at tt is 4.132 mW against the third layout's 4.023 mW with a smaller
free tree, on an RTL and placement that have changed since (spares, D2).
The third layout's breakdown by branch was not kept, so that difference is
not split further.

Release 1.3's ``clk_fe`` skew of 0.333 ns came from one front-end leaf.
The tree's first stage stands beside the front-end mux, which the tree
script moves to the centre of the front-end registers (1070, 767 um). The
registers by the front-end pins and the front-end reset synchronizer lay
in the south-west corner, so one ``clkbuf_16`` drove 0.22 pF of wire
1.4 mm to a single ``clkbuf_8`` leaf (314, 121 um), which read 0.35 ns
after the others:

.. code-block:: text

   clk_fe_tree_1_16173/X: 1.912 ns, slew 0.353 ns
   clk_fe_tree_2_06158/A: 1.960 ns, slew 0.362 ns
   clk_fe_tree_2_06158/X: 2.380 ns, slew 0.125 ns
   u_clk_rst.u_fe_reset.stage2/CLK: 2.383 ns
   u_fe_rx.frame_data[35]/CLK: 2.033 ns

Block
-----

.. list-table::
   :header-rows: 1
   :widths: 5 30 45 20

   * - Layout
     - Change
     - Result
     - Clock tree stage
   * - B1
     - Spares, D2 RTL, margin 0.1 ns (as 1.3), no trunk stage
     - Channel branch 3.829 ns before padding (1.3: 3.695 ns), 3.028 to
       3.372 ns extracted; the padded always-on branch reached 3.489 ns.
       ``clk_scan`` 3.079 to 3.545 ns: fails 3.5 ns. Idle ratio 16.5% and
       18.1% (search 3.885 over decode 21.497 mW at ss): fails.
     - c86ee93
   * - B2
     - Trunk stage on the channel gate (structure), margin 0.1 ns
     - Channel branch 3.617 ns before padding, 3.104 to 3.467 ns
       extracted. ``clk_core`` skew 0.629 ns and ``clk_scan`` 3.524 ns:
       both fail. Idle ratio 18.06% at ss.
     - c86ee93 with ``CTS_TRUNK_STAGE``
   * - B4
     - Trunk stage, margin 0
     - ``clk_core`` skew 0.486 ns, ``clk_scan`` 3.037 to 3.523 ns: fails.
       Idle ratio 16.4% and 17.97% (3.863 over 21.503 mW at ss): passes.
     - as B2
   * - B6
     - No trunk stage, margin 0.25 ns
     - ``clk_core`` 2.948 to 3.318 ns, skew 0.370 ns, ``clk_scan`` up to
       3.477 ns. ``clk_fe`` skew 0.273 ns. Idle ratio 18.1% at ss (3.868
       over 21.376 mW): fails.
     - c86ee93
   * - B7
     - Release candidate with margin 0.35 ns
     - ``clk_scan`` skew 0.577 ns, up to 3.458 ns. Idle ratio 16.4% and
       18.004% (3.837 over 21.312 mW at ss): fails.
     - ec80987
   * - B8
     - Release candidate with the trunk nets on the default rule
       (structure)
     - Search unchanged (4.293 mW at tt). The front end's scan pads
       overshot: ``clk_scan`` 3.615 ns and skew 0.624 ns fail. Idle ratio
       18.1% at ss.
     - ec80987 with the trunk rule taken off
   * - B10
     - Release candidate with the four trunk buffers at the centre of the
       gates they drive, so that the root mux drives one wire there
       instead of four trunk wires from the pin (structure)
     - Search 4.168 mW at tt and idle ratio 16.1% and 17.7% at ss (3.763
       over 21.250 mW): passes. But the mux drives the 0.9 mm wire itself:
       branches 3.124 to 4.620 ns before padding, ``clk_core`` 3.599 to
       4.047 ns, ``clk_dec`` 3.691 ns and ``clk_scan`` 4.254 ns at ss, all
       past 3.5 ns. Routed setup +0.715 ns on the flow's extraction.
     - b792568 with the trunk buffers moved (not committed)
   * - B9, release
     - Spares, no trunk stage, margin 0.25 ns, front-end leaves padded
       0.2 ns short of the latest
     - Every clock figure passes. Idle ratio 16.5% at tt and 18.1% at ss
       (3.865 over 21.373 mW): fails at ss (below).
     - ec80987

The block's channel branch is its latest, as in release 1.3, but the
trunk stage that serves the derivative adds a cell that extraction does
not take back: without it the branch reads 0.45 ns later on the tree
script's estimates than extracted, with it 0.15 ns. With the stage the
channel registers reached 3.465 ns, which leaves ``clk_scan`` past 3.5 ns
at any margin, so the block has none and pads to 0.25 ns short of its
estimate instead.

The block's idle ratio at ss sits at 18.0 to 18.1% on every layout of
this release. Search power at tt is within 0.03 mW of release 1.3's
(4.295 mW), but decode fell from 26.598 to 26.0 mW: with the new
placement the canceller branch's stage buffers drive short wires
(0.285 against 0.629 mW in decode at tt), and the channel branch, now the
latest, takes almost no pads (0.007 against 0.203 mW).
The free ``clk_core`` tree (trunk 0.348 mW, stages 0.239 mW, leaves
0.208 mW and 34 pads 0.128 mW at tt) and the 74 always-on registers
(0.288 mW) are what search pays for the clock beyond the splitters and
the correlator. Neither the trunk stage, nor the default rule on the
trunk, nor a wider margin brought it under 18% with every clock figure
met. Three of these layouts changed the structure (B2, B8 and B10). B10
shows where the search power goes: with one wire from the root mux to the
trunk buffers instead of four, search fell by 0.12 mW at tt and the ratio
at ss to 17.7%, but the mux, which drives the wire itself, put every
``clk_core`` register past 3.5 ns. A buffer at the mux for that wire would
add a stage to every branch, which the insertion budget does not have
(:doc:`../doc/specification`, Clock tree budget). The miss stays open in
``signoff/pending``.
