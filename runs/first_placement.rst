First placement
===============

The first synthesis (``runs/first_synthesis.rst``) was taken through the
floorplan, global placement and detailed placement at 12.215 ns with
``make ci-flow``. Timing is at the slow corner with 5% derates, 10% on the
SRAMs, setup uncertainty of 3% of each period and placement parasitics. The
run took 66 s on 8 threads: synthesis 25 s, floorplan 9 s, placement 24 s and
the checks 8 s.

.. image:: pennon_ofdm_placed.png
   :width: 600

Results
-------

.. list-table::
   :header-rows: 1

   * - Group
     - Worst setup slack (ns)
     - Limit (5% of the period)
   * - ``clk_core``
     - +0.55
     - -0.61
   * - ``clk_dec``
     - +7.40
     - -1.22
   * - ``clk_fe``
     - +49.65
     - -4.20
   * - ``clk_scan`` (layout constraints only)
     - +17.09
     - -2.00
   * - Resets (recovery, bounded)
     - +4.16
     -
   * - Front-end crossing and other bounded paths
     - +7.20
     -

Total negative slack is 0. The worst ``clk_core`` path ends in the upper
splitter's multiplier:

.. code-block:: text

   u_split_upper.u_multiplier.low_partial[25]$_DFF_P_/D (sky130_fd_sc_hd__dfxtp_1)   11.54   10.99    0.55 (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, taps left out
     - 54,028 (8 macros)
   * - Tap cells
     - 47,723
   * - Utilization, cells with taps and macros over the core
     - 42.9%
   * - Standard-cell density in the free rows
     - 16%
   * - Global placement overflow
     - 0.099
   * - Buffers added by placement repair
     - 83 in 64 nets, 45 at the ports

The floorplan checks pass (22 passed, 0 failed), and the grid and supply-pin
checks pass on the detailed placement.

Decisions
---------

The plan sized the core at 2.77 by 1.85 mm from an estimated 0.45 mm2 of
cells. The first synthesis gave 0.545 mm2, so the core was derived again
(``doc/floorplan.rst``) and grew from 4.92 to 5.42 mm2. The earlier core
would have held 49% at the routed stage.

.. list-table::
   :header-rows: 1

   * - Core
     - Size (um)
     - Area (mm2)
     - Projected routed utilization
   * - From the plan, on the 6.9 um offset
     - 2718 x 1812
     - 4.92
     - 49.4%
   * - From the first synthesis
     - 2852 x 1901
     - 5.42
     - 44.9%

Two faults in the floorplan script showed up on the way and were mended.
Macro positions were rounded to the nearest site, which made two channels
59.8 um wide, so positions now round up. Global placement put about 200 cells
in the macro halos, because it reads blockages and not the cut rows, so each
halo now also carries a hard placement blockage.

Unclocked SRAM port 1
---------------------

On the first run ``make ci-flow`` failed on every mode, because the clock
pin of each SRAM's port 1 was tied low in the wrappers and so stayed
unclocked:

.. code-block:: text

   Warning: There are 8 unclocked register/latch pins.
     u_chan_lower.u_store.u_macro/clk1
     u_chan_upper.u_store.u_macro/clk1
     ...

Sign-off requires a clean ``check_setup`` as well. Neither case analysis nor
a disabled arc on the pin cleared it. On a stand-in netlist, tying ``clk1`` to
the wrapper's own clock (``csb1`` stays high, so port 1 stays idle) made all
three modes clean, and the wrappers were changed that way. The RTL had grown
in the meantime, so the second run also has more cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (synthesis)
     - Flip-flops
     - ``clk_core`` slack (ns)
     - Utilization
     - ``make ci-flow``
   * - First, ``clk1`` tied low
     - 51,785
     - 9,697
     - +0.55
     - 42.9%
     - fails, 8 unclocked pins in each mode
   * - Second, ``clk1`` on the port-0 clock
     - 54,770
     - 11,382
     - +0.76
     - 43.9%
     - passes, all floorplan and design checks

The second synthesis has 0.595 mm2 of standard cells, which projects the
routed utilization to about 46% on the present core. That is inside the
check's tolerance, and the core is to be corrected once from the first routed
run.

Early sign-off
--------------

``signoff run signoff/pennon_ofdm.toml --early`` on the second placement
passed lock, exceptions, constrained and the tap rule, and failed ``sdc``:

.. code-block:: text

   fail driver/func: clk_core, clk_dec, clk_fe and 4 more: driven by sky130_fd_sc_hd__buf_4, and no [[timing.port]] gives its driver
   fail input_delay/shift: clk_core, clk_dec, clk_fe and 6 more: no [[timing.port]] gives input_ns
   fail output_delay/shift: dec_data[0], dec_data[10], dec_data[11] and 31 more: no [[timing.port]] gives output_ns

The constraints give every port a driver, a load and a delay in both modes,
while the locked limits name only the functional budgets of ``fe_*`` and
``dec_*``. With ``[[timing.port]]`` entries for the other ports added to a
copy of the sign-off configuration (clock, reset, scan and test drivers, the
shift budget of 0 to 8 ns for the functional ports and scan ports in shift,
and 0 to 2.4 ns for the scan ports in the functional mode), the same run gave
SIGNOFF PARTIAL with all five checks passed. The entries still have to go into
``signoff/pennon_ofdm.toml``.

Not checked yet
---------------

Hold (no tree exists yet), routing congestion at the channel mouths and along
the south row, and clock insertion delay over the 1.4 mm trunk.
