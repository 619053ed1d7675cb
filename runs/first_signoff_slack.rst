First sign-off timing
=====================

The routed layout of ``runs/first_route.rst`` was checked the way sign-off
times it, with extracted parasitics, 5% derates and both mode constraints:

.. code-block:: text

   signoff run signoff/pennon_ofdm.toml --only slack,electrical,clocks --out build/signoff-slack

Each run takes about 7 minutes. The layout constraints had met setup and
hold at both corners, yet the first run failed four items.

First run
---------

.. code-block:: text

   fail setup/func/ss_100C_1v60: -10.236 ns (at least 0), scan_in[0] to u_fe_rx.beat_strobe$_DFF_PP0_/SCD
   fail hold/shift/ss_100C_1v60: -6.2532 ns (at least 0), dec_ready to u_output.u_fifo.dec_valid$_DFF_PP0_/D
   fail slew/func/tt_025C_1v80: 161.85 ps (at most 150), u_split_upper.accumulator_q[2][26]$_DFFE_PP0P_/CLK; 373 of 11436 pins over
   fail port_skew/shift/ss_100C_1v60/clk_scan: 2.0168 ns (at most 1.2), u_output.u_fifo.dec_data[31]$_DFF_PP0_/CLK at 6.986, mean 4.97

The functional constraints budget the scan inputs against ``clk_core``, but
the first chain begins in the ``clk_fe`` tree, and the two clocks have no
common period. ``constraints/pennon_ofdm_func.sdc`` now bounds the scan
inputs into ``clk_fe`` by ``set_max_delay -ignore_clock_latency`` and drops
their hold check there, as it does for the front-end crossing. A first bound
of one core period failed by 0.25 ns, because ``scan_in[0]`` carries eight
hold delay cells for the scan tree, so the bound is one shift period (40 ns).

The shift constraints budgeted the functional data ports at the pin against
``clk_scan``, whose tree is several nanoseconds deep. The layout
constraints never carry that relation, so no hold delay was added, and
``dec_ready`` missed hold by the depth of the tree. Sign-off counts these
budgets from the mean clock arrival (``[[timing.port]]`` without
``against``), so ``constraints/pennon_ofdm_shift.sdc`` now references the
functional data ports with ``at_mean_arrival clk_scan``, as the functional
mode does for the decoder. The clock ports stay at the pin.

The clock pins over 150 ps had about 195 ps at the slow corner on estimated
wires. A slew limit on the whole clock path fixed them but made the core
tree 3 ns deeper, so only the register pins are now bounded, through the
tree builder's sink slew option (``tools/tools.mk``).

The port skew in shift came from the decoder padding. The tree builder had
already delayed ``clk_scan`` at the shallow ``clk_dec`` and ``clk_fe`` roots to
meet the core tree, and the twelve pads that followed on the ``clk_dec``
root mux output delayed the decoder registers in shift too. The pads now sit
on the ``clk_dec`` input of the mux, so shift keeps the builder's balance.

Second run
----------

The layout was built again from the current RTL with these changes, and the
same command passed all three checks:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 250 s
   PASS  slack        45 of 45 items passed, 251 s
   PASS  clocks       16 of 16 items passed, 419 s
   figures: period_ns=12.215 setup_slack_ns=0.98965 hold_slack_ns=0.09574

.. list-table:: Slack on extracted parasitics (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - ``func``
     - ss_100C_1v60
     - +0.990
     - 0
     - +0.612
     - 0
   * - ``func``
     - tt_025C_1v80
     - +3.756
     - 0
     - +0.241
     - 0
   * - ``func``
     - ff_n40C_1v95
     - +4.366
     - 0
     - +0.109
     - 0
   * - ``shift``
     - ss_100C_1v60
     - +10.822
     - 0
     - +0.379
     - 0
   * - ``shift``
     - tt_025C_1v80
     - +15.177
     - 0
     - +0.171
     - 0
   * - ``shift``
     - ff_n40C_1v95
     - +16.675
     - 0
     - +0.096
     - 0

The worst setup path runs inside the correlator
(``u_correlator.lower_smaller[1]`` to ``u_correlator.lower_magnitude[19]``).
Paths through the SRAMs are estimates, since their views are typical only.

``scripts/clock_report.py`` measured the trees on sign-off's parasitics. Skew
is the largest difference between register clock pins of a domain, and the
last row is between the ``clk_core`` and ``clk_dec`` registers of the output
port.

.. list-table:: Clock trees (ns)
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - Limit
   * - ``clk_core`` insertion
     - 4.510 to 4.729
     - 2.487 to 2.620
     - 1.651 to 1.755
     - 3.5
   * - ``clk_core`` skew
     - 0.219
     - 0.134
     - 0.105
     - 0.6
   * - ``clk_dec`` insertion
     - 4.615 to 4.629
     - 2.492 to 2.507
     - 1.636 to 1.653
     - 3.5
   * - ``clk_dec`` skew
     - 0.014
     - 0.015
     - 0.017
     - 0.6
   * - ``clk_fe`` insertion
     - 2.610 to 2.678
     - 1.449 to 1.490
     - 0.967 to 0.998
     - 3.0
   * - ``clk_fe`` skew
     - 0.068
     - 0.041
     - 0.031
     - 0.6
   * - ``clk_core`` against ``clk_dec``
     - 0.099
     - 0.076
     - 0.073
     - 0.6

Every SRAM read register is clocked well inside the macro's read data window
(margins 0.81 to 0.97 ns at the slow corner). ``scripts/hold_buffers.py``
counted 301 hold buffers of 1,981 um2, 0.27% of the 0.722 mm2 of standard
cells, against the 8% limit.

.. list-table:: Before and after
   :header-rows: 1

   * - Item
     - First run
     - Second run
   * - ``func`` setup, slow corner
     - -10.236 ns
     - +0.990 ns
   * - ``shift`` hold, slow corner
     - -6.253 ns
     - +0.379 ns
   * - Clock pin slew at the typical corner
     - 161.85 ps, 373 pins over
     - pass
   * - ``clk_scan`` port skew in shift
     - 2.017 ns
     - pass
   * - Hold buffers
     - 474 cells, 3,112 um2
     - 301 cells, 1,981 um2

Open
----

Insertion delay of ``clk_core`` and ``clk_dec`` is 1.0 to 1.2 ns over the
3.5 ns limit at the slow corner, and within it at the typical and fast
corners. About 1.9 ns of it lies before the root gates: the tree builder's
port buffer, the two trunk buffers over 1.4 mm, the root mux and the root
buffer. ``clk_dec`` follows because it is matched to the core at the output
port. A shorter path needs the ``clk_core`` pin nearer the root, or a tree
without the padding that the builder puts on the free-running branches.

Sixteen nets have no parasitics in sign-off's extraction, among them the
nets of the ``scan_out[0]`` to ``scan_out[5]`` buffers, whose escaped names
do not match the SPEF. The ``parasitics`` check, which was not run, may fail
on them.

The other sign-off checks (placement, routing, antenna, power, IR drop, DRC,
LVS, parasitics, the constraints checks) were not run.
