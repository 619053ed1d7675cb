Own checks on the routed layout
===============================

The project's own scripts (``doc/measurements.rst``) ran on the layout built
at commit 32a8cf1, after the ECO stage (``build/flow/eco``), with the
parasitics that the second whole sign-off extracted at each corner.

Results
-------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
     - Figure
   * - ``check_routed.py``
     - 3 passed, 0 failed
     - utilization 46.0%, aspect 1.500, pins on their sides
   * - ``clock_report.py``
     - 43 passed, 2 failed
     - insertion at ss: ``clk_core`` 4.506 to 4.717 ns, ``clk_dec`` 4.630 to
       4.639 ns, limit 3.5 ns (both fail); ``clk_fe`` 2.602 to 2.668 ns
       against 3.0 ns; every skew and SRAM read-data margin passes
   * - ``hold_buffers.py``
     - 8 passed, 0 failed
     - 246 hold buffers, 1,377.6 um2, 0.19% of standard-cell area; worst
       hold +0.092 ns (shift, ff)
   * - ``scan_shift_sim.py``
     - 16 passed, 0 failed
     - eight chains of 1,429 or 1,430 flip-flops on the routed netlist
   * - ``idle_power.py``
     - 1 passed, 0 failed
     - search 4.600 mW over decode 38.918 mW, 11.8% against 18%, on the
       routed netlist with the typical corner's extracted parasitics and the
       workload's search and decode windows (one symbol each)
   * - ``xprop_check.py``
     - 4 passed, 0 failed
     - ``dec_valid``, ``dec_last`` and ``scan_out`` known at every
       ``clk_dec`` edge after reset, over 6,000 core cycles

Lines from the clock report at ss:

.. code-block:: text

   clock_report: ss_100C_1v60 clk_core skew: pass (0.212 ns over 11278 sinks, limit 0.6)
   clock_report: ss_100C_1v60 clk_core insertion: FAIL (4.506 to 4.717 ns, limit 3.5)
   clock_report: ss_100C_1v60 clk_dec insertion: FAIL (4.630 to 4.639 ns, limit 3.5)
   clock_report: ss_100C_1v60 clk_fe insertion: pass (2.602 to 2.668 ns, limit 3.0)
   clock_report: ss_100C_1v60 clk_core to clk_dec skew: pass (0.121 ns over 598 registers, limit 0.6)
   clock_report: ss_100C_1v60 u_fft[0].u_engine.u_bank0.u_macro read data: pass (margin 0.808 ns ...)

At tt and ff every clock passes, the worst insertion being 2.614 ns
(``clk_core``, tt).

The insertion delay at ss is the one target of the requirements that this
layout misses. The cause and the three attempts are in ``first_clock_tree.rst``
and ``insertion_delay.rst``, and the miss stands in the pending list.
