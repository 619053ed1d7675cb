Pennon-OFDM specification
=========================

Pennon-OFDM is the hybrid FM IBOC OFDM demodulator of an HD Radio receiver
chip. It takes composite baseband from the tuner's digital front end, cancels
the analog FM host, splits off the two primary sidebands, tracks symbol timing
on the cyclic prefix, transforms each sideband with a 512-point FFT, equalizes
on the reference subcarriers and on its own decisions, and sends CSI-weighted
4-bit soft decisions to the Layer 1 decoder. The block is one flat sky130hd
design, ``pennon_ofdm``, with eight SRAM macros.

This page gives the rates, the clocking, the units and the signals between
them, the memories and the latency budget. What is seen at the ports (frames,
registers, packets and resets) is in :doc:`interface`. Each unit's arithmetic
is in its own page, listed at the end.

Rates
-----

The front end delivers 744,187.5 samples a second, one sample in each frame of
16 beats of ``clk_fe`` (11.907 MHz). ``clk_core`` runs at 81.86 MHz, so a
sample arrives every 110 core cycles, and between 109 and 111 cycles after the
crossing.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Input sample rate
     - 744,187.5 S/s, 110 core cycles a sample
   * - Subcarrier spacing
     - 363.373 Hz, 2048 bins at the input rate
   * - Primary sideband
     - 191 subcarriers, k = -95 to +95 around a centre 451 bins from the
       carrier; 11 reference subcarriers at k = 19j - 95, 180 data subcarriers
   * - Narrow samples
     - input rate / 4 = 186,046.875 S/s, 440 core cycles each
   * - Symbol
     - 2,160 input samples = 540 narrow samples (512 + 28 prefix) =
       237,600 core cycles
   * - Soft decisions
     - 180 data subcarriers x 2 values x 4 bits = 45 words a sideband a symbol

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk_core``
     - 12.215 ns
     - every unit but the front-end receiver, through a test mux and four root
       gates
   * - ``clk_dec``
     - 24.43 ns, rising edges aligned with ``clk_core`` at the pins
     - the decoder side of the output port
   * - ``clk_fe``
     - 83.96 ns, forwarded by the front end
     - the front-end receiver
   * - ``clk_scan``
     - 40.0 ns
     - every tree in scan shift, through the root muxes

The core tree has one always-on branch and four gated branches, each behind a
root gate (``sky130_fd_sc_hd__sdlclkp``) in ``clock_reset``:

.. list-table::
   :header-rows: 1

   * - Branch
     - Units
   * - always on
     - ``frame_capture``, ``config_regs``, ``sample_select``, both
       ``sideband_splitter``, ``cp_correlator``, ``receiver_control``, core side
       of ``output_port``
   * - ``canceller``
     - ``host_canceller``
   * - ``fft0``, ``fft1``
     - ``fft_engine`` of the lower and of the upper sideband
   * - ``channel``
     - both ``channel_unit``

The canceller and channel branches are clocked for the whole decode state
and its close-down. The FFT branches are clocked in that time only while
their engine asks for the clock (``clock_request``), for each window sample
and the edge after it, for the transform, and for the bin reads until the
channel unit of the sideband has asked for its last bin, plus four edges.
The request is ANDed with the state enable on the gate's enable pin, so the
tree is the same in every branch. :doc:`power` gives the terms, the cases in
which no load may be lost and the budget that keeps the idle ratio.

Inside the always-on branch every register group is clocked only while it
works. The splitter and correlator arithmetic run behind local gates
(``clock_gate``) for their burst after each sample, the delay lines load
behind gates, and the output port's core side is clocked on its write enable.
Within each splitter's burst two more gates clock the accumulators on the 8
steps in which they add and the sample, phase and fine step registers on the
edge that loads them (:doc:`unit_splitter`, Clock gates).
The idle-power budget that follows from this is derived in :doc:`power`.

One engine
~~~~~~~~~~

With ``FFT_ENGINES`` = 1 the root gate ``fft1`` has no load, and the layout
has only the other three. The shared engine's operand registers (``source0`` to
``source2``, ``source_position``, ``source_read``) and its steering
registers (``second``, ``waiting``, ``lost``, ``data_source``,
``bin_owner``) are on ``fft0``, which is closed in search and opens in
decode on the engine's request for both transforms. The steering tags
``bin_owner`` shift only while bin reads are in flight, so no register of
``fft0`` takes a new value after the request ends.

The upper splitter holds the upper window in its buffer for the second
transform, and its registers are split over four local gates, the queue gate
being its own. All four take the splitter's input clock, so every register
still sees one gate below the trunk.

.. list-table:: Local gates of the upper splitter with one engine
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
     - Open edges
   * - ``u_gate``
     - the sequencer, mixer, filter and output registers (352 flip-flops),
       both ports of the buffer and the second port's read registers
     - ``split_valid``, a burst (``step`` not 0), ``window_first``, and
       the engine's reads of the held window (``source_active`` or
       ``source_read``, and ``source_returning`` for the edge that returns
       the last read after a forced exit)
     - 21 of 110 in search, and 521 more for each symbol in decode
   * - ``u_queue_gate``
     - the 16-entry queue (512) with its pointers and hold flag (23)
     - a buffer write (``port_write``), a queued sample (``enqueue``),
       ``hold_start`` and ``source_done``
     - one for each narrow sample, 1 of 440
   * - ``u_sample_gate``
     - the input sample, mixer phase and fine step (``sample_i``,
       ``sample_q``, ``phase``, ``whole_phase``, ``angle``,
       ``whole_sample``, ``fine_held``, 120)
     - ``split_valid`` at ``step`` 0, ``window_first``
     - 1 of 110
   * - ``u_accumulator_gate``
     - the eight filter accumulators (264)
     - ``step`` 13 to 20
     - 8 of 110

The queue gate leaves the queue's 512 flip-flops unclocked in search, where
no window is held. The buffer's second port stays on ``u_gate`` because the
SRAM wrapper clocks both ports from one pin.

Clock tree budget
~~~~~~~~~~~~~~~~~

The insertion delay limit is 3.5 ns at ss (3.0 ns for ``clk_fe``). A clock
cell costs 0.25 to 0.55 ns there, most of it its own delay and the input
slew, so the budget is a count of cells rather than a length of wire. Every
core register and SRAM clock pin sits behind the same cells, and the trees
are built by the flow's clock tree script to this budget. The delays below
are the late arrivals at ss with sign-off extraction on the layout of the
run record ``runs/clock_tree_cells.rst``, and for the core root mux and the
scan clock's cells on layout L1 of the run record *Insertion delay judged late*.

.. list-table:: Cells from pin to register at ss (ns)
   :header-rows: 1

   * - Clock
     - Cells
     - Delay
     - Wire
   * - ``clk_core``, gated branches and local gates
     - root mux (``mux2_8``) at the pin, trunk buffer, gate, three buffer stages
     - 0.35, 0.47 to 0.59, 0.31 to 0.75, 0.26 to 0.53 each
     - trunk 1.4 mm on a wide rule, then at most about 0.15 pF a stage
   * - ``clk_core``, always-on registers
     - as above, with a buffer in place of the gate
     - as above
     - as above
   * - ``clk_core``, SRAM clock pins
     - as for the registers of their branch, as leaf loads
     - as above
     - as above
   * - ``clk_dec``
     - port buffer, root mux, up to 16 ``clkbuf_2`` to match the core
       side of the output port (5 on the 1.2 layout, 7 on the derivative's,
       of which one moved ahead of the mux, as below), read gate or
       stand-in buffer, leaf; delay cells ahead of the stand-in buffer
       bring the always-on registers to the read gate's branch (one on the
       1.2 layout)
     - 0.37, 0.38, 0.29 for the first pad and 0.15 for each later one,
       0.5, 0.41; 0.15 to 0.9 a delay cell
     - about 1.2 mm from the pin to the decoder mux
   * - ``clk_fe``
     - port buffer, root mux, two buffer stages, delay cells ahead of the
       early leaves
     - 0.43, 0.55, 0.34, 0.54; 0.15 to 0.9 a delay cell
     - about 1.8 mm from the pin to the front-end mux
   * - ``clk_scan`` (shift only), core registers
     - root mux at the pin, then as ``clk_core``
     - 0.41 at the mux output (0.38 from ``clk_core``), then as ``clk_core``
     - 10 um from the pin to the core root mux
   * - ``clk_scan``, decoder registers
     - ``clkbuf_2`` at the pin, buffer beside it, delay cells on the mux's
       scan input when the decoder is early (none on L1), root mux, then as
       ``clk_dec``
     - 0.22, 0.59, 0.15 to 0.9 a delay cell, 0.51, then as ``clk_dec``
     - about 2.2 mm from the pin to the decoder mux
   * - ``clk_scan``, front-end registers
     - the decoder's two cells, a second buffer beside them, delay cells to
       the core's latest less 0.25 ns, root mux, then as ``clk_fe``
     - 0.22, 0.59, 0.62, 0.59 in two delay cells, 0.38, then as ``clk_fe``
     - about 0.9 mm from the pin to the front-end mux

Branches with light loads arrive early, so delay cells (``clkdlybuf4s``,
``clkbuf_1``) pad the early gates and leaf buffers toward the latest branch.
They take up to about 1 ns on the smallest branches and add no cell to the
latest one. The padded branches aim ``CTS_BRANCH_MARGIN`` short of the
latest (0.35 ns in the block, 0.2 ns in the derivative), because the
latest branch's long wires read later on the tree script's estimates than
once extracted. In the block a padded branch at the end of a long trunk
landed past the channel branch at 0.25 ns, so the block keeps the wider
margin and its channel branch alone sets the insertion delay.

A root gate whose registers lie far from the root may drive a trunk stage
(``CTS_TRUNK_STAGE`` in a configuration's settings). A ``clkbuf_16``
beside the gate, on the trunk's wide rule, carries the clock to the
branch's first stage, which then stands at the centre of the branch's
registers instead of beside the gate. The gate stays beside the root and
the long wire runs behind it, where it is stopped in search. The
derivative's channel gate drives one, since its channel units lie about
770 um east of the centre. The block's channel branch is also its latest,
but there the stage put it 0.1 ns later once extracted (3.465 against
3.372 ns at ss), past the scan insertion limit, so the block has none
(``runs/layout_1_4.rst``).

The front-end registers lie in clusters between the front-end pins and the
middle of the band, and the tree's first stage stands beside the mux at
their centre. A leaf far from the mux comes last, so the front-end leaves
are padded in the fine steps, rounded to the nearest one, to 0.2 ns short
of the latest leaf. On release 1.3's derivative one leaf, 1.4 mm from the
mux, held the front-end reset synchronizer and the registers by the pins,
and set a ``clk_fe`` skew of 0.333 ns at ss.

From release 1.2 each tree buffer is a ``clkbuf_4``, ``clkbuf_8`` or
``clkbuf_16``, the smallest whose drive covers its estimated load. The
clock-pin slew limit sets the largest load of a ``clkbuf_16`` leaf
(0.18 pF), and a smaller buffer takes up to its share of that load less a
fifth (0.036 pF for ``clkbuf_4``, 0.072 pF for ``clkbuf_8``), so it is no
slower than a ``clkbuf_16`` at its own limit. A buffer's internal power is
paid on every edge, and on the 1.2 layout 403 of the 886 tree buffers are
smaller than ``clkbuf_16``, which saves 0.13 mW in search and 0.36 mW in
decode at tt (:doc:`power`). The smaller buffers also arrive later on light
branches, which then need fewer pads.

A leaf whose loads span more than 0.5 mm (half perimeter of their box) is
halved until each part is within it, beyond the eight leaves that the load
bound may make from one group. A few registers spread that far, or a
register and an SRAM clock pin on the macro's far edge, have a light load
but see the wire's resistance: before this bound such leaves gave the
slowest register clock pins at tt (141.0 ps and 139.0 ps, and 174 ps at a
register and SRAM pin 0.6 mm apart once the first two were split). The
bound adds about 150 cells to the trees, leaf buffers and the pads that the
later branch they make asks for (1,453 tree cells on the 1.2 layout against
1,299 without the bound).

In shift ``clk_scan`` drives all three trees, and it is held to the same
limits as the functional clocks: 3.5 ns of insertion delay and 0.6 ns of
skew over every register that it reaches. The core root mux takes it
straight from its pin, as it takes ``clk_core``, so the core registers see
the same cells in both modes. The decoder tree follows the core in shift
because its pads, which match it to the core side of the output port, sit
behind its root mux and delay both clocks. After those pads the flow
measures the decoder's latest register on ``clk_scan`` against the core's
latest, and pads the decoder mux's scan input, as the front end's below, to
the core's latest, each pad rounded to the nearest step. Where the decoder
is later than the core's latest by more than half a step, the pads nearest
the mux move one at a time ahead of its ``clk_dec`` input, where they delay
``clk_dec`` alone. A move that leaves the output port's gap further from
zero than before by more than half the fine steps' smallest cell is taken
back, and the loop stops. On the layouts of release 1.4 one pad of the
block's eight moved (the gap went from -0.034 to -0.050 ns at ss on the
estimates), and none of the derivative's four. The flow reads every ``clk_scan`` arrival with
``test_mode`` held at 1, as in shift, because the layout constraints time
``test_mode`` against ``clk_scan`` and its arrival at a mux's select input
would otherwise stand in for the scan input's. No margin is taken
off this target, because the estimated wires put the decoder about 0.14 ns
later against the core than the extracted ones do. On estimated wires it
comes 0.01 ns after the core's latest and takes no pad; on extracted wires
at ss it comes 0.13 ns before it (1.2 layout). The front-end tree is about
1.3 ns shallower, so delay cells on its mux's scan input bring it to 0.25 ns
short of the core's latest register. Once extracted it lands up to 0.1 ns
either side of that target, and the margin keeps the core tree the latest
in shift. The skew of the scan domain is then set by the core tree's own
spread, 0.50 ns at ss on layout L1 of the run record *Insertion delay judged late*.

The lockup latches stay where a chain passes from one tree to another. A
latch passes the last bit of one tree only while that tree's clock is low,
so the first flip-flop of the next tree has half a shift period (20 ns) of
hold margin against the skew between them, and the chains do not depend on
the balance above. That balance serves the ports, whose budgets in shift
count from the mean arrival of ``clk_scan``, and keeps the port registers
of all three trees near that mean.

Each domain has one reset input, asserted asynchronously and released through
``reset_sync`` on its own clock. In test mode the synchronizers are bypassed.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Branch
     - Memory
   * - ``u_fe_rx``
     - ``fe_receiver``
     - ``clk_fe``
     -
   * - ``u_frame``
     - ``frame_capture``
     - always on
     -
   * - ``u_config``
     - ``config_regs``
     - always on
     -
   * - ``u_canceller``
     - ``host_canceller``
     - ``canceller``
     -
   * - ``u_select``
     - ``sample_select``
     - always on
     -
   * - ``u_split_lower``, ``u_split_upper``
     - ``sideband_splitter``
     - always on
     - ``u_buffer``: ``sram_512x32``
   * - ``u_correlator``
     - ``cp_correlator``
     - always on
     -
   * - ``u_fft[0]``, ``u_fft[1]``
     - ``fft_engine``
     - ``fft0``, ``fft1``
     - ``u_bank0``, ``u_bank1``: ``sram_256x32``
   * - ``u_chan_lower``, ``u_chan_upper``
     - ``channel_unit``
     - ``channel``
     - ``u_store``: ``sram_256x32``
   * - ``u_output``
     - ``output_port``
     - always on, and ``clk_dec``
     -
   * - ``u_control``
     - ``receiver_control``
     - always on
     -
   * - ``u_clk_rst``
     - ``clock_reset``
     - roots
     -

``FFT_ENGINES`` is a parameter of ``pennon_ofdm`` with the range 1 to 2. The
layout is built with 2. With 1, one engine serves both sidebands in turn, the
upper window waiting in the upper splitter's buffer (:doc:`latency`, One
engine); that setting is simulated by the make target ``one-engine`` and is
not laid out. The root gate ``fft1`` stays in ``clock_reset`` with no load in
that setting.

Signals between units
---------------------

Every signal below is on ``clk_core`` (the unit's branch), active high, and
every sample value is two's complement. A pulse lasts one cycle. Each unit
takes a synchronous ``clear`` from ``receiver_control`` where the table says
so, which returns it to its reset state while its clock runs.

Sample path
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``sample_valid``
     - ``frame_capture`` to ``host_canceller``, ``sample_select``,
       ``receiver_control``
     - pulse, one for each frame taken
   * - ``sample_i[15:0]``, ``sample_q[15:0]``
     - same
     - the frame's sample, held until the next pulse
   * - ``side_valid``, ``side_word[31:0]``
     - ``frame_capture`` to ``config_regs``
     - pulse with the frame's side word, in the cycle of ``sample_valid``
   * - ``cancel_valid``, ``cancel_i[15:0]``, ``cancel_q[15:0]``
     - ``host_canceller`` to ``sample_select``
     - the residual, exactly 64 cycles after ``sample_valid``
   * - ``split_valid``, ``split_i[15:0]``, ``split_q[15:0]``
     - ``sample_select`` to both splitters
     - exactly 64 cycles after ``sample_valid`` in both states, the residual in
       decode and the delayed sample otherwise
   * - ``narrow_valid``
     - each splitter to ``cp_correlator`` and its FFT engine
     - pulse for each narrow sample, within 100 cycles of the
       ``split_valid`` of the newest input sample that it uses. Both
       splitters pulse in the same cycle.
   * - ``narrow_i[15:0]``, ``narrow_q[15:0]``
     - same
     - the new narrow sample, held until the next pulse
   * - ``narrow_old_i[15:0]``, ``narrow_old_q[15:0]``
     - splitter to ``cp_correlator``
     - the narrow sample 512 before it, read from the buffer before the new
       one is written to the same address; zero until 512 samples have been
       written since reset
   * - ``narrow_phase[10:0]``
     - splitter to ``cp_correlator``
     - the splitter's whole-number mixer phase, S x n mod 2048, at the newest
       input sample n that the narrow sample uses

Symbol timing
~~~~~~~~~~~~~

The correlator keeps the symbol grid as a count of narrow samples, 0 to 539,
where 539 is the last sample of a symbol. The FFT window is the 512 samples
from position ``28 - A`` to ``539 - A``, where A is the window advance
(register ``WINDOW_ADVANCE``). A slip lengthens or shortens one symbol by one
narrow sample, and so moves every later window by one sample; it is applied
at a symbol end and only between windows.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``window_write``
     - ``cp_correlator`` to both FFT engines
     - high in the cycle of ``narrow_valid`` when the narrow sample is in the
       window and the receiver decodes
   * - ``window_position[8:0]``
     - same
     - the sample's place in the window, 0 to 511
   * - ``window_first``, ``window_last``
     - ``cp_correlator`` to the FFT engines, the channel units and the
       splitters
     - with ``window_write`` at position 0 and 511
   * - ``symbol_end``
     - ``cp_correlator`` to ``receiver_control``
     - pulse after the last narrow sample of each symbol has been taken
   * - ``acquired``
     - ``cp_correlator`` to ``receiver_control``
     - level, the averaged prefix peak is above the threshold and the grid is
       set
   * - ``window_phase_lower[10:0]``, ``window_phase_upper[10:0]``
     - ``cp_correlator`` to the channel units
     - ``narrow_phase`` of the window's first sample plus the splitter's
       phase step of one narrow sample (4 S_x mod 2048) times the slip sum,
       modulo 2048, held from ``window_last`` to the next ``window_last``
       (:doc:`unit_correlator`)
   * - ``window_slip[8:0]``
     - same
     - the signed sum of all slips since acquisition, modulo 512: +1 for each
       symbol shortened, -1 for each lengthened; held like the phases. The
       channel units take it plus A, modulo 512, because the window advance
       turns the bins as that many slips do
   * - ``window_symbol[15:0]``
     - same
     - the symbol number of the window, held like the phases

FFT and channel
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``bins_ready``
     - FFT engine to its channel unit
     - level from the end of the transform to ``window_first`` of the next
       window
   * - ``bin_read``, ``bin_index[8:0]``
     - channel unit to its FFT engine
     - request for bin k mod 512, at most one a cycle, only while
       ``bins_ready``
   * - ``bin_valid``, ``bin_i[15:0]``, ``bin_q[15:0]``
     - FFT engine to its channel unit
     - the bin, a fixed number of cycles after the request, in request order
   * - ``fine_step[23:0]``
     - channel unit to its splitter
     - the held frequency correction in units of 2^-32 turn an input sample;
       the splitter takes it at ``window_first`` and applies it from the next
       input sample

Each channel unit seeds its channel estimates from the reference subcarriers
of one symbol and then tracks them by decision feedback. A symbol whose
references carry almost no signal leaves the estimates alone, and a symbol
whose references are twice as strong as the seed's seeds them again, so that
a seed of noise cannot hold the decisions wrong (:doc:`unit_channel`,
Reference floor and Seed check).

Decisions and status
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``word_valid``, ``word_data[31:0]``, ``word_ready``
     - each channel unit to ``output_port``
     - valid/ready stream of one packet a symbol: a header, then 45 payload
       words (:doc:`interface` gives their formats)
   * - ``word_last``
     - same
     - with the 45th payload word
   * - ``word_abort``
     - same
     - pulse when the channel unit gives up the rest of a packet; the port
       closes it with a truncated trailer
   * - ``status_request``, ``status_address[5:0]``, ``status_value[23:0]``
     - ``config_regs`` to ``output_port``
     - pulse with the register's value, sent as a status packet

Control
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``gate_canceller``, ``gate_fft[1:0]``, ``gate_channel``
     - ``receiver_control`` to ``clock_reset``
     - registered root gate enables
   * - ``decode``
     - ``receiver_control`` to ``sample_select``, ``cp_correlator``
     - level, the receiver decodes
   * - ``restart``
     - ``receiver_control`` to ``cp_correlator``
     - pulse at a forced exit from decode, and in idle and search once for
       each loss after a taken frame (a front-end reset, or 440 cycles
       without a frame); drops acquisition and empties the average
   * - ``clear_gated``
     - ``receiver_control`` to the gated units and ``output_port``
     - held for 4 cycles with the gates still on, before they close
   * - ``fe_reset_seen``
     - ``frame_capture`` to ``receiver_control``
     - level, the front end's reset was seen, synchronized to ``clk_core``

Receiver states
---------------

``receiver_control`` has the states idle, search and decode.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - When
   * - idle
     - search
     - ``CONTROL.enable`` is 1
   * - search
     - decode
     - at ``symbol_end`` with ``acquired`` high; the gates open at once
   * - decode
     - search
     - at ``symbol_end`` with ``acquired`` low, or at once when no frame has
       come for 440 cycles or ``fe_reset_seen`` rises
   * - search, decode
     - idle
     - at ``symbol_end`` when ``CONTROL.enable`` is 0, whatever ``acquired``
       and the other rows give in that cycle

In idle and search a front-end reset, or 440 cycles without a frame, after a
taken frame restarts the correlator's acquisition and leaves the state as it
is.

``decode`` rises with the gates. ``sample_select`` takes the new value at the
second ``sample_valid`` after that, so that the canceller has run for a whole
sample first. On leaving decode, ``decode`` falls at once. The control then
holds the gates open, asserts ``clear_gated`` for 4 cycles and closes every
gate. How long the gates stay open depends on the exit:

.. list-table::
   :header-rows: 1

   * - Exit
     - Cycles from the exit to ``clear_gated``
   * - graceful: at ``symbol_end`` with ``acquired`` low or ``CONTROL.enable``
       at 0
     - 8,192
   * - forced: frame timeout or ``fe_reset_seen``
     - 128

A graceful exit comes at a symbol end, after the last window has been taken.
The 8,192 cycles let that window's packets leave whole. By the latency bound
they are due within about 2,100 cycles of the symbol end, which leaves about
6,000 cycles for decoder stalls. The figure stays below the 8,800 cycles (20
narrow samples) from a symbol end to the next window's first sample at the
reset value of ``WINDOW_ADVANCE``, where a stall that long would truncate the
packet in continued decoding too. A forced exit breaks the window, so the
control waits only for the canceller's last sample. A packet
still open at ``clear_gated`` is closed with a truncated trailer, and a
window broken by a forced exit gives no packet.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_split_lower.u_buffer``, ``u_split_upper.u_buffer``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - narrow samples, address = sample count mod 512, ``{I, Q}``
   * - ``u_fft[e].u_bank0``, ``u_fft[e].u_bank1``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - in-place transform; the bank is the parity of the 9-bit address
   * - ``u_chan_lower.u_store``, ``u_chan_upper.u_store``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - channel estimate and history (:doc:`unit_channel`)

Each macro sits behind ``sram_512x32`` or ``sram_256x32``. Port 0 serves every
access and port 1 is tied off. A request is taken at the rising edge that
ends its cycle. Read data is registered in the wrapper at the next rising
edge, so it can be used two cycles after the request, and is held until the
next read. Chip select is forced off while ``test_mode`` is high.

Implementation
--------------

The block is laid out flat by the flow in ``flow/``, with the floorplan,
power grid and spare cells of :doc:`floorplan`, the clock trees of the
budget above and the scan chains of :doc:`scan`. The same flow and scripts
lay out the one-engine derivative.

Spare cells
~~~~~~~~~~~

Both configurations carry spare cells, so that a fault found after the base
layers are made can be fixed in metal alone (:doc:`eco`). The spares stand
in clusters, and every cluster holds the cells that a small fix asks for:

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - Use in a fix
   * - ``sky130_fd_sc_hd__inv_2``
     - 2
     - an inversion, or a pair as a buffer on a long new wire
   * - ``sky130_fd_sc_hd__nand2_2``
     - 2
     - a gate put into a path; with the inverters, any two-input AND or OR
   * - ``sky130_fd_sc_hd__nor2_2``
     - 2
     - as the NAND gates, with the other polarity
   * - ``sky130_fd_sc_hd__a21oi_2``
     - 1
     - an enable with a clear, or the next-state term of a new state bit
   * - ``sky130_fd_sc_hd__mux2_2``
     - 1
     - a mux in a data path, or with the flip-flop a register with an enable
   * - ``sky130_fd_sc_hd__dfrtp_1``
     - 1
     - a state bit, with the asynchronous reset that the block's registers
       use
   * - ``sky130_fd_sc_hd__conb_1``
     - 1
     - the cluster's tie cell, not a spare

The gates have twice the smallest drive, so that one spare can drive the
few hundred micrometres of new wire that a fix between clusters needs.

The spares are planned for a patch of about 30 gates and 4 flip-flops,
which must find its spares within 200 um (centre to centre) of the logic
that it changes. A cluster therefore holds 8 gates for each flip-flop.
Spread evenly over the block's standard-cell area of about 3.6 mm2, such a
patch needs about 240 spare gates and 32 spare flip-flops per mm2, some 860
gates and 115 flip-flops in all. That is 1.6% of the placed cells, near the
planning figure of 1.5%. A cell beside a macro row or at the core edge has
spares on one side only, and a grid of clusters holds its mean density only
on average, so the pitch of the grid is set by the reach and the count
follows from it (about 1.8% of the placed cells in the block and 2.1% in
the derivative, :doc:`floorplan`). The units most likely to change get
clusters of their own on top of the grid: the sideband splitters, the
channel units, the output port, and the configuration and status
registers. They hold the functions that follow the details of the
broadcast signal and of the decoder interface most closely.

Every input of a spare, the flip-flop's ``D``, ``CLK`` and ``RESET_B``
included, is tied low to the ``LO`` output of its cluster's tie cell, and
every output is left open. A spare flip-flop is therefore held in reset,
with its output low and no clock. No spare joins a scan chain or a clock
tree, so the spare flip-flops are the only flip-flops of the layout that
are not scan flip-flops. A spare has no path to a port or a register, and
the function of the block does not depend on it.

A fix that uses a spare disconnects the pins that it needs from the tie
and connects them to the changed nets, in metal and vias only. A spare
flip-flop used for a new state bit stays outside the chains unless the
patch also stitches it in, and its ``RESET_B`` goes to the reset net of its
domain, or to the tie cell's ``HI`` output for a bit without reset.

The area, leakage and utilization that the spares take, measured on the
layouts of both configurations, are in :doc:`floorplan` (Spare cells).

RTL freeze
----------

The RTL is frozen from the first whole sign-off run on the routed layout,
which called for no change of the RTL (``runs/first_signoff.rst``). From then
on an RTL change needs a reason from a report, a review row or a failing test,
and its commit names that reason.

Unit pages
----------

.. toctree::
   :maxdepth: 1

   interface
   unit_input
   unit_canceller
   unit_splitter
   unit_correlator
   unit_fft
   unit_channel
   unit_output
   unit_control
   latency
   power
   floorplan
   scan
   model
   verification
   measurements
   integration
   handoff
   release_notes
   design_review
