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

A channel unit is ready for a word to write when it has the turn, the FIFO
has room and none of the first three is waiting, so the four never meet. It
is also ready, whatever the turn, while ``port_held`` is high or while the
tracker below drops a packet of that unit, and those words are dropped. The
lower unit has the turn until its packet ends with ``word_last`` or
``word_abort``, then the upper unit has it until its own packet ends. The first word of a packet is its header, and its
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
number are clocked only when they load, through local clock gates. The gates
of the FIFO's two sides also stay open while the port is held, so that the
pointers are cleared on clock edges (Resets).

Decoder side
------------

``dec_data``, ``dec_valid`` and ``dec_last`` come straight from registers on
``clk_dec``. A word is loaded when the FIFO holds one and either ``dec_valid``
is low or ``dec_ready`` is high, and it is held while ``dec_ready`` is low.
The read pointer and the output word load through a clock gate on
``clk_dec``. Neither pointer has a reset pin, because the other half samples
it.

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
     - raw reset pins, caught on ``clk_dec``
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset, for the stream tracker only
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - bypass of the two reset catches, test enable of the clock gates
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
     - the core half is held and drops what it is sent, changes on
       ``clk_core`` edges only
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

Either reset pin holds the whole port. ``u_port_reset``, a ``reset_sync`` on
``clk_dec``, catches ``rst_core_n & rst_dec_n`` at once and releases on the
second ``clk_dec`` edge after both pins are high, and ``u_port_sync``, a
``sync_2ff`` without a reset, synchronizes the catch again. The hold that
comes out of ``u_port_sync`` therefore starts and ends on ``clk_dec`` edges
whatever the length of the pulse, and lasts at least two ``clk_dec`` cycles.
Each half takes it on its own clock's edges.

* The decoder half loads no word while it is held. At each ``clk_dec`` edge
  of the hold it clears the read pointer, ``dec_valid``, ``dec_last`` and
  ``dec_data``.
* ``port_held`` is a core register that follows the hold one ``clk_core``
  edge later. While it is high, both ``ready`` outputs are high, every word
  offered is dropped and nothing is written into the FIFO. Status requests
  are still queued. At each ``clk_core`` edge of the hold the write pointer,
  the open packet and its pending trailer are cleared, and a status entry
  whose header has been written is marked to be sent again whole.

The hold reaches these registers through their data inputs and never through
a reset pin. A reset therefore reaches a core register only on a
``clk_core`` edge and a decoder register only on a ``clk_dec`` edge, both halves start again with empty, equal pointers, and
every path between the halves stays a timed path. The write pointer is
cleared after the decoder half has stopped loading, so the decoder is never
offered a word from an emptied FIFO.

``rst_dec_n`` also clears ``dec_valid``, ``dec_last`` and ``dec_data`` at once,
without a clock, through ``u_dec_reset``, a ``reset_sync`` on ``clk_dec``. The
decoder is in reset itself then, so the outputs need not wait for an edge,
and its release comes two edges before the hold ends, when the outputs are
still cleared. ``rst_core_n`` reaches the decoder outputs only through the
hold, so they change on ``clk_dec`` edges only.

The edges below count from the pin's change. A change that falls within the
setup window of an edge can be taken one edge later.

.. list-table::
   :header-rows: 1

   * - Event
     - Decoder half
     - Core half
   * - ``rst_dec_n`` falls
     - ``dec_valid``, ``dec_last`` and ``dec_data`` low at once, hold from
       the second ``clk_dec`` edge
     - ``port_held`` rises at the next ``clk_core`` edge
   * - ``rst_core_n`` falls
     - hold from the second ``clk_dec`` edge. ``dec_valid`` falls at the
       third, so a word can still be taken at the first three
     - ``port_held`` rises at the next ``clk_core`` edge
   * - the later of the two rises
     - hold ends at the fourth ``clk_dec`` edge
     - ``port_held`` falls at the next ``clk_core`` edge

A small tracker (``output_tracker``) on the synchronized core reset follows
each channel unit through its packets whatever the port does. A packet whose
words were offered while ``port_held`` was high is dropped whole, including
the words that arrive after the release, so the decision stream resumes with
the next header. A status request that arrives while ``port_held`` is high
is queued and served after it falls, after either reset. Its packet never
splits a decision
packet, because its header is written only while no decision packet is open
and a dropped packet writes nothing. After a core reset nothing else is
dropped, because the channel units start empty.

When the two resets overlap, the port stays held from the first fall until
the hold ends after the later release. A core reset inside a decoder hold
resets the channel units and the tracker while the port is held, and a
decoder reset released inside a core reset changes nothing until the core
reset is released. In both orders the stream resumes with the first packet
that the units open after ``port_held`` falls, and status requests queued
after the core reset's release are served once it falls.

The tracker and the status queue's pointers are the parts of the port with a
reset pin on the core side. They share the channel units' reset, the tracker
so that it stays in step with the units and the queue so that a decoder
reset keeps the waiting requests. Their registers feed port registers, which
is safe because a core reset always holds the port as well. A check for registers whose inputs come from another
reset domain must list the tracker and the queue pointers as expected.

While ``rst_dec_n`` is low and before the hold begins, the decoder half still
takes ``dec_ready`` on ``clk_dec`` edges and moves words out of the FIFO that
the cleared outputs do not show. They belong to the FIFO that the hold
empties, and the core half sees the read pointer only through its own
register on ``clk_core``.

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
that the outputs hold while ``dec_ready`` is low, that ``dec_valid`` is never
unknown and is low from the second ``clk_dec`` edge of ``port_held`` and
whenever ``rst_dec_n`` is low, and that a packet cut by a hold on its way to
the decoder is a true prefix of its packet and is not counted. The clocks
rise together, ``clk_dec`` on every second ``clk_core`` edge. In the reset
cases that assert a pin between edges, the bench also fails any change of
``lower_ready``, ``upper_ready``, ``port_held`` or ``truncated_pulse`` outside
the time step of a ``clk_core`` edge (except while the synchronized core
reset is low), and any change of ``dec_valid``, ``dec_last`` or ``dec_data``
outside the time step of a ``clk_dec`` edge (except at the fall of
``rst_dec_n``). The channel-side inputs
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
     - dropped packets as above, the request in the hold served after it
       and the requests after the release at once, 11 packets as expected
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
   * - ``decoder_reset_status``
     - ``rst_dec_n`` alone for 330 core cycles with no decision packet after
       it, then requests for ``ID`` 300 cycles and ``STATE`` 800 cycles after
       the release
     - 4 packets as expected, the ``ID`` packet ``0x9F000000``,
       ``0x00504F01`` among them
   * - ``decoder_reset_edge``
     - ten ``rst_dec_n`` pulses, asserted and released 1 ps, 3.05 ns, 6.11 ns,
       9.16 ns and 12.21 ns after a ``clk_core`` edge while the lower unit
       waits for a slot in a full FIFO, five held for 10 core cycles and five
       through both packets of the symbol, each followed by a request in the
       first cycle after ``port_held`` falls and a whole symbol
     - no core-side or decoder-side change between edges, each cut symbol
       dropped whole, 30 packets as expected
   * - ``core_reset_edge``
     - five ``rst_core_n`` pulses, asserted 1 ps, 6.11 ns, 12.22 ns (the
       ``clk_core`` edge between two ``clk_dec`` edges), 18.32 ns and
       24.43 ns after a ``clk_dec`` edge while ``dec_valid`` is high, each
       followed by a request in the first cycle after ``port_held`` falls
       and a whole symbol
     - no decoder-side change between edges, ``dec_valid`` low after the
       third ``clk_dec`` edge, each cut packet a true prefix, 15 packets as
       expected
   * - ``overlapping_resets``
     - a core reset inside a decoder hold, a decoder release inside a core
       reset that began inside the decoder hold, and a decoder reset inside a
       core reset, each with a request in the first cycle after ``port_held``
       falls and a whole symbol
     - ``port_held`` high and ``dec_valid`` low before each pin change
       inside an overlap, no change between edges, 9 packets as expected
   * - ``held_requests``
     - a status request in the first core cycle after the core reset's
       release while ``port_held`` is still high, then one in a decoder hold
       and one in the cycle after its release, each followed by a whole
       symbol
     - ``port_held`` still high at each request, all three requests served
       after the hold, 9 packets as expected
