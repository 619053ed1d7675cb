Floorplan and power grid
========================

Pennon-OFDM is one flat sky130hd block with eight SRAM macros in two rows.
The upper sideband's memories run along the north edge and the lower
sideband's along the south edge, each row in data-flow order from west to
east: circular buffer, FFT bank 0, FFT bank 1, channel store. The datapaths
sit in the band between the rows, next to the port-0 pins of their macros.
A west column without macros takes the front end and the host canceller, and
an east column takes the output port. The clock root and the four root clock
gates are fixed in the middle of the band.

.. image:: ../runs/pennon_ofdm_placed.png
   :width: 600

The scripts that build it are ``flow/floorplan.tcl`` (macros, blockages and
clock root), ``flow/pins.tcl``, ``flow/pdn.tcl``,
``flow/hooks/tapcell.tcl`` and ``flow/spares.tcl`` (spare cells). Sizes are set in ``flow/settings/pennon_ofdm.mk``.

Running the flow
----------------

Each stage saves its database as ODB and DEF under ``build/flow/`` and runs
again only when the content of its inputs has changed (a SHA-256 of the
files is kept beside the database).

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make synth``
     - ``build/flow/synth/pennon_ofdm.v`` and ``synth_cells.txt``
   * - ``make floorplan``
     - ``build/flow/floorplan.odb``, ``floorplan.def``
   * - ``make place``
     - ``build/flow/place.odb``, ``place.def``, slack at the slow corner
   * - ``make ci-flow``
     - all of the above, then the design checks
   * - ``make cts``
     - clock trees and the repair after them
   * - ``make route``
     - global and detailed routing, antenna repair
   * - ``make final``
     - fill, ``build/flow/final/`` with the routed DEF, ODB, netlist and GDS
   * - ``make eco``
     - the scripted ECO round on the routed layout, ``build/flow/eco/``, and
       the list of spare cells, ``doc/spares_pennon_ofdm.csv``
   * - ``make views``
     - hand-off views of the ECO round's layout in ``build/flow/views/``:
       LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, GDS,
       list of spares (:doc:`handoff`)
   * - ``make flow-branches``
     - flip-flops behind each root gate
   * - ``make flow-picture``
     - ``runs/pennon_ofdm_placed.png``

You can point a run elsewhere with ``FLOW_BUILD=DIR``. The whole chain from
synthesis through the ECO takes about six minutes on 8 threads.

``make ci-flow`` fails when any mode leaves an endpoint unconstrained or a
register unclocked (``check_setup``), when a constraint names an object that
does not exist, when a macro is outside the core, off the manufacturing grid,
unfixed or overlapping another, when a supply pin is on no supply net, when
the placed grid leaves a cell cut off, or when ``scripts/check_floorplan.py``
fails. It runs through detailed placement, because the halo and grid checks
need legal rows.

Core size
---------

The core is sized from the cell area that the routed database will hold, not
from the synthesis area. The figures below come from the first synthesis of
the full RTL (``runs/first_synthesis.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Area (mm2)
     - Basis
   * - Synthesized standard cells
     - 0.545
     - 2.258 mm2 total less the macros
   * - Scan flip-flop swap
     - 0.061
     - 6.3 um2 for each of 9,697 flip-flops
   * - Tap cells
     - 0.060
     - 47,723 taps of 1.25 um2 at a 14 um tap distance
   * - Clock tree and repair buffers
     - 0.055
     - 10% of the synthesized area
   * - Projected standard cells
     - 0.720
     -
   * - SRAM macros
     - 1.713
     - 2 x 683.1 x 416.54 um and 6 x 479.78 x 397.5 um
   * - Core at 45%
     - 5.408
     - (0.720 + 1.713) / 0.45

At 3:2 that gives a core of 2848 by 1899 um. The height is then moved to the
nearest row count that puts the north edge 0.8 to 1.5 um above a multiple of
6.9 um, because SRAM rows whose top edges sat there routed on sky130hd and
rows 2.5 or 3.6 um above the grid overflowed. The width follows at 3:2 on the
site grid.

.. list-table::
   :header-rows: 1

   * - Box
     - Lower left (um)
     - Upper right (um)
     - Size
   * - Die
     - 0, 0
     - 2881.44, 1925.76
     - 5.549 mm2
   * - Core
     - 14.72, 10.88
     - 2866.72, 1912.16
     - 2852.00 x 1901.28 um, 6,200 sites by 699 rows, 5.423 mm2

The core top at 1912.16 um is 0.86 um above 277 x 6.9 um. The die reaches
13.6 um beyond the core on the north side and 10.88 um on the south side,
which leaves room for the port-1 tie-offs on the north faces of the upper
macros.

The projected utilization of the routed database is 44.9%. A placed database
before scan insertion and the clock tree holds about 2 points less (42.9% in
the first placement), so the floorplan check accepts 45% plus or minus 3
points, measured as standard cells with taps (no fill or decap) plus macros
over the core area. Correct the core once from the first routed run.

Macros
------

Every macro is found by its master name and by the path of its unit, so the
script does not depend on the instance names that synthesis makes up.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
   * - ``u_split_upper.u_buffer``
     - R0
     - 294.86, 1495.62
   * - ``u_fft[1].u_engine.u_bank0``
     - R0
     - 1078.24, 1514.66
   * - ``u_fft[1].u_engine.u_bank1``
     - R0
     - 1638.06, 1514.66
   * - ``u_chan_upper.u_store``
     - R0
     - 2197.88, 1514.66
   * - ``u_split_lower.u_buffer``
     - MX
     - 294.86, 10.88
   * - ``u_fft[0].u_engine.u_bank0``
     - MX
     - 1078.24, 10.88
   * - ``u_fft[0].u_engine.u_bank1``
     - MX
     - 1638.06, 10.88
   * - ``u_chan_lower.u_store``
     - MX
     - 2197.88, 10.88

The table names the wrappers, and each holds its macro as ``u_macro``. The
upper row sits flush with the north core edge and the lower row, mirrored,
flush with the south edge, so that every port-0 pin face (data, mask and
clock on the macro's south face in R0) looks into the band. Flush edges also
leave no short rows behind the macros, which would get no tap. Each macro
stands on the site grid in x.

The rows leave these gaps, from west to east:

.. list-table::
   :header-rows: 1

   * - Gap
     - Width (um)
     - Use
   * - West column
     - 280
     - front-end receiver, host canceller, front-end pins
   * - Buffer to bank 0
     - 100
     - south pins for the core clock, scan and reset
   * - Bank 0 to bank 1
     - 80
     - address and control pins on the west face of bank 1
   * - Bank 1 to store
     - 80
     - address and control pins on the west face of the store
   * - East column
     - 189
     - output port and the decoder pins

Each macro carries address and control pins on its west face and port-1 ties
on its east face, so every channel carries about ten signals plus the
neighbour's ties. Channels of 40 um were too narrow on sky130hd, so none is
under 60 um here. The macros block met1 to met4 entirely.

Keep-outs
~~~~~~~~~

Around every macro a halo of 10 um (``MACRO_PLACE_HALO``) is kept free of cells:
the rows are cut there before the taps go in, and a hard placement blockage
covers the same box for global placement. Every channel between two macros
of a row is covered, for the depth of the deeper macro, by a soft placement
blockage, so that the placer does not crowd the channel mouths and the
router keeps its tracks there.

Clock root
~~~~~~~~~~

The core clock mux in ``u_clk_rst`` (the cell whose input is ``clk_core``)
is fixed in the first row beside the ``clk_core`` pin in the south channel,
and the four root gates (the ``sky130_fd_sc_hd__sdlclkp`` cells of
``u_clk_rst``) are fixed 20 um to either side of the core centre, one row
pair above and below. The mux is placed by the tap hook after the rows are
cut, because ``cut_rows`` leaves a row that holds a placed cell whole. Four
trunk buffers beside the mux carry the clock about 1.4 mm to the gates on a
rule of twice the width and spacing, so the root gates stay one buffer from
the root of the core tree. In the block the channel gate, whose branch sets
the insertion delay, has a fifth trunk buffer to itself
(``CTS_TRUNK_ALONE``). The decoder and front-end muxes are moved by the
clock tree script to the centre of their registers, with a buffer at each
pin. The ``clk_scan`` pin lies 10 um from the ``clk_core`` pin and drives
the core mux's scan input with no cell between, as ``clk_core`` drives its
functional input. A ``clkbuf_2`` at the scan pin drives a buffer beside it,
which carries ``clk_scan`` about 2.2 mm to the decoder mux, and a second
buffer beside that one carries it about 0.9 mm to the front-end mux, which
both stand well inside the band. The small cell takes most of the
buffer's load off the pin, so that the core mux sees ``clk_scan`` within
0.03 ns of ``clk_core`` at ss. The clock tree budget is in :doc:`specification`.

Pins
----

Signal pins lie on met2 (north and south edges) and met3 (east and west
edges), each centred on a routing track.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position
   * - ``fe_data[3:0]``, ``fe_strobe``
     - west
     - from 110.9 um up, 5.44 um apart, beside the front-end receiver
   * - ``clk_fe``, ``rst_fe_n``
     - south
     - west end, at about 55 and 65 um
   * - ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - south
     - in the buffer to bank 0 channel, from 990 um, 1.84 um apart
   * - ``clk_core``, ``clk_scan``
     - south
     - middle of the same channel, 10 um apart
   * - ``scan_out[7:0]``
     - south
     - east part of the same channel, 1.84 um apart
   * - ``rst_dec_n``, ``clk_dec``
     - south
     - east end, at about 2817 and 2827 um
   * - ``dec_data[31:0]``, ``dec_valid``, ``dec_last``, ``dec_ready``
     - east
     - centred on the band, 2.72 um apart

Power grid
----------

The grid has two nets, ``VDD`` and ``VSS``, with block pins on met5.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Extent
   * - met1
     - rails on every row, 0.48 um
     - standard-cell rows
   * - met4
     - vertical straps, 1.6 um wide, 27.14 um pitch
     - standard-cell area only, stopping at the macro halos
   * - met5
     - horizontal straps, 1.6 um wide, 27.2 um pitch
     - the whole core, over the macros too
   * - met4 to met5
     - vias
     - at every crossing, and onto each macro's met4 ``vccd1`` and ``vssd1``
       straps

The macros keep their own met4 supply straps, so the core grid leaves met4
to them, and the met5 straps join them to the rest of the grid. Signals use
met1 to met4 only (``MAX_ROUTING_LAYER``), and met5 carries no signal.

IR drop
~~~~~~~

Static drop must stay under 2% on each rail. Macro power is taken as 4 mW for
each 512x32 macro and 2.5 mW for each 256x32 macro, 23 mW for the eight, and
standard-cell power comes from the workload run at sign-off. A 512x32 macro
draws about 2.2 mA at 1.8 V through the 15 met5 straps of each net that cross
it, so its own share of the drop is small. The drop is dominated by the
standard-cell current fed through the met4 and met5 mesh. Sign-off measures it
on the routed database, and the macro figures are estimates because the SRAM
views are typical-only.

Spare cells
-----------

The spare clusters that :doc:`specification` plans (Spare cells) are added
by ``flow/spares.tcl`` in the placement step. It runs as ``POST_RESIZE_TCL``,
after global placement, the scan stitching and the repair that follows
them, and before detailed placement, which legalizes the spares with the
rest. The chains are stitched by then, so no chain can take a spare
flip-flop, and the stitcher never sees a plain flip-flop, on which it would
stop.

The script places the clusters from the placed logic (the cells of LEF
class ``CORE``), which it finds by query:

1. A grid of square tiles at ``SPARE_PITCH`` covers the core, with every
   second row of tiles shifted by half a tile. Each tile that holds logic
   gets one cluster, at the logic cell nearest the centre of that logic. A
   tile with less than a twentieth of the mean logic density gets none,
   since it holds only a sliver of the band beside a macro halo or the
   macros' tie cells in a channel. The clusters therefore follow the logic
   and stand on free rows, never on a macro.
2. Each unit in ``SPARE_UNITS``, found by its instance path, gets a grid of
   its own at ``SPARE_UNIT_PITCH`` over its own cells, with a cluster in
   each tile in the same way.
3. Each cluster is set side by side in the row nearest its site, and
   detailed placement moves it to legal sites nearby.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value, both configurations
   * - ``SPARE_CLUSTER``
     - the mix of one cluster as ``master:count``, as the specification gives
   * - ``SPARE_PITCH``
     - 180 um
   * - ``SPARE_UNITS``
     - ``u_split_lower``, ``u_split_upper``, ``u_chan_lower``,
       ``u_chan_upper``, ``u_output``, ``u_config``
   * - ``SPARE_UNIT_PITCH``
     - 400 um

Cluster ``n`` holds ``spare_n_inv_0``, ``spare_n_inv_1``,
``spare_n_nand2_0`` and so on to ``spare_n_dfrtp_0``, named after their
cells, and its tie cell ``spare_n_tie``, whose ``LO`` output drives the net
``spare_n_low``. The gates, the tie cells and the tie nets are marked
dont_touch, so that no repair resizes, buffers or removes them. The
flip-flops are not, because a dont_touch flip-flop stops the tree builder
(ODB-0370). They have no timing path, and no repair touched them in either
layout below. The ECO round repaired nothing on those layouts, so it was
also run on the block's routed database with a hold margin of 0.15 ns: it
added 1,707 cells and rerouted 3,060 nets, and every spare kept its place
and its tie. A metal-only change clears dont_touch on the spares and the
tie net that it uses (:doc:`eco`).

The pitch was chosen on the placed databases of the release 1.3 runs (block
on 8bc79e6, derivative on ea2a39f), with the spares added and legalized in a session of their own and the reach
counted by ``scripts/spare_list.py`` (the share of placed cells that find
30 spare gates and 4 spare flip-flops within 200 um). At 180 um the reach
is about 93%, and a coarser grid loses it fast:

.. list-table::
   :header-rows: 1

   * - Pitch (um)
     - Block: spares, share of cells, reach
     - Derivative: spares, share of cells, reach
   * - 180
     - 1,134, 1.89%, 93.5%
     - 1,188, 2.16%, 92.1%
   * - 190
     - 972, 1.63%, 79.4%
     - 1,026, 1.87%, 79.1%
   * - 200
     - 918, 1.54%, 73.7%
     - 981, 1.79%, 73.3%

The derivative's share is higher because its logic covers as many tiles of
the grid as the block's (103 in the layouts below) with about 9% fewer
cells, and its units in ``SPARE_UNITS`` get more clusters of their own (26
against 22).

The release layouts of 1.4 (the flow of commit ec80987, the same routed
DEFs as the release runs of commit 9c6ab22) hold the spares below. ``make eco`` writes the figures with the list
(``eco/spare_list.log``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Block
     - Derivative
   * - Clusters, on the grid and over the units
     - 125 (103 and 22)
     - 129 (103 and 26)
   * - Spares, of them flip-flops
     - 1,125, 125
     - 1,161, 129
   * - Share of the placed cells
     - 1.84% of 61,003
     - 2.07% of 56,016
   * - Area of the spares and of their ties
     - 9,697 and 469 um2
     - 10,007 and 484 um2
   * - Utilization added
     - 0.19 points
     - 0.23 points
   * - Leakage of spares and ties (Liberty), tt and ss
     - 4.7 nW and 6.1 uW
     - 4.9 nW and 6.3 uW
   * - Placed cells with 30 spare gates and 4 spare flip-flops within 200 um
     - 90.8%
     - 89.8%
   * - The same, over the units in ``SPARE_UNITS``
     - 97.4% to 100%
     - 94.7% to 100%
   * - The same, over the other units
     - 83.4%
     - 80.3%
   * - Routed utilization (``scripts/check_routed.py``)
     - 46.1% (45.9% in the 1.3 release run)
     - 45.4% (45.2% in the 1.3 release run)

The spares' leakage at ss is about 1.3% of the block's standard-cell
leakage there (0.47 mW in the search window, :doc:`power`), and negligible
at tt. Both
layouts keep their outlines and pass the routed utilization check of 45%
plus or minus 2 points. Of the cells that the spares do not reach, about
three quarters lie in the FFT engines, the correlator and the canceller,
and most (92% in the block, 86% in the derivative) still find 20 spare
gates and 3 spare flip-flops within 200 um.

Floorplan checks
----------------

``scripts/check_floorplan.py`` holds a placed DEF, ``flow/config.mk`` and
the configuration's settings to the rules below, prints each check and ends with ``N passed, M failed``. It
exits with 1 on any failure. ``tests/cases/floorplan_bad/`` holds a small DEF
that breaks most rules, on which it must fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Core area
     - the rows span exactly ``CORE_AREA``
   * - Utilization
     - 45% plus or minus 3 points
   * - Aspect
     - core width over height within 1% of 1.5
   * - Macros
     - as many SRAMs as the settings' rows name, fixed, R0 in the north row
       and MX in the south row, each in the row that the settings give
   * - Halos
     - no standard cell within ``MACRO_PLACE_HALO`` of a macro
   * - Channels
     - at least 60 um between neighbours in a row, each under a soft
       blockage
   * - Pins
     - ``fe_*`` west, ``dec_*`` east, clocks, resets, scan and
       ``test_mode`` south, ``clk_fe`` and ``rst_fe_n`` west of the south row,
       ``clk_dec`` and ``rst_dec_n`` east of it
   * - Layers
     - ``MAX_ROUTING_LAYER`` is met4, and no pin or wire of a signal is on
       met5

One-engine derivative
---------------------

The derivative ``pennon_ofdm_one_engine`` has one FFT engine that transforms
both sidebands in turn, and six SRAM macros: the two 512x32 circular
buffers, the engine's two 256x32 banks and the two 256x32 channel stores.
It has its own outline, sized the same way as the block's. Its settings are
in ``flow/settings/pennon_ofdm_one_engine.mk``, and every script of the flow
is shared with the block (``make ... CONFIG=pennon_ofdm_one_engine``).

.. image:: ../runs/pennon_ofdm_one_engine_placed.png
   :width: 600

The core is sized from the specification's estimate for the derivative:
0.722 mm2 of cells and taps and 1.332 mm2 of macros at 45%, which is
4.564 mm2. At 3:2 that gives 641 rows and 5,685 sites.

.. list-table::
   :header-rows: 1

   * - Box
     - Lower left (um)
     - Upper right (um)
     - Size
   * - Die
     - 0, 0
     - 2644.54, 1768.00
     - 4.676 mm2, within the die goal of 4.770 mm2
   * - Core
     - 14.72, 10.88
     - 2629.82, 1754.40
     - 2615.10 x 1743.52 um, 5,685 sites by 641 rows, 4.559 mm2

The die margins are the block's. The north row does not stand flush with
the core top as the block's does. The upper buffer's second port, which the
engine reads, has its output pins on the macro's north edge, and in the
first layout their buffers stood beyond the macro's halo, so 32 of those
pins carried up to 62 fF against their limit of 27.56 fF. The settings
therefore leave the halo and six rows (16.32 um) above the north row
(``FLOORPLAN_NORTH_ROWS``), where the placer puts those buffers, at
y = 1738.08 um. The script then lowers the row so that its top edges sit
0.8 to 1.5 um above a multiple of 6.9 um, here at 1726.50 um, 1.5 um above
250 x 6.9 um. For the block the row stays flush, because its core top
already sits 0.86 um above the grid.

The macros stand in two rows of three, which the data flow sets:

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Reason
   * - ``u_split_upper.u_buffer``
     - R0
     - 395.14, 1309.96
     - beside the upper splitter and the correlator, which write and read it
   * - ``u_chan_upper.u_store``
     - R0
     - 1178.52, 1329.00
     - beside the upper channel unit in the east half of the band
   * - ``u_chan_lower.u_store``
     - R0
     - 1738.34, 1329.00
     - beside the lower channel unit, next to the upper one
   * - ``u_split_lower.u_buffer``
     - MX
     - 395.14, 10.88
     - beside the lower splitter and the correlator
   * - ``u_fft[0].u_engine.u_bank0``
     - MX
     - 1178.52, 10.88
     - under the engine, beside bank 1
   * - ``u_fft[0].u_engine.u_bank1``
     - MX
     - 1738.34, 10.88
     - under the engine, beside bank 0

The engine reads one bank and writes the other in every butterfly stage, so
both banks stand side by side in the south row, with the engine's logic
above them, as each engine of the block stands over its own banks. Bins
leave the engine once a symbol for each sideband, so the channel units and
their stores can sit further from it, in the north-east, next to each other
and to the output port in the east column. The two buffers stay at the west
end of their rows, next to the splitters, the correlator and the front end.
Every macro faces its port-0 pins into the band, as in the block.

.. list-table::
   :header-rows: 1

   * - Gap
     - Width (um)
     - Use
   * - West column
     - 380
     - front-end receiver, host canceller, splitters and correlator
   * - Buffer to next macro
     - 100
     - south pins for the core clock, scan and reset
   * - Between the other two macros
     - 80
     - address and control pins on the west face of the east macro
   * - East column
     - 412
     - output port, channel units and the decoder pins

The west column is wider than the block's 280 um, since the band is
shorter and the front end, canceller and splitters need the same area. The
pins, keep-outs, clock root and power grid follow the block's rules, with
the south channel east of the lower buffer taking the clock, scan and reset
pins. The derivative has three root gates (the canceller, channel and FFT
gates), because the second FFT gate has no registers and synthesis removes
it. The canceller and FFT gates are fixed at the core centre as in the
block. The channel units fill the east half, with their registers' mean
about 770 um east of the centre. The channel gate stands beside the others
and drives a trunk stage that carries the clock east to the branch's first
stage (``CTS_TRUNK_STAGE``, :doc:`specification`). Release 1.3 moved the
gate 560 um east instead (``FLOORPLAN_ROOT_SHIFT``, now empty), which put
that wire ahead of the gate, where it ran in search. ``FLOORPLAN_ROOT_SHIFT``
stops on a name that is no root gate.

The band holds 7% more cell area per free um2 than the block's. At the
block's placement density of 0.35, single gcells in the channel units and
in the engine's multiplier reached their global-route capacity, so the
derivative places at 0.30 (``PLACE_DENSITY`` in its settings).

Known limits
------------

The lower row cannot meet the 6.9 um offset as well: its two macro heights
put their top edges at different offsets, and its bottom edges sit on the
core edge, which is on the row grid. Every routed layout of the derivative
at a density of 0.30 had no overflowing gcell edge. A trial with the north
rows at 0.35 overflowed on one edge.
