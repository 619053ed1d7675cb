Integration notes
=================

``pennon_ofdm`` is one flat sky130hd block with eight SRAM macros, placed once
on the receiver chip. It takes frames from the tuner's digital front end on
its west edge, sends soft decisions to the Layer 1 decoder from its east edge,
and takes its clocks, resets and test controls on its south edge. You get it
as a GDS, an abstract, a Liberty model per corner, a netlist with parasitics
per corner, and constraints for the functional and the scan shift modes
(:doc:`handoff`). The figures that depend on the layout (pin positions,
insertion delays, chains, power, slack) stand in `Figures of the current
layout`_ at the end of this page, each with the run that made it.

Outline, pins and layers
------------------------

The outline is 2881.44 by 1925.76 um. Signal pins lie on the outline, on met2
along the south edge and on met3 along the west and east edges, each centred
on a routing track. No pin lies on the north edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Connect to
   * - ``fe_data[3:0]``, ``fe_strobe``
     - west
     - the front end's data and strobe, beside ``clk_fe``
   * - ``clk_fe``, ``rst_fe_n``
     - south, west end
     - the front end's forwarded clock, and the chip's reset of the front-end
       domain
   * - ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - south, middle channel
     - the chip's core reset, and the test controller
   * - ``clk_core``, ``clk_scan``
     - south, middle channel
     - the chip clock unit's 81.86 MHz output, and the test controller's
       shift clock
   * - ``scan_out[7:0]``
     - south, middle channel
     - the test controller
   * - ``rst_dec_n``, ``clk_dec``
     - south, east end
     - the decoder's reset, and the chip clock unit's 40.93 MHz output
   * - ``dec_data[31:0]``, ``dec_valid``, ``dec_last``, ``dec_ready``
     - east
     - the Layer 1 decoder's input stream
   * - ``VDD``, ``VSS``
     - met5 straps over the core
     - the chip's grid

The abstract reserves the layers below. You can route nothing over the block.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use inside the block
     - In the abstract
   * - li1 to met3
     - cells and signal wires
     - obstructed over the whole outline
   * - met4
     - signal wires, vertical grid straps over the cell rows, the SRAMs' own
       supply straps
     - obstructed over the whole outline
   * - met5
     - horizontal grid straps across the core, 1.6 um wide, 27.2 um pitch, no
       signal
     - obstructed over the whole outline, with the straps as ``VDD`` and
       ``VSS`` pins

The supply straps run between the core edges, 14.72 um inside the outline on
the west and east sides, and the GDS holds no met5 in those margins. Join
your grid to the ends of the straps there. The abstract marks those margins as
obstructed too, so your router must be allowed to reach a pin through an
obstruction of its own net. A join of this kind was not tried.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - What the block assumes at its pins
   * - ``clk_core``
     - 81.86 MHz (12.215 ns)
     - chip clock unit
     - rising edges aligned with those of ``clk_dec``
   * - ``clk_dec``
     - 40.93 MHz (24.43 ns)
     - chip clock unit, ``clk_core`` divided by two
     - rising edges aligned with every second ``clk_core`` edge
   * - ``clk_fe``
     - 11.91 MHz (83.96 ns)
     - forwarded by the front end with its data
     - no phase relation with ``clk_core``, within 200 ppm of the
       broadcast's sample rate and 1,000 ppm of ``clk_core``
   * - ``clk_scan``
     - 25 MHz (40 ns)
     - test controller, in scan shift only
     - drives every tree while ``test_mode`` is high

``clk_fe`` sets the sample rate, so its error is an offset against the
broadcast that the receiver must follow. Within 200 ppm the model decodes
without error. The symbol timing follows up to about 230 ppm at the reset
``AVERAGING`` (:doc:`unit_correlator`), but from 300 ppm the decisions carry
errors, a few a packet at 300 ppm and 30 to 60 at 500 ppm (:doc:`model`).
Against ``clk_core`` it may be 1,000 ppm off either way, for which the
latency and stall figures of :doc:`latency` are derived.

The block times the paths between ``clk_core`` and ``clk_dec`` both ways, with
both clocks at its pins at the same time. Any skew that your tree leaves
between the two pins comes off the slack of those paths. A late ``clk_dec``
takes it off the hold slack of the paths from ``clk_core`` to ``clk_dec`` and
off the setup slack of the paths back, and an early one the other way round.
Keep the skew at the pins below the smallest of those slacks in `Figures of
the current layout`_, in this layout a hold slack at ff.

The decoder port is timed against the mean arrival of ``clk_dec`` at the
block's port registers (`Figures of the current layout`_), not against the
pin. Balance your tree so that the decoder's registers see ``clk_dec`` at
that mean arrival, and the 11 ns output budget and the 0.3 ns hold at the
decoder hold as specified. The Liberty carries the block's insertion delays
as clock tree paths on ``clk_core``, ``clk_dec`` and ``clk_fe``, so a
latency-aware tree builder can balance against them directly.

The front-end port is timed at the pins: the data must change 0.5 to 30 ns
after the rising edge of ``clk_fe`` as seen at the block's ``clk_fe`` pin.
Route ``clk_fe`` and ``fe_*`` from the front end with matched delay, because
any lead of the data over the clock at the pins eats into the 0.5 ns. The
block's own ``clk_fe`` tree is covered by its hold repair.

The insertion delay of every clock is judged as its late arrival with the
5% derate, and the current flow keeps it inside the specification's limits
at every corner: 3.5 ns for ``clk_core``, ``clk_dec`` and ``clk_scan``,
3.0 ns for ``clk_fe``. `Figures of the current layout`_ and `Figures of
the derivative's layout`_ give the late arrivals on the release layouts.

In shift ``clk_scan`` reaches the registers of all three trees within 0.6 ns
of each other, and its insertion delay at each corner stands with the other
clocks' in `Figures of the current layout`_. Balance the chip's scan clock
tree against those figures. The Liberty views model the functional mode
only and carry no clock tree path for ``clk_scan``. The scan ports are
timed against the scan clock's mean arrival at the port registers, which
is given there too.

Resets
------

Each reset is active low and asserted asynchronously. Each domain releases
through a two-stage synchronizer on its own clock, so the clock must run when
you release it. The output port takes ``rst_core_n`` and ``rst_dec_n`` through
a synchronizer on ``clk_dec`` for both edges, so ``clk_dec`` must also run when
you assert either of them.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_fe_n``
     - Clears the front-end receiver and loses the frame in progress. The
       core ignores frames from the moment it sees the reset until 16 core
       cycles after it sees the release. A receiver that decodes drops the
       current window and returns to search.
   * - ``rst_core_n``
     - Returns every core unit and register to its reset state, and the
       receiver starts again in search. The output port is held and emptied
       too, on ``clk_dec`` edges. ``dec_valid`` falls at the third
       ``clk_dec`` edge after the fall, so you can still take words of the
       packet in flight at the first three edges, and the rest of it is
       lost. The first frame taken after the release is the first one that
       completes after it.
   * - ``rst_dec_n``
     - Clears ``dec_valid``, ``dec_last`` and ``dec_data`` at once, and holds
       and empties the output port. A decision packet offered during the hold
       is dropped whole, so the stream resumes with a whole packet. Status
       requests taken during the hold wait and are answered after it, whether or not a decision packet follows. Decoding
       goes on.

No port takes a transfer while the logic behind it is in reset: beats on
``fe_*`` are ignored while ``rst_fe_n`` is low, no frame is taken while
``rst_core_n`` is low, and ``dec_valid`` stays low while the output port is
held. :doc:`interface` gives the frames near a reset edge that may or may
not be taken.

The output port's hold ends at the fourth ``clk_dec`` edge after both
``rst_core_n`` and ``rst_dec_n`` are high. Where the two overlap, the port
stays held until then, whichever order they fall and rise in. A core reset
inside a decoder hold restarts the receiver behind the held port, and a
decoder release while a core reset inside its hold is still low changes
nothing until the core reset ends. The port samples ``dec_ready`` on
``clk_dec`` edges until the hold begins, also while ``rst_dec_n`` is low, so
keep ``dec_ready`` to its timing through your own reset.

At power-up, assert all three resets together. They need no clock to take
effect, except the output port's hold, which needs two ``clk_dec`` edges.
``rst_dec_n`` keeps ``dec_valid`` low until then.
Start ``clk_core``, ``clk_dec`` and ``clk_fe``, then release
``rst_core_n``, then ``rst_dec_n``, then ``rst_fe_n``. This is the order that
the testbench uses, and other orders were not simulated. Let the front end send
no configuration write or status request for at least 32 ``clk_fe`` cycles
after ``rst_fe_n`` rises, since the first frame after the release can be lost
while its synchronizer settles. Beats without a strobe and idle frames are
both allowed in that time.

Hold each reset low for at least three frames (48 ``clk_fe`` cycles, about
4.0 us). That is the shortest pulse that the top-level testbench applies, to
each reset alone and in mid-traffic. The unit testbenches also pass with core
resets of 20 core cycles and a front-end reset of 3 ns, but shorter pulses
than three frames are not covered at the block level.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Functional
     - Scan shift
   * - ``test_mode``
     - 0, static
     - 1: selects ``clk_scan`` at the three root muxes, bypasses the reset
       synchronizers and holds every SRAM chip select off
   * - ``scan_en``
     - 0
     - 1: selects the scan input of every flip-flop and opens every clock
       gate
   * - ``rst_core_n``, ``rst_dec_n``, ``rst_fe_n``
     - as above
     - 1, reaching the flip-flops directly
   * - ``clk_core``, ``clk_dec``, ``clk_fe``, ``fe_*``, ``dec_ready``
     - as above
     - held steady

The block has eight chains, from ``scan_in[k]`` to ``scan_out[k]``, with a
lockup latch wherever a chain passes from one clock tree to another. Their
lengths and the trees that they cross are in `Figures of the current
layout`_. Shift at 25 MHz: apply ``scan_in`` at the falling edge of
``clk_scan`` and sample ``scan_out`` at the next falling edge, as the shift
simulation does. Capture and test patterns are not generated for the block,
so only shift is verified.

In functional operation each ``scan_out`` is driven by the last flip-flop of
its chain and toggles with it, so whatever you connect to it must ignore it
outside scan test.

Spare cells
-----------

The block carries clusters of spare cells spread over its standard-cell
area, so that a fault found after the base layers are made can be fixed in
metal alone (:doc:`eco`). A cluster stands about every 180 um over the
logic, with more over the splitters, the channel units, the output port and
the configuration registers (:doc:`floorplan`, Spare cells). Each holds two inverters, two NAND and two
NOR gates, an AND-OR-invert gate, a mux and a flip-flop with reset, beside
its own tie cell. Their inputs are tied low and their outputs are open, so
they do nothing at the ports and draw only leakage. They are in the
netlist, the parasitics and the GDS like every other cell, and the hand-off
lists each with its cell and place (``pennon_ofdm_spares.csv``,
:doc:`handoff`), committed as ``doc/spares_pennon_ofdm.csv``. The block's
layout of release 1.4 holds 1,125 spares in 125 clusters, and the
derivative's 1,161 in 129
(``doc/spares_pennon_ofdm_one_engine.csv``). A change made with them keeps
the outline, the pins, the abstract and the base layers, so your floorplan
and power grid stay as they are. You get a new netlist, new parasitics,
timing models and constraints, and a new GDS.

Power
-----

The block has one supply, ``VDD`` at 1.8 V nominal (timed at 1.60, 1.80 and
1.95 V), and ``VSS``. The SRAM macros take their ``vccd1`` and ``vssd1`` from
the block's grid. `Figures of the current layout`_ gives the power of the
testbench's workload at the typical corner, and the standard-cell power of
the search and decode states, which are the two functional states that
matter for the standby budget. The SRAM macros are counted as 4 mW for each
512x32 and 2.5 mW for each 256x32, 23 mW for the eight, on top of what their
Liberty gives. These are assumed figures, so every power and drop figure that
includes the macros is an estimate. Scan shift power was not measured.

From release 1.2 the two FFT branches are clocked in decode only while
their engines load, transform and read out a symbol, about 2% of each
symbol period. The block gates them by itself: no port, mode or pin is
added, the port budgets below are those of release 1.1, and the function at
the ports is unchanged. From release 1.6 each splitter also clocks its
accumulators and sample registers only on the edges that load them. On the
release layout the search state takes 14.2% of the decode power at tt and
15.9% at ss, within the specification's 18% (derivative 14.3% and 15.8%).
Budget your standby on the absolute search figure, which `Figures of the
current layout`_ gives for the release run.

The specification allows 2% static drop on each rail, and your grid's drop
adds to the block's. The block takes 0.5% of it (9 mV at 1.8 V), from its met5
pins to the cells, which is about twenty times its measured drop with ideal
supplies at the pins. Your grid may drop up to 1.5% at the block's met5 pins.

Timing at the ports
-------------------

The constraints that you get per mode (:doc:`handoff`) hold these budgets.
"Mean" means the mean arrival of the clock at the block's port registers,
and "pin" the clock edge at the block's pin.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock, from
     - Input or output delay (ns)
   * - ``func``
     - ``fe_data``, ``fe_strobe``
     - ``clk_fe``, pin
     - input 0.5 to 30.0
   * - ``func``
     - ``dec_ready``
     - ``clk_dec``, mean
     - input 0.0 to 12.0
   * - ``func``
     - ``dec_data``, ``dec_valid``, ``dec_last``
     - ``clk_dec``, mean
     - output -0.3 to 11.0, 15 fF load
   * - ``func``
     - ``scan_in``, ``scan_out``
     - ``clk_core``, mean
     - 0.0 to 2.4, idle in this mode
   * - ``func``
     - ``rst_*``
     - asynchronous
     - at most 12.215 ns to the synchronizers, no removal check
   * - ``shift``
     - ``scan_in``, ``scan_out``
     - ``clk_scan``, mean
     - 0.0 to 8.0
   * - ``shift``
     - functional inputs and outputs
     - ``clk_scan``, mean
     - 0.0 to 8.0, held steady by the tester
   * - ``shift``
     - ``rst_*``
     - asynchronous
     - at most 20 ns, released half a shift cycle before the next edge

Every input is driven by a ``sky130_fd_sc_hd__buf_4`` in these constraints,
and every output loaded with 15 fF. The worst slack of each group of ports is
in `Figures of the current layout`_.

The Liberty model is written from the functional constraints only, so use the
netlist and parasitics for the shift mode at the chip level. The model leaves
out path exceptions that name ``-to`` or ``-through`` points, so it can be
tighter than the block.

Estimates
~~~~~~~~~

The SRAM macros have a typical timing view only, which is used at every
corner with twice the cell derate. These figures therefore rest on it and are
estimates:

* every path into or out of a macro at ss and ff,
* the margin by which the macros' read data outlasts the capture edge,
* macro power, and with it the workload's total power and the static drop.

The port paths start and end at flip-flops, so their slack does not depend on
the macro views.

One-engine derivative
---------------------

``pennon_ofdm_one_engine`` is the same block with one FFT engine that serves
both sidebands in turn, built from the same RTL with the define
``PENNON_FFT_ENGINES`` = 1 (:doc:`latency`, One engine). Take it where the
chip needs less area or has no room for the second engine's two 256x32
banks. Its top module is ``pennon_ofdm`` with the same ports, port prefixes,
clocks, resets and modes, and its constraints hold the same port budgets as
the table above, so everything on this page applies to it except the
outline, the pin positions, the macros and the figures. Its views have the
same names in ``build/pennon_ofdm_one_engine/flow/views`` (:doc:`handoff`).

.. list-table::
   :header-rows: 1

   * - Item
     - Block
     - Derivative
   * - Outline (um)
     - 2881.44 x 1925.76
     - 2644.54 x 1768.00
   * - SRAM macros
     - two 512x32, six 256x32
     - two 512x32, four 256x32
   * - Decision latency, worst of the ``workload`` run
     - 2,665 core cycles (limit 4,000)
     - 5,343 core cycles (limit 7,000)
   * - Longest ``dec_ready`` stall that loses nothing (:doc:`latency`)
     - 4,350 ``clk_dec`` cycles
     - 1,500 ``clk_dec`` cycles in the lower packet, 3,050 in the upper;
       a longer one in the lower packet can lose that symbol's upper packet
   * - Assumed SRAM power on top of Liberty
     - 23 mW
     - 18 mW

The pins keep their sides and layers, and the south pins keep their order.
Only their positions along the edges differ, which `Figures of the
derivative's layout`_ gives with the insertion delays, chains, power and
slack. Budget a stall of ``dec_ready`` against the derivative's shorter
figure. Beyond it that symbol's upper packet can be lost, and the symbol
numbers of the next packets then show the gap (:doc:`interface`).

Figures of the current layout
-----------------------------

.. include:: integration_figures.rst

Figures of the derivative's layout
----------------------------------

.. include:: one_engine/integration_figures.rst
