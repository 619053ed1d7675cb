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

The next window's first sample reaches the FFT banks 29 narrow samples
(12,760 core cycles) after the last one. The channel units must have read
every bin before then. They start 2,573 cycles after the window ends,
so they have about 10,100 cycles. Back-pressure stops them once the output
FIFO is full. :doc:`unit_output` derives the longest stall of ``dec_ready``
that loses nothing from the FIFO depth. A longer stall closes the open packet
with a truncated trailer.

One engine
----------

With ``FFT_ENGINES`` = 1 the single engine transforms the lower sideband
first, as above. The upper sideband's window stays in its circular buffer,
while the upper splitter keeps newer samples in a 16-entry register queue so
that they cannot overwrite it. Once the lower channel unit has read its bins
(about -1,650 + 2,573 + 500 = 1,420), the engine's first radix-4 stage reads its
operands straight from the circular buffer instead of from the banks, so no
unread bin is overwritten. The second transform then ends at about
1,420 + 2,573 = 3,990, its channel unit at about 4,500, and the last trailer
leaves at about 4,600, inside 7,000 with about 2,400 cycles of margin.

This schedule is not built in this version. Only ``FFT_ENGINES`` = 2 is
implemented and tested.
