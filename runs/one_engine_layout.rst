Layout of the one-engine derivative
===================================

The derivative ``pennon_ofdm_one_engine`` was laid out for the first time
in release 1.3, with the block's flow and its own settings
(``make eco CONFIG=pennon_ofdm_one_engine``, :doc:`../doc/floorplan`,
One-engine derivative). This record gives each layout, the version of the
clock tree stage that built it, the worst setup and hold path of each mode,
and what stopped it.

Every layout was built by the flow on 8 threads from an empty or
content-unchanged build folder and timed by the sign-off command's
``slack``, ``clocks``, ``electrical`` and ``power`` checks (with
``corners`` and ``parasitics``) in the configuration's sign-off folder.
``make checks CONFIG=pennon_ofdm_one_engine`` then read that run's
extraction. The first layout is the exception noted in its row. The clock
tree stage is ``flow/cts.tcl`` with ``flow/hooks/post_cts.tcl`` and the
configuration's settings, so its version is the commit of those files.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 5 30 45 20

   * - Layout
     - Change
     - Result
     - Clock tree stage
   * - 1
     - First floorplan (two rows of three macros, north row flush with the
       core top, density 0.35), RTL before the splitter's new gates
     - Routed with no overflow, setup +0.676 ns and hold +0.040 ns at
       sign-off. ``electrical`` failed: 32 port-1 output pins of the upper
       buffer carried up to 62 fF against 27.56 fF, because their buffers
       stood beyond the macro's halo. The idle ratio, on the flow's own
       extraction, was 18.6% at tt and 20.1% at ss (limit 18%). The own
       clock report was not run.
     - a67249d, with the F11 change of aacf2cb in the work tree
   * - 2
     - The splitter's queue, accumulator and sample gates (2da800c), six
       free rows above the north row, density 0.30, decoder mux pads moved
       ahead of the mux while the scan branch is late
     - Sign-off checks passed: setup +0.460 ns, hold +0.098 ns, the port-1
       pins at most 23 fF. Idle ratio 15.3% and 16.9%. The clock report
       failed: ``clk_scan`` reached the front end at up to 4.119 ns at ss
       and the scan skew was 1.039 ns (design review D3), and the power
       breakdown stopped at the moved pad.
     - 2f8c37e
   * - 3
     - Scan arrivals read with ``test_mode`` held at 1; the power breakdown
       walks the scan clock last
     - Front end two pads instead of four. Sign-off checks passed: setup
       +0.462 ns, hold +0.107 ns. The clock report failed: ``clk_core``
       3.026 to 3.513 ns and ``clk_scan`` up to 3.569 ns at ss (limit 3.5),
       scan skew 0.616 ns. The latest register sat behind a padded branch,
       0.06 ns after the channel branch that it was padded toward.
     - c5a8176
   * - 4
     - Channel root gate 560 um east of the centre, padded branches 0.2 ns
       short of the latest; the splitter's returning read (D1, 3e99360)
     - Channel branch 3.579 ns on the tree script's estimate (3.807 before).
       Sign-off checks passed: setup +0.445 ns, hold +0.087 ns.
       ``clk_core`` 2.794 to 3.316 ns and ``clk_scan`` 2.764 to 3.373 ns
       at ss, but the scan skew was 0.608 ns: the front end stopped
       0.11 ns short of its target, rounded down to the last whole pad.
       Idle ratio 16.1% and 17.6%.
     - 8bc79e6
   * - 5
     - Front-end scan pads rounded to the nearest step
     - Every check below passed.
     - 467bae8

Layouts 2 to 5 each changed the structure (rows, gates, the scan reading,
a root gate's place, the pad rule) and none was judged before it was
routed. The block was built with every one of these flow versions, and its
routed DEF stayed the same as release 1.2's main layout (SHA-256
``8c215217069a2045...``), because each change is a setting of the
derivative or leaves the block's pads as they were. The pads and tree
reading of the last layout:

.. code-block:: text

   cts: branch u_clk_rst.u_gate_channel.u_cell/CLK              3.579 ns before padding
   cts: branches 2.436 to 3.579 ns at slow before padding
   cts: scan clock target 3.251 ns at the front-end registers
   cts: clk_scan_pad round 2, 1 delay cells, 3.203 to 3.203 ns
   cts: core side of the output port 0.014 ns later than clk_dec after 6 pads
   cts: scan clock at the latest register: core 3.042 ns, decoder 3.213 ns, target 3.117 ns
   cts: 1 pads ahead of the mux, decoder scan 3.067 ns, core side of the output port -0.003 ns later
   route: 0 overflowing gcell edges after global routing
   route: worst setup slack 0.615 ns on global routes, gate -0.250 ns
   eco: routed setup 0.547 ns, hold 0.108 ns, margins 0.000 and 0.000 ns

Worst paths
-----------

Each layout's worst setup and hold path of each mode at ss, and the worst
hold at ff where it differs, from the sign-off command's ``slack`` items.
Slack is in ns.

.. list-table::
   :header-rows: 1
   :widths: 6 14 10 70

   * - Layout
     - Check
     - Slack
     - From, to
   * - 1
     - setup ``func`` ss
     - +0.676
     - ``u_canceller.u_cordic.angle[2]``, ``u_canceller.u_line.line[0][14]``
   * - 1
     - hold ``func`` ss / ff
     - +0.429 / +0.086
     - ``u_output.truncated_pulse``, ``u_output.status_queue[2][29]`` (scan data)
   * - 1
     - setup ``shift`` ss
     - +15.147
     - ``rst_fe_n``, ``u_frame.u_fe_reset_sync.stage1``
   * - 1
     - hold ``shift`` ss / ff
     - +0.245 / +0.040
     - ``dec_ready``, ``u_output.u_fifo.dec_valid``
   * - 2
     - setup ``func`` ss
     - +0.460
     - ``u_chan_lower.u_tracker.u_interpolation.partial_high[2]``,
       ``...product[16]``
   * - 2
     - hold ``func`` ss
     - +0.487
     - ``u_chan_upper.queue[1][2]``, ``u_output.packet_symbol[13]`` (scan data)
   * - 2
     - hold ``func`` ff
     - +0.098
     - ``u_chan_lower.queue[2][15]``, ``u_output.u_fifo.storage[12][7]`` (scan data)
   * - 2
     - setup ``shift`` ss
     - +14.923
     - ``scan_lockup_0_0``, ``u_correlator.u_line.line[10][71]`` (scan data)
   * - 3
     - setup ``func`` ss
     - +0.462
     - as layout 2
   * - 3
     - hold ``func`` ss / ff
     - +0.502 / +0.107
     - ``u_split_lower.phase[21]``, ``u_config.shift_lower[1]`` (ss);
       ``u_correlator.u_multiplier.low_partial[2]``, ``...product[3]`` (ff)
   * - 3
     - setup / hold ``shift`` ss
     - +15.738 / +0.480
     - ``scan_lockup_0_0``, ``u_correlator.u_line.line[10][71]``;
       ``u_fe_rx.frame_data[51]``, ``u_frame.frame_core[51]``
   * - 4
     - setup ``func`` ss
     - +0.445
     - ``u_config.shift_lower[0]``, ``u_split_lower.whole_phase[10]``
   * - 4
     - hold ``func`` ss / ff
     - +0.496 / +0.087
     - ``u_split_upper.narrow_i[11]``, ``u_split_upper.g_hold.queue[12][31]``
       (ss); ``u_frame.frame_core[25]``, ``u_split_upper.whole_sample[10]``
       (ff)
   * - 4
     - setup / hold ``shift`` ss
     - +15.908 / +0.441
     - ``scan_lockup_0_0``, ``u_correlator.u_line.line[12][33]``;
       ``u_fe_rx.frame_data[4]``, ``u_frame.frame_core[4]``
   * - 5
     - setup ``func`` ss
     - +0.673
     - ``u_split_lower.u_multiplier.low_partial[8]``,
       ``u_split_lower.u_multiplier.product[31]``
   * - 5
     - hold ``func`` ss
     - +0.494
     - ``u_split_upper.narrow_i[11]``, ``u_split_upper.g_hold.queue[12][31]``
       (scan data)
   * - 5
     - hold ``func`` tt
     - +0.204
     - as at ss
   * - 5
     - hold ``func`` ff
     - +0.096
     - ``u_fft[0].u_engine.u_bank1.read_data[31]``,
       ``u_chan_upper.u_tracker.u_rotator.cosine_base[9]`` (scan data)
   * - 5
     - setup ``shift`` ss
     - +15.707
     - ``scan_lockup_0_0``, ``u_correlator.u_line.line[12][33]`` (scan data)
   * - 5
     - hold ``shift`` ss
     - +0.480
     - ``dec_ready``, ``u_output.u_fifo.dec_valid``
   * - 5
     - hold ``shift`` tt / ff
     - +0.204 / +0.096
     - as in ``func`` at tt and ff

The ``shift`` hold paths at tt and ff are the functional paths into scan
data pins, which both modes time. The worst setup at tt and ff in both modes
is the upper buffer's second port into its read registers (+4.17 ns at tt),
whose timing view is typical only.

Layout 5
--------

.. image:: pennon_ofdm_one_engine_routed.png
   :width: 600

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        6 of 6 items passed
   figures: power_mw=40.662 period_ns=12.215 setup_slack_ns=0.67307 hold_slack_ns=0.095844
   check_routed: utilization: pass (45.2%: 96747 cells 0.729 mm2 and 6 macros 1.332 mm2, target 45 +- 2)
   clock_report: ss_100C_1v60 clk_scan skew: pass (0.528 ns over 11106 sinks in every tree, ...)
   clock_report: ss_100C_1v60 clk_scan insertion: pass (2.818 to 3.345 ns, limit 3.5)
   clock_report: ss_100C_1v60 clk_core skew: pass (0.527 ns over 10932 sinks, ...)
   clock_report: ss_100C_1v60 clk_core insertion: pass (2.762 to 3.289 ns, limit 3.5)
   clock_report: ss_100C_1v60 clk_dec insertion: pass (2.846 to 2.961 ns, limit 3.5)
   clock_report: ss_100C_1v60 clk_fe insertion: pass (1.936 to 2.269 ns, limit 3.0)
   clock_report: ss_100C_1v60 clk_core to clk_dec skew: pass (0.240 ns over 598 registers, ...)
   clock_report: 45 passed, 0 failed
   hold_buffers: hold-buffer area: pass (1103.6 um2 of 676587.7 um2 standard-cell area (...), 0.16%, limit 8%)
   scan_shift: 16 passed, 0 failed
   idle_power: idle ratio: pass (search 4.250 mW over decode 26.386 mW, 16.1%, limit 18%)
   idle_power: idle ratio at ss: pass (search 3.823 mW over decode 21.649 mW, 17.7%, limit 18%)

The clock-pin slew at tt is 140.8 ps (limit 150), at
``u_split_upper.u_buffer.read_data[11]``. The SRAM read data is held at
least 0.873 ns past the capture edge at every corner. At tt and ff every
clock arrives within 1.84 ns and the scan skew is 0.298 and 0.208 ns.

Against layout 3, the channel gate's move and the larger margin cost
0.23 mW in search at tt, almost all in the always-on branch's stage
buffers (free ``clk_core`` 1.172 to 1.361 mW), whose wires the new
placement lengthened. The idle ratio at ss is therefore 17.7%, as the
block's, and no longer 16.9%.

Open
----

* The core's clock spread is 0.527 ns at ss against 0.6 ns, more than the
  block's 0.381 ns, because the channel branch is still 0.3 ns later than
  the smallest padded branches on the tree script's estimates. The idle
  ratio at ss leaves 0.3 points.
* The decoder mux pad loop judges the scan arrival only (design review
  D4). On layout 5 the gap at the output port moved from 0.014 to
  -0.003 ns with the one move.

Whole sign-off with ``--record``
--------------------------------

``make signoff CONFIG=pennon_ofdm_one_engine SIGNOFF_FLAGS=--record`` ran
on commit 3f19a13 from 15:59 to 16:44 UTC. The flow's stages were up to
date with layout 5 (routed DEF SHA-256 ``1b7ae5d8a2468a74...``, written
again the same by the flow after the settings file gained a hand-off line),
so only the views were written before the sign-off command ran. It wrote
the derivative's 18 figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  bench        18 of 18 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  coverage     3 of 3 items passed, 199 s
   PASS  slack        45 of 45 items passed, 386 s
   PASS  clocks       16 of 16 items passed, 640 s
   PASS  power        6 of 6 items passed, 848 s
   PASS  mutants      2 of 2 items passed, 1020 s
   PASS  lvs          11 of 11 items passed, 1470 s
   PASS  rtl          7 of 7 items passed, 1545 s
   PASS  drc          3 of 3 items passed, 2256 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pennon_ofdm_one_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are those of layout 5 above: setup +0.673 ns, hold +0.096 ns,
clock-pin slew 140.8 ps, static drop 0.024%, no DRC marker, 50,014
synthesized and 55,079 placed cells, an outline of 4,675,547 um2 against
the goal of 4,770,000, and coverage of 98.0% of lines, 97.6% of branches,
86.7% of mutants and 95.0% of control mutants. The bench's runs took 45 s.
``make checks`` then passed every own check with the figures of layout 5
(clock report 45 of 45, hold buffers, scan shift 16 of 16, unknowns after
reset, idle ratio 16.1% and 17.7%).
