First whole sign-off
====================

The first whole sign-off ran on the routed layout of the first route
(``runs/first_route.rst``), in both modes at ss, tt and ff, with
``signoff run signoff/pennon_ofdm.toml -j 8``. It took 65 minutes.

Result
------

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 627 crossings with no [[crossing]] entry
   PASS  coverage     3 of 3 items passed
   ERROR power        0 of 1 items passed
           error run: the parasitics do not fit the layout (instance scan_out\[0\]_buffer:X not found)
   FAIL  parasitics   0 of 3 items passed
           fail ss_100C_1v60: 16 of 63332 loaded nets have no or partial parasitics
   PASS  slack        45 of 45 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  sdc          19 of 23 items passed
           fail input_delay/func: scan_in[1], scan_in[2], scan_in[3] and 4 more:
             [-4.621, -2.221] ns against the mean clock arrival at ss_100C_1v60
   PASS  lvs          11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL pennon_ofdm (not signed off): 23 passed; failed: mutants, crossings,
     power, ir, parasitics, sdc, record

The mutants item failed only because the pending list still held a row for
the draw that the bench now catches (26 of 30 and 19 of 20).

Causes and fixes
----------------

The crossings had no entries yet. The front end's two toggles are
synchronizers, its frame register a qualified crossing, each reset has its own
release chain, and ``clk_core`` and ``clk_dec`` are declared related because
the chip's clock unit divides one from the other with aligned edges. With
those entries the check passed 7 of 7 on the same layout.

Scan stitching named the scan-out buffers ``scan_out[N]_buffer``. Extraction
escapes the brackets, so the parasitics did not fit the layout and power and
IR drop could not run. The buffers are now named ``scan_out_buffer_N``. On
the rebuilt layout the parasitics check passed 3 of 3, power 6 of 6 and IR
drop 2 of 2.

The scan ports and, in shift, the functional clock pins were budgeted against
the mean clock arrival, while the constraints time them at the pins as the
tester drives them. The budgets now name the pins, and the sdc check passed
23 of 23 on the rebuilt layout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, ss / tt / ff
     - +0.990 / +3.756 / +4.366 ns
   * - Hold slack, func, ss / tt / ff
     - +0.612 / +0.241 / +0.109 ns
   * - Hold slack, shift, ss / tt / ff
     - +0.379 / +0.171 / +0.096 ns
   * - Mean clock arrival, ss: ``clk_core``, ``clk_dec``, ``clk_fe``
     - 4.62, 4.62, 2.66 ns
   * - Lines and branches covered
     - 98.2%, 97.8%
   * - Mutants caught, all and control
     - 86.7%, 95.0%
   * - Placed cells, utilization
     - 60,264, 46.0%
   * - DRC and router markers
     - 0, 0
   * - Power on the workload (rebuilt layout), standard cells and macros
     - 60.4 mW, 35.9 mW of it the macros' assumed figures
   * - Static IR drop (rebuilt layout)
     - 0.023%, fed over the block's met5 pins

Not judged by the command: clock insertion delay, which the project's own
script measures and which misses 3.5 ns at ss (``runs/insertion_delay.rst``).
