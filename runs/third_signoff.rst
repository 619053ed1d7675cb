Third whole sign-off
====================

The one-engine change (``one_engine.rst``) touched the RTL of the FFT engine,
the splitter, the channel unit, the SRAM wrapper and the top, so the layout
was rebuilt from commit f669653 on a new machine, from an empty build folder,
and the whole sign-off ran on it with ``--record``. It took 71 minutes on 8
cores while clock tree trials ran beside it (``insertion_delay.rst``).

The two-engine netlist of that commit is the same, byte for byte, as the one
of commit 5a6da9b, and every figure in ``signoff.csv`` came out as the second
whole sign-off wrote it, so the file did not change.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 181 s
           note: the runs took 156 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        45 of 45 items passed, 739 s
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed, 1904 s
   PASS  lvs          11 of 11 items passed, 2286 s
   PASS  rtl          7 of 7 items passed, 2450 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS pennon_ofdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - ss_100C_1v60
     - +0.988
     - +0.567
   * - func
     - tt_025C_1v80
     - +3.775
     - +0.257
   * - func
     - ff_n40C_1v95
     - +4.376
     - +0.119
   * - shift
     - ss_100C_1v60
     - +15.434
     - +0.370
   * - shift
     - tt_025C_1v80
     - +17.019
     - +0.166
   * - shift
     - ff_n40C_1v95
     - +17.537
     - +0.092

The shift setup column gives the command's ``setup`` items, which leave out
the recovery checks. ``second_signoff.rst`` gives the setup figures instead,
as the section on shift setup slack below explains.

Mutants caught 26 of 30 (86.7%, at least 85%) and 19 of 20 in control logic
(95%, at least 70%), with the same five survivors as before
(listed in the Verification page of the documents). Coverage was 98.2% of lines and 97.8% of
branches. The new one-engine logic is switched off by parameters in this
build, so it is neither mutated nor counted.

The project's own checks (``make checks``) gave the same results as in
``own_checks.rst``: 43 of 45 clock figures pass, and the two misses are the
insertion delays of ``clk_core`` (4.508 to 4.719 ns) and ``clk_dec`` (4.631
to 4.641 ns) at ss against 3.5 ns. Skew, hold buffers (0.19%), utilization
(46.0% at 3:2), the scan shift through all eight chains, the four-state
reset check and the idle ratio (4.600 mW in search over 38.918 mW in decode,
11.8% against 18%, on the routed netlist with typical parasitics) pass.
``make checks`` therefore ends with an error, from the insertion delay alone.

Shift setup slack
-----------------

The shift setup slack at ss reads +15.434 ns in the table above and +11.529
ns in ``second_signoff.rst`` because the two tables quote different lines of
the report, not because the layouts differ. The command times recovery checks
together with setup checks and lists them as separate items
(``setup/shift/ss_100C_1v60`` and ``recovery/shift/ss_100C_1v60``). Its
figure ``setup_slack_shift_ss_100C_1v60_ns`` is the worst of both. The second
record took the figures, and this record took the ``setup`` items. Both
records agree in functional mode because the worst path there is a setup
check at every corner. In shift the worst path at every corner is a recovery
check from ``rst_fe_n``.

.. list-table:: Shift slack in this run's ``report.json`` (ns)
   :header-rows: 1

   * - Corner
     - ``setup`` item
     - ``recovery`` item
     - Setup figure
     - Second run's record
   * - ss_100C_1v60
     - +15.434
     - +11.529
     - +11.529
     - +11.529
   * - tt_025C_1v80
     - +17.019
     - +15.542
     - +15.542
     - +15.542
   * - ff_n40C_1v95
     - +17.537
     - +16.934
     - +16.934
     - +16.934

.. code-block:: text

   recovery/shift/ss_100C_1v60  11.529 ns, rst_fe_n to u_fe_rx.error_toggle$_DFF_PP0_/RESET_B
   setup/shift/ss_100C_1v60     15.434 ns, rst_fe_n to u_frame.u_fe_reset_sync.stage1$_DFF_PP1_/D

Both paths start at ``rst_fe_n`` and are bounded by the 20 ns
``set_max_delay -ignore_clock_latency`` on the reset ports in the shift
constraints. No clock edge enters them. With ``test_mode`` high the reset
reaches the front-end receiver's flip-flops through a mux and six hold delay
cells (``hold6668`` to ``hold6673``, 6.4 ns), and arrives at 8.680 ns against
20.209 ns required. The branch to the reset synchronizer carries
one delay cell and arrives at 3.935 ns against 19.369 ns. At tt and ff the
worst ``setup`` item is an SRAM read into ``u_split_lower.u_buffer``, which
rests on the typical-only SRAM model and is an estimate.

The layouts do not differ in anything that was compared. The shift
constraints have not changed since commit 32a8cf1, and the hash that
``report.json`` gives for them matches the committed file. The flow scripts
changed only by the one-engine synthesis target, and all 18 figures in
``signoff.csv`` came out the same, among them the cell area (721,912 um2),
the wire length (2,812,082 um) and the 10,074 excepted endpoints. The order
of the scan chains does not enter, because neither path is a scan shift path.

The two ss paths were timed again with OpenROAD outside sign-off, on this
run's routed layout, its slow-corner SPEF and the shift constraints, and gave
the same cells and slacks. The second run's report and layout no longer
exist, so its ``setup`` items and its scan chain order could not be read.
That they match this run rests on the identical figures. The README's shift
setup slack row quotes the ``setup`` item (+15.434 ns) and was not changed
with this record.
