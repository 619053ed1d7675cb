First route
===========

The clock tree of ``runs/first_clock_tree.rst`` was routed with
``make route``. Global routing runs with the layer reserves of
``flow/hooks/pre_global_route.tcl``, repairs design rules and timing on the
global routes, and then repairs antennas with a 30% ratio margin. Detailed
routing starts only when no gcell edge overflows and the worst setup slack at
the slow corner is above -0.25 ns (``ROUTE_GATE_SLACK``). All figures here
use 8 threads.

Overflow at the FFT multiplier
------------------------------

With reserves of 0.45, 0.35, 0.1 and 0.1 on met1 to met4, the global router
ended with two edges over capacity by one track, both in the multiplier of
``u_fft[0]`` just south-west of the clock root:

.. code-block:: text

   violation type: Horizontal congestion
   	comment: capacity:15 usage:16 congestion:1
   	bbox = (1366.2000, 862.5000) - (1373.1000, 869.4000) on Layer -

The detailed router went on at that point, since nothing stopped it yet, and
finished with no marker. The global route hook now counts the edges left in
the last congestion report and stops the stage when any overflows. With
0.3 on met2 the gate stopped the next run on one edge of the same
multiplier. The overflow is horizontal, and met3 was only 19% used, so met3
lost its reserve. That passed once, and the next netlist overflowed again by
one horizontal track at (1352.4, 841.8), so met1 went from 0.45 to 0.4.

.. list-table::
   :header-rows: 1

   * - Reserves, met1 to met4
     - Overflowing edges
     - Detailed routing
   * - 0.45, 0.35, 0.1, 0.1
     - 2
     - ran, 0 markers
   * - 0.45, 0.3, 0.1, 0.1
     - 1
     - stopped by the gate
   * - 0.45, 0.3, 0.0, 0.1
     - 0, then 1 on a later netlist
     - ran, 0 markers
   * - 0.4, 0.3, 0.0, 0.1
     - 0
     - ran, 0 markers

Routed result
-------------

The last run, from the current RTL, took 5.4 minutes from synthesis to the
ECO stage. A later run of the same inputs, beside other jobs, took 7.6
minutes and gave the same layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Synthesis
     - 27
   * - Floorplan
     - 10
   * - Placement
     - 34
   * - Clock tree and repair
     - 45
   * - Global and detailed route
     - 35
   * - Fill, final database, GDS and picture
     - 73
   * - Hand-off views
     - 33
   * - ECO round
     - 65

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner, after the tree (estimated wires)
     - +0.39 ns, TNS 0
   * - Setup slack, slow corner, global routes
     - +0.96 ns, TNS 0
   * - Setup and hold slack on extracted wires (ECO stage, layout constraints)
     - +0.894 ns and +0.140 ns
   * - Hold slack after repair, both corners
     - +0.10 ns (the repair margin)
   * - Overflowing gcell edges
     - 0
   * - Detailed routing markers
     - 0
   * - Antenna violations after routing
     - 0 (one SRAM ``addr1`` pin at a side-area ratio of 403 against 400 after
       global routing, mended by the router's own repair)
   * - Signal wire
     - 4.03 m on global routes
   * - Standard-cell area (no fill, decap or tap)
     - 0.722 mm2
   * - Utilization (cells with taps, and macros, over the core)
     - 46.0%
   * - Hold buffers
     - 301 cells, 1,981 um2, 0.27% of the standard-cell area

The ECO stage found nothing to repair and wrote the database again. On an
earlier layout it was run with a hold margin of 0.2 ns to prove the repair
path: it added 3,434 hold buffers, rerouted 6,377 nets and ended with no
marker, setup +0.845 ns and hold +0.200 ns.

.. image:: pennon_ofdm_routed.png
   :width: 600

Not checked
-----------

KLayout's DRC and Magic's LVS were not run. The utilization of 46.0% is
within the floorplan's 45 plus or minus 3 points, so the core was not
resized. The sign-off timing of this layout is in
``runs/first_signoff_slack.rst``.
