Interface
=========

This page gives everything that is seen at the ports of ``pennon_ofdm``: the
pins, the input frames, the configuration and status registers, the output
packets, and what each reset does. You can verify the block from it alone.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     -
     - south
     - core clock, 81.86 MHz
   * - ``clk_dec``
     - in
     -
     - south, east end
     - decoder clock, 40.93 MHz, rising edges aligned with ``clk_core``
   * - ``clk_fe``
     - in
     -
     - south, west end
     - forwarded front-end clock, 11.907 MHz, asynchronous, within 200 ppm
       of the broadcast's sample rate and 1,000 ppm of ``clk_core``
       (:doc:`integration`, Clocks)
   * - ``clk_scan``
     - in
     -
     - south
     - scan shift clock, 25 MHz
   * - ``rst_core_n``, ``rst_dec_n``, ``rst_fe_n``
     - in
     - async
     - south
     - resets of the three domains, low active
   * - ``fe_data[3:0]``
     - in
     - ``clk_fe``
     - west
     - frame beats, most significant nibble first
   * - ``fe_strobe``
     - in
     - ``clk_fe``
     - west
     - high with beat 0 of each frame
   * - ``dec_data[31:0]``
     - out
     - ``clk_dec``
     - east
     - packet word
   * - ``dec_valid``
     - out
     - ``clk_dec``
     - east
     - ``dec_data`` holds a word
   * - ``dec_last``
     - out
     - ``clk_dec``
     - east
     - the word is the last of its packet
   * - ``dec_ready``
     - in
     - ``clk_dec``
     - east
     - the decoder takes the word at this edge
   * - ``test_mode``
     - in
     - static
     - south
     - scan test; selects ``clk_scan`` at every root and bypasses the reset
       synchronizers
   * - ``scan_en``
     - in
     - ``clk_scan``
     - south
     - scan shift enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``clk_scan``
     - south
     - scan chains; ``scan_out`` is low until the chains are stitched

Front-end frames
----------------

The front end changes ``fe_data`` and ``fe_strobe`` between 0.5 and 30 ns
after a rising edge of ``clk_fe`` at the pin, and the block samples them on the
next rising edge. Each frame is 16 beats. Beat b carries bits
``[63-4b : 60-4b]`` of the frame, and ``fe_strobe`` is high on beat 0 only.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:48]``
     - I, two's complement
   * - ``[47:32]``
     - Q, two's complement
   * - ``[31:0]``
     - side word

I and Q carry the composite baseband of a hybrid signal: the FM host with both
primary sidebands. Each reference subcarrier k = 19r - 95 (r = 0 to 10,
counted from the sideband's centre) carries R_r (1 + j) at the amplitude of
the data subcarriers, with R = +1, -1, +1, +1, -1, +1, -1, -1, +1, +1, -1.
Without the host the decisions are not valid, because the canceller then
subtracts a host that it builds from the sidebands' own phase, and in the
model 40 to 84 of a packet's 360 decisions come out wrong.

.. list-table::
   :header-rows: 1

   * - Side word ``[31:30]``
     - Type
     - Other bits
   * - 00
     - idle
     - ignored
   * - 01
     - configuration write
     - ``[29:24]`` address, ``[23:0]`` data
   * - 10
     - status request
     - ``[29:24]`` address, ``[23:0]`` ignored
   * - 11
     - reserved
     - ignored; the frame's sample is still taken and ``RESERVED_FRAMES``
       counts it

Every frame carries a sample, whatever its side word. A frame is taken only
when the strobe was high on its first beat and low on the other 15. A strobe
on any other beat is a framing error: the partial frame is dropped, the beat is
taken as beat 0 of a new frame, and ``FRAME_ERRORS`` counts one. After beat 15
a beat without the strobe is also a framing error, counted once; beats are then
ignored until the next strobe. A dropped frame is a lost sample, which the
symbol timing follows like clock drift. When no frame is taken for 440 core
cycles (a stop of ``clk_fe``, or dropped frames, for 4 frame periods or
more), the receiver starts its acquisition again in any state, and in decode
it also returns to search.

Configuration and status registers
----------------------------------

Registers are 24 bits wide at 6-bit addresses. Bits outside a register's
fields read 0, and a write ignores them. A configuration write to a
read-only or unused address is ignored. A status request for any address
returns the register's value in a status packet, and 0 for an unused address.
A write and a request never meet, because each frame holds one side word. A
request in a later frame than a write returns the written value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``CONTROL``
     - rw
     - 0x000001
     - ``[0]`` enable: 0 sends the receiver to idle at the next symbol end
   * - 0x01
     - ``SHIFT_LOWER``
     - rw
     - 451
     - ``[10:0]`` centre of the lower sideband in bins below the carrier
   * - 0x02
     - ``SHIFT_UPPER``
     - rw
     - 451
     - ``[10:0]`` centre of the upper sideband in bins above the carrier
   * - 0x03
     - ``AVERAGING``
     - rw
     - 0x000031
     - ``[2:0]`` log2 of the symbols averaged for acquisition, ``[6:4]`` log2
       of the symbols averaged for tracking (each 0 to 4)
   * - 0x04
     - ``ACQ_THRESHOLD``
     - rw
     - 0x000040
     - ``[7:0]`` peak threshold (:doc:`unit_correlator`)
   * - 0x05
     - ``WINDOW_ADVANCE``
     - rw
     - 8
     - ``[3:0]`` narrow samples between the window and the prefix's end.
       The latency bound holds at 7 to 15, and with one FFT engine at 6 to
       15 (:doc:`latency`, Window advance range)
   * - 0x06
     - ``CANCELLER_STEP``
     - rw
     - 4
     - ``[3:0]`` step size as a right shift (:doc:`unit_canceller`)
   * - 0x07
     - ``CHANNEL``
     - rw
     - 0x000222
     - ``[3:0]`` tracking shift, ``[7:4]`` frequency loop shift, ``[11:8]``
       soft-decision scale (:doc:`unit_channel`)
   * - 0x10
     - ``STATE``
     - ro
     - 0
     - ``[1:0]`` 0 idle, 1 search, 2 decode
   * - 0x11
     - ``SYMBOL_NUMBER``
     - ro
     - 0
     - ``[15:0]`` number of the last symbol ended
   * - 0x12
     - ``FRAME_ERRORS``
     - ro
     - 0
     - ``[15:0]`` framing errors, saturating
   * - 0x13
     - ``RESERVED_FRAMES``
     - ro
     - 0
     - ``[15:0]`` frames of the reserved type, saturating
   * - 0x14
     - ``SLIPS``
     - ro
     - 0
     - ``[7:0]`` symbols shortened, ``[15:8]`` symbols lengthened, each
       wrapping
   * - 0x15
     - ``FREQ_LOWER``
     - ro
     - 0
     - ``[23:0]`` lower sideband's ``fine_step``
   * - 0x16
     - ``FREQ_UPPER``
     - ro
     - 0
     - ``[23:0]`` upper sideband's ``fine_step``
   * - 0x17
     - ``TRUNCATED``
     - ro
     - 0
     - ``[15:0]`` packets closed with a truncated trailer, saturating
   * - 0x18
     - ``PEAK``
     - ro
     - 0
     - ``[9:0]`` last averaged prefix peak position
   * - 0x1F
     - ``ID``
     - ro
     - 0x504F01
     - block identity and version

A configuration write takes effect in the cycle after its frame is taken,
except where a unit page says that it waits for a window or symbol boundary.

Output packets
--------------

Packets leave on ``dec_data`` with ``dec_valid`` and ``dec_last``. A word
moves at a rising edge of ``clk_dec`` where both ``dec_valid`` and
``dec_ready`` are high. While ``dec_valid`` is high and ``dec_ready`` low,
``dec_data``, ``dec_valid`` and ``dec_last`` hold.

.. list-table::
   :header-rows: 1

   * - Word
     - ``[31:30]``
     - Other bits
   * - decision header
     - 01
     - ``[29]`` sideband (0 lower, 1 upper), ``[15:0]`` symbol number, others 0
   * - decision payload
     - any
     - eight soft values, value j of the word in bits ``[4j+3:4j]``
   * - decision trailer
     - 11
     - ``[29]`` sideband, ``[24]`` truncated, ``[15:0]`` symbol number, others
       0; ``dec_last`` is high
   * - status header
     - 10
     - ``[29:24]`` address, others 0
   * - status data
     - any
     - ``[23:0]`` value, ``[31:24]`` 0; ``dec_last`` is high

A decision packet is a header, 45 payload words and a trailer. Payload word w
holds soft values 8w to 8w+7. The values run over the data subcarriers in
ascending k, skipping the references, and give two values each: the in-phase
bit first, then the quadrature bit. A soft value is 4-bit two's complement
from -7 to +7. Its sign is the sign of the transmitted component, so a
positive value means bit 0, and its size is the confidence. A value of 0
carries no decision. A sideband whose reference subcarriers carry almost no
signal in a symbol (a fade) gives a packet of zero values, and its channel
unit keeps its estimates for the next symbol with sidebands, whose signs are
then right again (:doc:`unit_channel`, Reference floor). In noise, a faded
symbol's packet carries small values without information. The signs are then
right again from the next symbol with sidebands, or with a few wrong for up to
three symbols after a fade of two symbols (:doc:`unit_channel`, Seed check).

For each symbol the lower sideband's packet leaves before the upper's. Status
packets leave between packets, in the order of their requests. Where a status
packet and a decision packet are both waiting, the order is free. Four
requests can wait, and a request that finds four waiting is dropped.

A truncated trailer closes a packet whose remaining payload was given up. It
follows at once after the words already sent. This happens when

* the decoder holds ``dec_ready`` low so long that the next window starts
  loading while the symbol's bins are still being read (:doc:`latency` gives
  the longest stall without loss), or
* the receiver is forced out of decode (no frame for 440 cycles, or the
  front end's reset) while the packet is open. A graceful exit at a symbol end
  waits 8,192 core cycles before it clears the units, so the last window's
  packets leave whole unless the decoder stalls for longer.

With ``FFT_ENGINES`` = 1 the one engine serves the upper sideband only after
the lower channel unit has read its bins, so a shorter stall already costs
data: a stall of more than 1,500 ``clk_dec`` cycles in the lower packet can
lose the upper window, and that symbol then sends no upper packet at all
(:doc:`latency`, One engine). The lower packet still leaves
whole unless the stall lasts until the next window starts.

The symbol number counts symbol ends from acquisition, so a lost or truncated
symbol shows as a gap or a truncated trailer.

Resets
------

No port takes a transfer while the logic behind it is in reset: ``fe_*``
beats are ignored while ``rst_fe_n`` is low, no frame is taken while
``rst_core_n`` is low, and ``dec_valid`` stays low while the output port is
held. Either ``rst_core_n`` or ``rst_dec_n`` holds the output port. The hold
begins at the second ``clk_dec`` edge after the pin falls and ends at the
fourth ``clk_dec`` edge after both pins are high again, and the decoder
outputs change on ``clk_dec`` edges only, except that ``rst_dec_n`` clears
them at once. A status request that the receiver takes while the port is
held waits with the others, and is answered after the hold ends. Only a core
reset clears the waiting requests.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_fe_n``
     - The front-end receiver is cleared and the frame in progress is lost.
       The core sees the reset through a synchronizer; no frame is taken from
       the moment it sees it until 16 cycles after it sees the release, so no
       toggle caused by the reset is taken as a frame. A receiver in decode
       drops the current window and returns to search; no packet comes from
       that window.
   * - ``rst_core_n``
     - Every core unit returns to its reset state, registers included, and
       the receiver starts again in search. The output port is held and
       emptied too. ``dec_valid`` falls at the third ``clk_dec`` edge after
       the fall, so the decoder can still take words of the packet in flight
       at the first three edges, and the rest of that packet is lost. Frames
       that complete near the release are taken as the table below gives,
       and a status request in any frame taken after the release is
       answered, also while the port's hold lasts.
   * - ``rst_dec_n``
     - ``dec_valid``, ``dec_last`` and ``dec_data`` are low at once, and the
       output port is held and emptied. A decision packet that is offered
       while the port is held is dropped whole, including its words after the
       release, so the decision stream resumes with a whole packet. Status
       requests taken during the hold are answered after it, whether or not
       a decision packet follows. A status packet that the hold cuts on its
       way to the decoder is lost. Decoding goes on.

When ``rst_core_n`` and ``rst_dec_n`` overlap, the output port is held as
the first to fall holds it alone, and stays held until the fourth ``clk_dec``
edge after the later release. A core reset that falls and ends inside
a decoder hold has its full effect on the core, and the port still waits for
``rst_dec_n``. If ``rst_dec_n`` is released while a core reset that fell
inside its hold is still low, nothing changes at the ports until
``rst_core_n`` rises. In every order the decision stream then resumes with
the first packet of the restarted receiver, and status requests taken after
the core reset's release are answered once the hold ends.

A frame completes at the ``clk_fe`` edge that samples its last beat at the
pins. For a frame that completes t core cycles before a reset edge:

.. list-table::
   :header-rows: 1

   * - Reset edge
     - Lost
     - Either
     - Taken
   * - ``rst_core_n`` rises
     - t of 5.9 or more
     - t of 4.8 to 5.9
     - t below 4.8, and every frame that completes later
   * - ``rst_fe_n`` falls
     - t below 7.8, and the frame in progress
     - t of 7.8 to 8.9
     - t of 8.9 or more

Between the two limits the phase of ``clk_core`` at the reset edge decides.
The limits are those of the RTL. On the layout the reset wires and clock
trees move them by their delays, which the constraints keep within a core
period.
