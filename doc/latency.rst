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
sample joins the queue, about 6,160 cycles after the window's last sample, so
that the queue never overflows. The lower channel unit normally finishes its
requests about 3,020 cycles after the window's last sample, so a ``dec_ready``
stall of up to about 3,100 core cycles (1,550 ``clk_dec`` cycles) in the lower
packet loses nothing. Runs of the ``backpressure`` case with the stall set by
hand bracket the limit: a stall of 1,600 ``clk_dec`` cycles from the lower
packet's fourth word lost nothing, and one of 1,650 lost the upper window. After a longer stall the upper window is lost: the
upper channel unit gives up its packet before its turn, no upper packet is
sent for that symbol, and the next symbol's packets follow as usual; the
symbol numbers show the gap. A stall that lasts past the next window's first
sample truncates the lower packet as with two engines (:doc:`unit_output`).
