Latency
=======

A symbol's decisions must leave within 4,000 core cycles of its last input
sample with two FFT engines, and within 7,000 with one. The count starts at
the ``clk_fe`` edge that samples the last beat of the frame that carries the
symbol's last input sample, and ends at the ``clk_dec`` edge at which the
trailer of the symbol's upper-sideband packet is taken with ``dec_ready`` high.
A symbol lasts 237,600 core cycles.

Window advance
--------------

Two delays lie between an input sample and the narrow sample that holds it.
The canceller's phase filter delays the splitters' input by D = 10 input
samples in both states (:doc:`unit_canceller`), and the splitter's 15-tap
decimation filter centres each narrow sample 7 input samples behind the
newest sample that it uses. The correlator sets the grid on the prefix peak, so
narrow sample 539 is centred on the symbol's last input sample L and is
complete only when input sample L + 17 has arrived.

The FFT window therefore ends A narrow samples before the symbol's end, where A
is ``WINDOW_ADVANCE``. Its last sample is complete when input sample
L + 17 - 4A arrives. With A = 8 that is 15 input samples (about 1,650 core
cycles) before the symbol's last frame. The margin covers a grid that lands up
to three narrow samples late, which the correlator's averaged peak can do at a
large clock offset (:doc:`unit_correlator`). The window then starts 20 narrow
samples into the 28-sample prefix, so a delay spread of up to 80 input
samples (107 us) stays inside the prefix. The reset value of
``WINDOW_ADVANCE`` is 8 for this reason.

Two engines
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles from the symbol's last frame
   * - window's last narrow sample written to the banks
     - about -1,650
   * - transform, both sidebands in parallel (:doc:`unit_fft`)
     - -1,650 to 923 (2,573 cycles)
   * - references, frequency error, then 180 data subcarriers
       (:doc:`unit_channel`)
     - 923 to about 1,950, the upper unit waiting for the lower packet
   * - 94 words on ``clk_dec`` (two core cycles each), the lower packet first
     - overlaps the channel units, ends about 2,000
   * - margin to 4,000
     - about 2,000 with the grid on time, about 700 with it three samples late

The crossing (up to 15 cycles) and the canceller's 64 cycles lie inside the
first row, because every later sample is delayed by the same amount. The
measured figure is printed by the ``workload`` run as
``FIGURE decision_latency_cycles``.

Longest decoder stall
---------------------

The channel units must have requested every bin of a symbol before the next
window's first sample reaches the FFT banks, because that sample aborts a unit
that has not. It comes 29 narrow samples after the window's last sample, and
28 (12,320 cycles) when the symbol end between them drops a sample. A cycle of
crossing jitter at each end and ``clk_fe`` up to 1,000 ppm fast against
``clk_core`` leave at least 12,300 cycles.

.. list-table::
   :header-rows: 1

   * - Step without a stall
     - Core cycles, at most
   * - transform (:doc:`unit_fft`)
     - 2,573
   * - reference requests (44), their pipeline (18) and two angle
       measurements (28 each), to the lower header
     - 137
   * - 191 lower bin requests, one every 2 cycles
     - 382
   * - lower packet's last word, trailer, four status packets and upper header
     - 40
   * - 191 upper bin requests
     - 382
   * - last bin request after the window's last sample
     - 3,514

A stall of ``dec_ready`` stops the bin requests once the port and the units'
queues are full. After it the requests resume within 10 cycles at the full
rate, because the port passes a word every ``clk_dec`` cycle and the units
fill it with one word in about 8.5 cycles. A stall of N core cycles therefore
delays the last request by at most N + 10, wherever it starts, and nothing is
lost while N is at most 12,300 - 3,514 - 10 = 8,776. Rounded down, a stall of
up to 4,350 ``clk_dec`` cycles (8,700 core cycles, 106 us) loses nothing. The
derivation does not count the bins requested during the stall, so the actual
limit is somewhat longer. A longer stall closes the open packet with a
truncated trailer.

One engine
----------

With ``FFT_ENGINES`` = 1 one engine serves both sidebands in turn
(:doc:`unit_fft`, Shared engine). It loads and transforms the lower sideband's
window as above. The upper sideband's window is never copied: it stays in the
upper splitter's circular buffer, and from the window's last sample on the
upper splitter writes newer samples into a 16-entry register queue instead of
over the window (:doc:`unit_splitter`, Window hold). Once the lower channel
unit has asked for all 191 of its bins, the engine starts a second transform
whose first radix-4 stage reads its operands from the buffer's read-only
second port, one operand a cycle, in the same 512 cycles that the stage takes
from the banks. Its results overwrite the banks only after the lower bins
have been read, which an assertion checks (design review R6).

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles from the symbol's last frame
   * - window's last narrow sample written to the banks and the buffer
     - about -1,650
   * - lower transform
     - -1,650 to 923 (2,573 cycles)
   * - lower channel unit: references, frequency error, then every bin
     - 923 to about 1,370 (about 450 cycles of bin requests)
   * - upper transform, first stage from the buffer
     - about 1,370 to 3,945 (2,573 cycles)
   * - upper channel unit and the upper packet
     - about 3,945 to 4,600
   * - margin to 7,000
     - about 2,400 with the grid on time

The ``workload`` run with one engine measured 4,839, 4,904 and 5,343 core
cycles for its three decoded symbols (commit of this section, make target
``one-engine``); the largest is about 700 cycles above the estimate, as with
two engines when the grid lands late.

Longest decoder stall with one engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue fills by one sample every 440 core cycles. Unless the second
transform has started, the splitter gives the window up when a fourteenth
sample joins the queue, 14 narrow samples (at least 6,150 cycles) after the
window's last sample, so that the queue never overflows. The lower channel
unit must therefore have requested all its bins by then. Without a stall it
does so at most 2,573 + 137 + 382 = 3,092 cycles after the window's last
sample (table above), so a stall in the lower packet loses nothing while it
lasts at most 6,150 - 3,092 - 10 = 3,048 core cycles. Rounded down, that is
1,500 ``clk_dec`` cycles (3,000 core cycles). Runs of the ``backpressure``
case with the stall set by hand bracket the actual limit: a stall of 1,600
``clk_dec`` cycles from the lower packet's fourth word lost nothing, and one
of 1,650 lost the upper window. After a longer stall the upper window is lost: the
upper channel unit gives up its packet before its turn, no upper packet is
sent for that symbol, and the next symbol's packets follow as usual; the
symbol numbers show the gap. A stall that lasts past the next window's first
sample truncates the lower packet as with two engines.

The upper packet's limit is the next window's first sample, as with two
engines. Without a stall the upper unit's last request comes at most 6,186
cycles after the window's last sample: the lower requests end by 3,092, the
second transform starts within 2 cycles and takes 2,573, and the upper unit
then needs 137 to its header and 382 for its requests. A stall that starts
after the lower unit's last request therefore loses nothing while it lasts at
most 12,300 - 6,186 - 10 = 6,104 core cycles. Rounded down, that is 3,050
``clk_dec`` cycles (6,100 core cycles).

Window advance range
--------------------

Each step of A below 8 ends the window one narrow sample (440 cycles) later,
and every later step with it. With the grid three narrow samples late, the
window's last sample is complete when input sample L + 29 - 4A arrives,
(29 - 4A) x 110 cycles after the symbol's last frame, and reaches the banks
at most 98 cycles later (15 for the crossing, 64 in the canceller and 19 in
the splitter). The upper trailer is taken at most 30 cycles after the last
bin request, for the bin, its soft values and the packer (20), the trailer
and the pass through the FIFO and the output register. With the last
requests derived above, the latency is at most

* (29 - 4A) x 110 + 98 + 3,514 + 30 = 6,832 - 440 A with two engines, which
  is 3,752 at A = 7 and 4,192 at A = 6,
* (29 - 4A) x 110 + 98 + 6,186 + 30 = 9,504 - 440 A with one engine, which
  is 6,864 at A = 6 and 7,304 at A = 5.

The 4,000-cycle bound therefore holds for ``WINDOW_ADVANCE`` of 7 to 15, and
the 7,000-cycle bound of one engine for 6 to 15. Below them the bounds are
missed: at A = 3 the upper trailer came 4,646 cycles after the symbol's last
frame (7,328 with one engine), and at A = 0 5,085 (7,767).
