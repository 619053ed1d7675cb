Scan clock within the insertion and skew limits
===============================================

Release 1.0 held ``clk_core``, ``clk_dec`` and ``clk_fe`` to the
specification's insertion delay and skew limits, but nothing measured
``clk_scan``, which drives all three trees in shift. The clock report
(``scripts/clock_report.py``) now runs a shift session at each corner and
holds ``clk_scan`` to 3.5 ns of insertion delay and to 0.6 ns of skew over
every register and SRAM clock pin that it reaches. On the 1.0 layout it
failed. Four versions of the scan clock's structure followed, each rebuilt
from the placed database through the ECO stage on main, timed by the
sign-off command's ``slack``, ``clocks`` and ``electrical`` checks and
measured by the clock report on that run's extraction. The fourth, commit
e7b0ba2, passes every limit.

Cause
-----

In 1.0 a ``clkbuf_16`` beside the ``clk_scan`` pin (``clk_scan_port``)
drove the core root mux's scan input and two branch buffers at the distant
decoder and front-end muxes. Every core register therefore saw one more
cell in shift than in func, and that buffer drove about 3 mm of wire, so
the mux's input came late and slow. The front-end scan input was padded to
0.3 ns short of the core's latest register, in steps of up to 0.3 ns, and
the front-end registers were the earliest of the scan domain.

.. code-block:: text

   1.0 layout, ss_100C_1v60, shift, sign-off extraction (ns)
   core tree: 11278 sinks, 3.833 to 4.193 ns
   dec tree: 46 sinks, 3.510 to 3.693 ns
   fe tree: 128 sinks, 3.007 to 3.200 ns
   clk_scan skew: FAIL (1.186 ns over 11452 sinks in every tree,
     u_fe_rx.shift_data[45]$_DFF_P_/CLK to u_split_lower.accumulator_q[0][20]$_DFFE_PP0P_/CLK, limit 0.6)
   clk_scan insertion: FAIL (3.007 to 4.193 ns, limit 3.5)

At tt the skew was 0.656 ns and failed too. At ff both passed (0.437 ns,
1.504 ns).

Fix
---

The core root mux takes ``clk_scan`` straight from its pin, 10 um away, as
it takes ``clk_core``, so the core registers see the same cells in both
modes. A ``clkbuf_16`` beside the pin (``clk_scan_dec``) drives the wire to
the decoder mux and a second ``clkbuf_16`` beside it (``clk_scan_fe``),
which drives the wire to the front-end mux. The pin carries one buffer input
besides the mux. The front-end scan input is padded to the core's latest
register less the 0.1 ns padding margin, with steps of 0.15 to 0.9 ns
(the delays that the cells were seen to add on extracted wires), so that
it lands within 0.15 ns of that target. The decoder tree needs no pad of its
own, because the pads that match it to the core side of the output port sit
behind its root mux.

Latest scan path at ss, cell and output arrival in ns (sign-off extraction):

.. list-table::
   :header-rows: 1

   * - 1.0 layout
     - Commit e7b0ba2
   * - ``clk_scan_port`` ``clkbuf_16`` 0.601
     -
   * - core mux ``mux2_4`` 1.225
     - core mux ``mux2_4`` 0.468
   * - trunk ``clkbuf_16`` 1.789
     - trunk ``clkbuf_16`` 1.031
   * - two pads ``clkbuf_1`` 2.146, 2.327
     - two pads ``clkbuf_1`` 1.389, 1.571
   * - ``u_split_lower.u_gate`` ``sdlclkp_4`` 2.855
     - ``u_split_lower.u_gate`` ``sdlclkp_4`` 2.098
   * - two stages ``clkbuf_16`` 3.307, 3.646
     - two stages ``clkbuf_16`` 2.552, 2.892
   * - pad ``clkbuf_1`` 3.887
     - pad ``clkbuf_1`` 3.134
   * - leaf ``clkbuf_16`` 4.191
     - leaf ``clkbuf_16`` 3.437

Both end at ``u_split_lower.accumulator_q[0][20]``. The cells behind the
mux are the same, and the mux's output comes 0.757 ns earlier.

At the clock tree stage, with the platform's estimated wires, the clock
report gave these figures at ss in shift. The estimates read about 0.25 ns
above the extracted ones.

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Core tree
     - Decoder tree
     - Front-end tree
     - Skew
     - Latest path
   * - 1.0 layout
     - 4.293 to 4.626
     - 3.808 to 4.061
     - 3.248 to 3.463
     - 1.378
     - ``clkbuf_16`` 0.749, ``mux2_4`` 1.432, ``clkbuf_16`` 2.059,
       ``sdlclkp_4`` 2.810, three ``clkbuf_16`` to 4.598
   * - Commit e7b0ba2
     - 3.346 to 3.680
     - 3.572 to 3.826
     - 3.528 to 3.738
     - 0.479
     - ``clk_scan_dec`` ``clkbuf_16`` 0.763, ``mux2_4`` 1.365, seven
       ``clkbuf_2`` to 2.699, ``sdlclkp_4`` 3.378, ``clkbuf_16`` 3.824

Attempts
--------

.. list-table:: Routed layouts at ss_100C_1v60, sign-off extraction (ns)
   :header-rows: 1

   * - Version
     - Scan structure
     - ``clk_scan`` in shift
     - Scan skew
     - ``clk_core`` in func
     - Setup / hold (sign-off)
     - Result
   * - 1.0
     - port buffer ahead of all three muxes
     - 3.007 to 4.193
     - 1.186
     - 3.020 to 3.380
     - +0.871 / +0.102
     - fails insertion and skew
   * - 1
     - core mux from the pin, one ``clkbuf_16`` per distant mux beside
       the pin, front-end pads as in 1.0
     - 2.802 to 3.466
     - 0.664
     - 3.055 to 3.369
     - +0.859 / +0.103
     - front end 0.66 ns early, skew fails
   * - 2
     - as 1, a ``clkbuf_4`` for the front end, both long wires on the wide
       rule, front-end pads to the core's latest less 0.1 ns in fine steps
     - 3.102 to 3.576
     - 0.473
     - 3.033 to 3.432
     - +0.824 / +0.096
     - decoder at 3.576 ns, insertion fails
   * - 3
     - as 2 without the wide rule
     - 3.089 to 3.495
     - 0.406
     - 3.020 to 3.426
     - +0.837 / +0.097
     - ``scan_in[1]`` left without a buffer, ``electrical`` fails
   * - 4, commit e7b0ba2
     - as 3, the front-end buffer a ``clkbuf_16`` behind the decoder's,
       a buffer at each ``scan_in`` pin
     - 3.105 to 3.440
     - 0.335
     - 3.047 to 3.382
     - +0.814 / +0.101
     - passes

The first version left the front-end registers 0.66 ns ahead of the core's
latest, because the 0.3 ns offset and the 0.3 ns step added up. The second
moved them into place but made the decoder branch later, and the functional
core tree moved by 0.05 ns, through the routing of the changed cells. Which
of its changes caused what was not separated by a run. The third showed
that the ``scan_in`` ports had never been buffered on purpose. In 1.0 each
had a buffer by chance, from antenna, hold or slew repair, and in this
layout the first flip-flop of chain 1 took its scan input straight from the
pin. The fourth puts only one buffer input on the scan pin besides the core
mux, which brings the core mux 0.04 ns earlier than in the first, and
buffers every ``scan_in`` pin after the tree is built.

Results
-------

.. list-table:: ``scripts/clock_report.py`` on commit e7b0ba2, sign-off extraction (ns)
   :header-rows: 1

   * - Corner
     - ``clk_scan`` insertion
     - Scan skew
     - ``clk_core``
     - ``clk_dec``
     - ``clk_fe``
   * - ss_100C_1v60
     - 3.105 to 3.440
     - 0.335
     - 3.047 to 3.382
     - 2.906 to 3.095
     - 1.811 to 2.005
   * - tt_025C_1v80
     - 1.687 to 1.885
     - 0.197
     - 1.654 to 1.852
     - 1.576 to 1.655
     - 0.991 to 1.106
   * - ff_n40C_1v95
     - 1.112 to 1.250
     - 0.138
     - 1.092 to 1.230
     - 1.043 to 1.088
     - 0.656 to 0.734

Against 1.0 the functional insertion delays moved by 0.03 ns at most. The
skew between ``clk_core`` and ``clk_dec`` at the output port is 0.368 ns at
ss (0.331 in 1.0). The insertion limit of 3.5 ns leaves 0.06 ns for
``clk_scan`` at ss, against 0.12 ns for ``clk_core``, because the mux's
scan input still sees a slower edge than its functional input (the pin
drives the mux and one buffer).

Whole sign-off
--------------

The whole sign-off with ``--record`` judged the fourth version's layout from
the project folder (``make signoff SIGNOFF_FLAGS=--record`` on commit
e7b0ba2, 00:52 to 01:47 for the command) and renewed ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 3327 s
   PASS  lvs          11 of 11 items passed
   figures: ... setup_slack_ns=0.81405 hold_slack_ns=0.10126 clock_latency_ns=3.2659
            clock_skew_ns=0.34261 port_skew_ns=0.17291 clock_slew_ps=143.43 ...
   SIGNOFF PASS pennon_ofdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against the record of 1.0 the sign-off's own ``clock_latency_ns`` (the mean
``clk_scan`` arrival at the port registers in shift) fell from 4.003 to
3.266 ns, ``clock_skew_ns`` from 1.186 to 0.343 ns and ``port_skew_ns`` from
0.993 to 0.173 ns. The clock-pin slew at tt rose from 136.2 to 143.4 ps
(limit 150). The worst pin is ``u_select.use_canceller`` on the always-on
leaf ``clk_clk_core_always_on4797_3_1``, which drives four registers spread
over about 0.6 mm. Its wire capacitance rose from 0.112 to 0.119 pF with the
routing around the new cells. The same pin was the worst in 1.0. The own
checks on the same layout passed. Their clock report figures lie within
0.002 ns of the table above, because ``make checks`` times with the
router's timer and the table was timed with OpenROAD. The SPEF of the
separate timing run and of this one are the same but for their date line.

Not checked in these attempts: DRC, LVS and the rest of the sign-off on
versions 1 to 3, which only the fourth reached.
