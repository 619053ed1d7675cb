Runs
====

Each row is one run of the flow on 8 threads. Setup slack (WNS) is at the
slow corner with the layout constraints unless the row says sign-off, and
hold is the worse of the slow and fast corners. Area is the standard-cell
area without fill, decap or taps. A dash marks a figure that the run did not
reach or that was not read from it.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (edges)
     - DRC markers
     - Area (mm2)
     - Record
   * - First synthesis
     - synthesis
     - -0.17 (estimate)
     - -
     - -
     - -
     - -
     - 0.545
     - ``first_synthesis.rst``
   * - First placement, ``clk1`` on the port-0 clock
     - detailed placement
     - +0.76
     - 0
     - -
     - -
     - -
     - 0.595 (synthesis)
     - ``first_placement.rst``
   * - Tree, first try
     - global placement, stopped by scan stitching
     - -
     - -
     - -
     - -
     - -
     - -
     - ``first_clock_tree.rst``
   * - Tree, three-buffer trunk
     - clock tree
     - +0.82
     - 0
     - +0.10
     - -
     - -
     - -
     - ``first_clock_tree.rst``
   * - Route, reserves 0.45, 0.35, 0.1, 0.1
     - detailed route
     - +0.94 (global routes)
     - 0
     - +0.14
     - 2
     - 0
     - -
     - ``first_route.rst``
   * - Route, met2 at 0.3
     - global route, stopped by the gate
     - -
     - -
     - -
     - 1
     - -
     - -
     - ``first_route.rst``
   * - Route, met3 at 0.0, ECO with 0.2 ns hold margin
     - ECO
     - +0.845 (extracted)
     - 0
     - +0.097, then +0.200
     - 0
     - 0
     - 0.715
     - ``first_route.rst``
   * - First sign-off timing
     - GDS, views, ECO
     - -10.24 (sign-off, ``func``)
     - -10.24
     - -6.25 (sign-off, ``shift``)
     - 0
     - 0
     - 0.715
     - ``first_signoff_slack.rst``
   * - Clock-path slew limit, decoder pads ahead of the mux
     - clock tree, stopped on the marked mux
     - -
     - -
     - -
     - -
     - -
     - -
     - ``first_signoff_slack.rst``
   * - Sink slew bound
     - global route, stopped by the gate
     - -
     - -
     - -
     - 1
     - -
     - -
     - ``first_route.rst``
   * - Sink slew bound, met1 at 0.4
     - GDS, views, ECO
     - -0.25 (sign-off, ``func``)
     - -0.25
     - +0.096 (sign-off)
     - 0
     - 0
     - 0.722
     - ``first_signoff_slack.rst``
   * - Scan input bound of one shift period
     - GDS, views, ECO
     - +0.990 (sign-off, ``func``)
     - 0
     - +0.096 (sign-off)
     - 0
     - 0
     - 0.722
     - ``first_signoff_slack.rst``
   * - Straight clock trunk from the channel between the lower FFT banks
     - global route, stopped by the gate
     - +0.38 (clock tree)
     - 0
     - +0.10
     - 1
     - -
     - -
     - ``insertion_delay.rst``
   * - Straight clock trunk, leaf clusters of 64 within 200 um
     - detailed route
     - +0.29 (global routes)
     - 0
     - +0.12
     - 0
     - 0
     - -
     - ``insertion_delay.rst``
   * - First whole sign-off, on the scan-input bound layout
     - sign-off, DRC and LVS clean
     - +0.990 (sign-off, ``func``)
     - 0
     - +0.096 (sign-off)
     - 0
     - 0
     - 0.722
     - ``first_signoff.rst``
   * - Scan-out buffers renamed, layout rebuilt from placement
     - GDS, views, ECO
     - see ``signoff.csv``
     - 0
     - see ``signoff.csv``
     - 0
     - 0
     - 0.722
     - ``first_signoff.rst``
   * - Second whole sign-off, scan ports from the mean arrival
     - sign-off, SIGNOFF PASS
     - +0.988 (sign-off, ``func``)
     - 0
     - +0.092 (sign-off)
     - 0
     - 0
     - 0.722
     - ``second_signoff.rst``
   * - One trunk buffer, port buffer removed, leaf clusters of 64
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - ``insertion_delay.rst``
   * - Non-default rule on the upper tree, with and without a larger slew aim
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - ``insertion_delay.rst``
   * - Third whole sign-off, one-engine RTL change, new machine
     - sign-off, SIGNOFF PASS
     - +0.988 (sign-off, ``func``)
     - 0
     - +0.092 (sign-off)
     - 0
     - 0
     - 0.722
     - ``third_signoff.rst``
   * - Hand-off views of the third sign-off's layout, written again
     - views
     - +0.890 (views, ``func``)
     - -
     - +0.093 (views)
     - -
     - 0 (test top)
     - -
     - ``handoff_views.rst``
   * - Clock trees in cells, met2 at 0.3
     - global route, stopped by the gate
     - +0.52 (clock tree)
     - 0
     - +0.10
     - 1
     - -
     - -
     - ``clock_tree_cells.rst``
   * - Clock trees in cells, met2 at 0.25, decoder pads ahead of the mux
     - GDS, views, ECO
     - +0.794 (sign-off ``slack``)
     - 0
     - -0.068 (sign-off, ``shift`` output hold)
     - 0
     - -
     - -
     - ``clock_tree_cells.rst``
   * - Clock trees in cells, decoder pads behind the mux
     - GDS, views, ECO
     - +0.765 (sign-off ``slack``)
     - 0
     - +0.080 (sign-off ``slack``)
     - 0
     - -
     - -
     - ``clock_tree_cells.rst``
   * - Clock trees in cells, leaves bounded at 0.13 pF, scan pads on the front end
     - GDS, views, ECO
     - +0.697 (sign-off ``slack``)
     - 0
     - +0.111 (sign-off ``slack``)
     - 0
     - -
     - -
     - ``clock_tree_cells.rst``
   * - Clock trees in cells, trunk rule at single width
     - ECO
     - +0.009 (extracted)
     - 0
     - +0.052 (extracted)
     - 0
     - -
     - -
     - ``clock_tree_cells.rst``
   * - Clock trees in cells, leaves over 0.18 pF halved, padding 0.1 ns short
     - GDS, views, ECO
     - +0.871 (sign-off ``slack``)
     - 0
     - +0.102 (sign-off ``slack``)
     - 0
     - -
     - -
     - ``clock_tree_cells.rst``
   * - Whole sign-off with ``--record``, clock trees in cells
     - sign-off, SIGNOFF PASS
     - +0.871 (sign-off, ``func``)
     - 0
     - +0.102 (sign-off)
     - 0
     - 0
     - 0.729
     - ``release_run.rst``
   * - Release run from a clean clone, ``--release``, own checks
     - sign-off, SIGNOFF PASS, own checks pass
     - +0.871 (sign-off, ``func``)
     - 0
     - +0.102 (sign-off)
     - 0
     - 0
     - 0.729
     - ``release_run.rst``
   * - Scan clock 1: core mux from the pin, a buffer per distant mux
     - GDS, ECO, sign-off timing
     - +0.859 (sign-off ``slack``)
     - 0
     - +0.103 (sign-off ``slack``)
     - -
     - -
     - -
     - ``scan_clock.rst``
   * - Scan clock 2: small front-end buffer, wide rule, fine front-end pads
     - GDS, ECO, sign-off timing
     - +0.824 (sign-off ``slack``)
     - 0
     - +0.096 (sign-off ``slack``)
     - -
     - -
     - -
     - ``scan_clock.rst``
   * - Scan clock 3: as 2 without the wide rule
     - GDS, ECO, sign-off timing (``electrical`` fails)
     - +0.837 (sign-off ``slack``)
     - 0
     - +0.097 (sign-off ``slack``)
     - -
     - -
     - -
     - ``scan_clock.rst``
   * - Scan clock 4: front-end buffer behind the decoder's, ``scan_in`` buffers
     - GDS, ECO, sign-off timing
     - +0.814 (sign-off ``slack``)
     - 0
     - +0.101 (sign-off ``slack``)
     - -
     - 0
     - -
     - ``scan_clock.rst``
   * - Whole sign-off with ``--record``, scan clock 4, own checks
     - sign-off, SIGNOFF PASS, own checks pass
     - +0.814 (sign-off, ``func``)
     - 0
     - +0.101 (sign-off)
     - 0
     - 0
     - 0.725
     - ``scan_clock.rst``
   * - Release run of 1.1 from a clean clone, ``--release``, own checks
     - sign-off, SIGNOFF PASS, own checks pass
     - +0.814 (sign-off, ``func``)
     - 0
     - +0.101 (sign-off)
     - 0
     - 0
     - 0.725
     - ``release_run_1_1.rst``
   * - Power breakdown of the release 1.1 layout by class, unit and branch
     - own idle power check, groups equal to the totals
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_breakdown.rst``
   * - Release 1.2, versions 1 to 6: FFT burst gating, scan chain order, sized tree buffers, leaf span bound, decoder scan branch
     - GDS, ECO, sign-off timing (versions 4 to 6 fail ``clocks`` or the clock report)
     - see ``burst_gating.rst``
     - 0
     - see ``burst_gating.rst``
     - 0
     - -
     - -
     - ``burst_gating.rst``
   * - Release 1.2, version 7: decoder registers padded in fine steps
     - GDS, ECO, sign-off timing, clock report and idle power pass
     - +0.670 (sign-off ``slack``)
     - 0
     - +0.121 (sign-off ``slack``)
     - 0
     - -
     - -
     - ``burst_gating.rst``
   * - Release 1.2, version 7, whole sign-off with ``--record``
     - sign-off, SIGNOFF PASS, own checks pass
     - +0.670 (sign-off, ``func``)
     - 0
     - +0.121 (sign-off)
     - 0
     - 0
     - 0.715
     - ``burst_gating.rst``
   * - Release run of 1.2 from a clean clone, ``--release``, own checks
     - sign-off, SIGNOFF PASS, own checks pass
     - +0.670 (sign-off, ``func``)
     - 0
     - +0.121 (sign-off)
     - 0
     - 0
     - 0.715
     - ``release_run_1_2.rst``
   * - Release 1.2 layout with the clock tree script's padding fixes, whole sign-off
     - sign-off, SIGNOFF PASS, own checks pass
     - +0.670 (sign-off, ``func``)
     - 0
     - +0.121 (sign-off)
     - 0
     - 0
     - 0.715
     - ``burst_gating.rst``
   * - Derivative, layout 1: first floorplan, RTL before the splitter's gates
     - sign-off timing, ``electrical`` fails (port-1 pins)
     - +0.676 (sign-off ``slack``)
     - 0
     - +0.040 (sign-off ``slack``)
     - 0
     - -
     - -
     - ``one_engine_layout.rst``
   * - Derivative, layout 2: north rows, density 0.30, splitter gates, mux pad move
     - sign-off timing pass, clock report fails (front-end scan)
     - +0.460 (sign-off ``slack``)
     - 0
     - +0.098 (sign-off ``slack``)
     - 0
     - -
     - -
     - ``one_engine_layout.rst``
   * - Derivative, layout 3: scan read with ``test_mode`` held
     - sign-off timing pass, clock report fails (insertion)
     - +0.462 (sign-off ``slack``)
     - 0
     - +0.107 (sign-off ``slack``)
     - 0
     - -
     - -
     - ``one_engine_layout.rst``
   * - Derivative, layout 4: channel gate moved east, branch margin 0.2 ns
     - sign-off timing pass, clock report fails (scan skew)
     - +0.445 (sign-off ``slack``)
     - 0
     - +0.087 (sign-off ``slack``)
     - 0
     - -
     - -
     - ``one_engine_layout.rst``
   * - Derivative, layout 5: front-end scan pads rounded to the nearest step
     - sign-off timing, clock report and idle power pass
     - +0.673 (sign-off ``slack``)
     - 0
     - +0.096 (sign-off ``slack``)
     - 0
     - -
     - 0.677
     - ``one_engine_layout.rst``
   * - Derivative, layout 5, whole sign-off with ``--record``
     - sign-off, SIGNOFF PASS, own checks pass
     - +0.673 (sign-off, ``func``)
     - 0
     - +0.096 (sign-off)
     - 0
     - 0
     - 0.677
     - ``one_engine_layout.rst``
   * - Release run of 1.3, block, from a clean clone, ``--release``, own checks
     - sign-off, SIGNOFF PASS, own checks pass
     - +0.670 (sign-off, ``func``)
     - 0
     - +0.121 (sign-off)
     - 0
     - 0
     - 0.715
     - ``release_run_1_3.rst``
   * - Release run of 1.3, derivative, from a clean clone, ``--release``, own checks
     - sign-off, SIGNOFF PASS, own checks pass
     - +0.673 (sign-off, ``func``)
     - 0
     - +0.096 (sign-off)
     - 0
     - 0
     - 0.677
     - ``release_run_1_3.rst``
   * - Block, layout B1: spares and the D2 RTL with the 1.3 tree
     - clock report and idle power
     - -
     - -
     - -
     - 0
     - -
     - -
     - ``layout_1_4.rst``
   * - Block, layouts B2 to B8 and B10: trunk stage, margins, trunk rule, trunk buffers at the gates
     - clock report and idle power
     - -
     - -
     - -
     - 0
     - -
     - -
     - ``layout_1_4.rst``
   * - Derivative, layout D2: channel gate beside the root with a trunk stage
     - clock report and idle power
     - -
     - -
     - -
     - 0
     - -
     - -
     - ``layout_1_4.rst``
   * - Derivative, release 1.4 candidate (D4), whole sign-off with ``--record``
     - sign-off, SIGNOFF PASS, own checks pass
     - +0.602 (sign-off, ``func``)
     - 0
     - +0.099 (sign-off)
     - 0
     - 0
     - 0.684
     - ``layout_1_4.rst``
   * - Metal-only change trial on the block's release candidate, whole sign-off
     - sign-off, SIGNOFF PASS (``frozen``, ``equiv``, ``record`` included)
     - +0.809 (sign-off, ``func``)
     - 0
     - +0.109 (sign-off)
     - 0
     - -
     - -
     - ``metal_eco_trial.rst``
   * - Block, release 1.4 candidate (B9), whole sign-off with ``--record``
     - sign-off, SIGNOFF PASS; own checks pass but the idle ratio at ss
     - +0.809 (sign-off, ``func``)
     - 0
     - +0.109 (sign-off)
     - 0
     - 0
     - 0.726
     - ``layout_1_4.rst``
   * - Release run of 1.4, block, from a clean clone, ``--release``, own checks
     - sign-off, SIGNOFF PASS; own checks pass but the idle ratio at ss
     - +0.809 (sign-off, ``func``)
     - 0
     - +0.109 (sign-off)
     - 0
     - 0
     - 0.726
     - ``release_run_1_4.rst``
   * - Release run of 1.4, derivative, from a clean clone, ``--release``, own checks
     - sign-off, SIGNOFF PASS, own checks pass
     - +0.602 (sign-off, ``func``)
     - 0
     - +0.099 (sign-off)
     - 0
     - 0
     - 0.684
     - ``release_run_1_4.rst``
   * - Block and derivative, L0 and L2: release 1.4 flow rebuilt, insertion judged late
     - clock report, idle power
     - -
     - -
     - -
     - 0
     - -
     - -
     - ``insertion_delay_late.rst``
   * - Block, trials T1 to T4: root mux, scan pin buffer, margins, first and second stage
     - clock report, idle power
     - -
     - -
     - -
     - 0
     - -
     - -
     - ``insertion_delay_late.rst``
   * - Block, L1: ``mux2_8`` root mux, scan pin buffer, margins 0.35 and 0.25 ns
     - ``slack``, ``clocks``, ``electrical`` pass; own checks pass but the idle ratio at ss
     - +0.942 (sign-off, ``func``)
     - 0
     - +0.104 (sign-off)
     - 0
     - -
     - 0.725
     - ``insertion_delay_late.rst``
   * - Derivative, L3: the flow of L1
     - ``slack``, ``clocks``, ``electrical`` pass; own checks pass
     - +0.334 (sign-off, ``func``)
     - 0
     - +0.107 (sign-off)
     - 0
     - -
     - 0.676
     - ``insertion_delay_late.rst``
   * - Block, 1.5 sources before the clock tree changes (e0cea41)
     - global route, stopped by the gate
     - -
     - -
     - -
     - 1
     - -
     - -
     - ``layout_1_5.rst``
   * - Block, 1.5 sources (d0a1044)
     - ECO; ``slack``, ``clocks`` pass; own checks pass but the idle ratio at ss
     - +0.287 (sign-off, ``func``)
     - 0
     - +0.102 (sign-off)
     - 0
     - -
     - 0.717
     - ``layout_1_5.rst``
   * - Derivative, 1.5 sources (d0a1044)
     - ECO; ``slack``, ``clocks`` pass; own checks pass but the ``clk_core`` and ``clk_scan`` skew at ss
     - +0.431 (sign-off, ``func``)
     - 0
     - +0.102 (sign-off)
     - 0
     - -
     - 0.688
     - ``layout_1_5.rst``
   * - Block, 1.5 sources (e53a3a1), whole sign-off with ``--record``
     - sign-off, SIGNOFF PASS; own checks pass but the idle ratio at ss
     - +0.329 (sign-off, ``func``)
     - 0
     - +0.091 (sign-off)
     - 0
     - 0
     - 0.721
     - ``signoff_1_5.rst``
   * - Derivative, 1.5 sources (e53a3a1), whole sign-off with ``--record``
     - sign-off, SIGNOFF PASS; own checks pass
     - +0.642 (sign-off, ``func``)
     - 0
     - +0.101 (sign-off)
     - 0
     - 0
     - 0.690
     - ``signoff_1_5.rst``
   * - Release run of 1.5, block, from a clean clone, ``--release``, own checks
     - sign-off, SIGNOFF PASS, own checks pass but the idle ratio at ss
     - +0.329 (sign-off, ``func``)
     - 0
     - +0.091 (sign-off)
     - 0
     - 0
     - 0.721
     - ``release_run_1_5.rst``
   * - Release run of 1.5, derivative, from a clean clone, ``--release``, own checks
     - sign-off, SIGNOFF PASS, own checks pass
     - +0.642 (sign-off, ``func``)
     - 0
     - +0.101 (sign-off)
     - 0
     - 0
     - 0.690
     - ``release_run_1_5.rst``
   * - Block, splitter gates in every splitter (S1), commit 3895d9c
     - ECO stage, extracted
     - +0.444 (sign-off, ``func``)
     - 0
     - +0.098 (sign-off)
     - 0
     - -
     - -
     - ``layout_1_6.rst``
   * - Block, 1.6 sources (L1), commit 2be04f5
     - ECO stage, extracted, ``clk_core`` insertion missed
     - +0.584 (sign-off, ``func``)
     - 0
     - +0.100 (sign-off)
     - 0
     - -
     - -
     - ``layout_1_6.rst``
   * - Block, channel gate on a trunk buffer of its own (L2), commit 751a22c
     - ECO stage, extracted, recorded
     - +0.381 (sign-off, ``func``)
     - 0
     - +0.092 (sign-off)
     - 0
     - -
     - 0.722
     - ``layout_1_6.rst``
   * - Derivative, 1.6 sources (D1), commits 2be04f5 and 751a22c
     - ECO stage, extracted, recorded
     - +0.618 (sign-off, ``func``)
     - 0
     - +0.114 (sign-off)
     - 0
     - -
     - 0.683
     - ``layout_1_6.rst``
   * - Release run of 1.6, block, commit 6a18b36
     - sign-off stopped after the mutant bar failed
     - +0.381 (sign-off, ``func``)
     - 0
     - +0.092 (sign-off)
     - 0
     - -
     - 0.722
     - ``release_run_1_6.rst``
   * - Release run of 1.6, block, from a clean clone, ``--release``, own checks
     - sign-off, SIGNOFF PASS, own checks pass
     - +0.381 (sign-off, ``func``)
     - 0
     - +0.092 (sign-off)
     - 0
     - 0
     - 0.722
     - ``release_run_1_6.rst``
   * - Release run of 1.6, derivative, from a clean clone, ``--release``, own checks
     - sign-off, SIGNOFF PASS, own checks pass
     - +0.618 (sign-off, ``func``)
     - 0
     - +0.114 (sign-off)
     - 0
     - 0
     - 0.683
     - ``release_run_1_6.rst``
   * - Block, 1.7 sources (L1), commit 35755bd
     - ECO stage, extracted, recorded
     - +0.209 (sign-off, ``func``)
     - 0
     - +0.109 (sign-off)
     - 0
     - -
     - 0.728
     - ``layout_1_7.rst``
   * - Derivative, 1.7 sources (D1), commit 35755bd
     - ECO stage, extracted, recorded
     - +0.606 (sign-off, ``func``)
     - 0
     - +0.112 (sign-off)
     - 0
     - -
     - 0.694
     - ``layout_1_7.rst``
   * - Release run of 1.7, block, from a clean clone, ``--release``, own checks
     - sign-off, SIGNOFF PASS, own checks pass
     - +0.209 (sign-off, ``func``)
     - 0
     - +0.109 (sign-off)
     - 0
     - 0
     - 0.728
     - ``release_run_1_7.rst``
   * - Release run of 1.7, derivative, from a clean clone, ``--release``, own checks
     - sign-off, SIGNOFF PASS, own checks pass
     - +0.606 (sign-off, ``func``)
     - 0
     - +0.112 (sign-off)
     - 0
     - 0
     - 0.694
     - ``release_run_1_7.rst``
