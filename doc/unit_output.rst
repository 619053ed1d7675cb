Output port
===========

``output_port`` (``u_output``) collects the decision packets of the two
channel units and the status packets of ``config_regs``, closes each decision
packet with a trailer, and sends the words to the decoder on ``clk_dec``. Its
core side sits on the always-on branch and its decoder side on ``clk_dec``.
The packet formats are given in :doc:`interface`.

Writer
------

The core side writes at most one word a cycle into a 16-word FIFO. Each word
carries ``dec_last`` as a 33rd bit. In order of priority the writer takes:

#. the trailer of the packet that has just ended,
#. the data word of a status packet whose header is written,
#. a status header, when no decision packet is open and a request waits,
#. a word from the channel unit whose turn it is.

A channel unit is ready only when the FIFO has room and none of the first three
is waiting, so the four never meet. The lower unit has the turn until its
packet ends with ``word_last`` or ``word_abort``, then the upper unit has it
until its own packet ends. The first word of a packet is its header, and its
``[15:0]`` is kept for the trailer ``{2'b11, sideband, 4'b0, truncated, 8'b0,
symbol}``. The trailer is truncated when ``word_abort`` arrives from the unit
whose packet is open, or ``clear`` arrives while any packet is open. A word
offered in the cycle of its unit's ``word_abort`` is not written.
``truncated_pulse`` pulses when a truncated trailer is written.

A unit that gives up before its turn (``word_abort`` with no open packet) is
marked done for that symbol, so the other unit's packet still leaves in order.

Status requests wait in a four-entry queue until no decision packet is open.
A request that finds four requests waiting is dropped. The queue is only full
when a decision packet stays open for more than about 440 cycles, which needs
a decoder stall, because requests arrive at most once a frame.

The FIFO storage, its write pointer, the status queue and the kept symbol
number are clocked only when they load, through local clock gates.

Decoder side
------------

``dec_data``, ``dec_valid`` and ``dec_last`` come straight from registers on
``clk_dec``. A word is loaded when the FIFO holds one and either ``dec_valid``
is low or ``dec_ready`` is high, and it is held while ``dec_ready`` is low.
The read pointer and the output word load through a clock gate on
``clk_dec``.

The two clocks are synchronous, so the pointers cross without synchronizers as
timed paths. Each pointer is registered once on the other clock before it is
compared. This keeps ``full`` and ``empty`` free of changes made by the other
clock's edge in the same instant, which simulation would otherwise order
arbitrarily. It costs one cycle of each clock on the pointer exchange.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``, ``clk_dec``
     - in
     - 1
     - always-on core clock, decoder clock root
   * - ``rst_core_n``, ``rst_dec_n``
     - in
     - 1
     - raw reset pins
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset, for the stream tracker only
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - bypass of the port reset synchronizer, test enable of the clock gates
   * - ``clear``
     - in
     - 1
     - ``clear_gated``, closes an open packet
   * - ``lower_valid``, ``lower_data``, ``lower_last``, ``lower_abort``
     - in
     - 1, 32, 1, 1
     - packet stream of ``u_chan_lower``
   * - ``upper_valid``, ``upper_data``, ``upper_last``, ``upper_abort``
     - in
     - 1, 32, 1, 1
     - packet stream of ``u_chan_upper``
   * - ``lower_ready``, ``upper_ready``
     - out
     - 1
     - the word is taken at this edge
   * - ``status_request``, ``status_address``, ``status_value``
     - in
     - 1, 6, 24
     - status packet to send
   * - ``port_held``
     - out
     - 1
     - the port is held and drops what it is sent
   * - ``truncated_pulse``
     - out
     - 1
     - a truncated trailer was written
   * - ``dec_data``, ``dec_valid``, ``dec_last``
     - out
     - 32, 1, 1
     - decoder stream
   * - ``dec_ready``
     - in
     - 1
     - decoder stream

Resets
------

The port makes its own reset from ``rst_core_n`` and ``rst_dec_n`` combined.
It is asserted at once and released through a ``reset_sync`` on ``clk_dec``,
so the whole port leaves reset on one ``clk_dec`` edge and both halves start
with empty, equal pointers. ``port_held`` is a core register that is set by
the port reset and cleared on the first core edge after the release. While it
is high, both ``ready`` outputs are high and every word offered is dropped,
and ``dec_valid`` is low.

A small tracker (``output_tracker``) on the synchronized core reset follows
each channel unit through its packets whatever the port does. A packet whose
words were offered while the port was held is dropped whole, including the
words that arrive after the release, so the stream resumes with the next
header. After a hold that began while the core ran (``rst_dec_n`` alone),
status requests are also dropped until the next decision header is written.
After a core reset nothing is dropped, because the channel units start empty,
and a status request is served from the first cycle after ``port_held``
falls.

The tracker is the one part of the port with another reset. Its registers
feed port registers, which is safe because a core reset always holds the port
as well. A check for registers whose inputs come from another reset domain
must list the tracker as expected.

Longest decoder stall
---------------------

The FIFO and the output register hold 17 words, and a channel unit makes one
word in about 8.5 cycles, so a stall of ``dec_ready`` of up to about
17 x 8.5 = 145 cycles is absorbed by the port and does not slow the channel
units. A longer stall stops their bin requests until it ends. :doc:`latency`
(Longest decoder stall) derives from this how long a stall can last before
the next window's first sample aborts the unit whose bins are unread. That
unit then gives up its packet, and the port closes it with a truncated
trailer.

Verification
------------

The testbench ``tb/unit/output_port_tb.sv`` models both channel units and the
decoder. It parses the decoder stream into packets and checks each against an
expected list: header, every payload word, trailer with its truncated bit,
``dec_last`` on the last word only, status address and value. It also checks
that the outputs hold while ``dec_ready`` is low, that ``dec_valid`` is low
and never unknown while the port is held, and that a packet cut by a port
reset on its way to the decoder is not counted. The channel-side inputs
change 1 ps after each rising edge of ``clk_core``, except in ``late_inputs``,
where they change three quarters into the cycle, after the falling edge. A
register or clock gate of the port that samples them on the falling edge then
takes the previous values, which the other cases cannot show in a simulation
without delays. You run it with::

    python3 scripts/unit_output.py

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Result
   * - lint
     - all three modules, all warnings on
     - passed
   * - ``packets``
     - four symbols and a status request, decoder always ready
     - 9 packets as expected
   * - ``backpressure``
     - random ``dec_ready`` with status requests during the lower packet,
       then a 2,000-cycle stall
     - 14 packets as expected, outputs held
   * - ``truncation``
     - abort after 20 words, ``clear`` after 10, both units giving up during a
       stall with the upper one before its header, then a decoder reset
       after a ``clear`` and before the next header
     - 9 packets, 3 truncated trailers and 3 pulses
   * - ``decoder_reset``
     - ``rst_dec_n`` through a whole symbol, then released in mid-packet, with
       status requests in the hold and after the release
     - dropped packets and requests as above, 8 packets as expected
   * - ``core_reset``
     - ``rst_core_n`` in the upper packet, status request in the first cycle
       after the release
     - 4 packets as expected
   * - ``status_queue``
     - five requests during a stalled packet
     - four status packets after the packet, the fifth dropped
   * - ``late_inputs``
     - the ``packets`` case with random ``dec_ready``, then a lower packet
       aborted after 20 words, all channel-side inputs and requests changed
       9.2 ns after each rising edge
     - 11 packets as expected, 1 truncated
