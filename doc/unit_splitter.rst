Sideband splitter
=================

``sideband_splitter`` turns one primary sideband into a narrow complex signal
at a quarter of the input rate. It mixes the sideband's centre down to 0 Hz,
filters and decimates by 4, and keeps the last 512 narrow samples in its
circular buffer so that the correlator gets each new sample together with the
one 512 before it. Two instances are built: ``u_split_lower`` (``UPPER`` = 0)
and ``u_split_upper`` (``UPPER`` = 1). Both take the same input and run the same
pipeline, so they pulse ``narrow_valid`` in the same cycle.

The unit is on the always-on branch. Its registers and the buffer macro sit
behind local clock gates that run only for the 21-cycle burst after each
input sample, or for the part of it that a register group needs
(`Clock gates`_).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock of the always-on branch, synchronized reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - ``test_mode`` turns off the buffer's chip select, ``scan_en`` opens the
       local clock gate
   * - ``split_valid``, ``split_i``, ``split_q``
     - in
     - 1, 16, 16
     - input sample, at least 108 cycles apart
   * - ``shift``
     - in
     - 11
     - S, from ``SHIFT_LOWER`` or ``SHIFT_UPPER``, read at each ``split_valid``
   * - ``fine_step``
     - in
     - 24
     - frequency correction in 2^-32 turn a sample, two's complement
   * - ``window_first``
     - in
     - 1
     - takes ``fine_step``
   * - ``narrow_valid``
     - out
     - 1
     - pulse for each narrow sample
   * - ``narrow_i``, ``narrow_q``
     - out
     - 16
     - narrow sample, held until the next pulse
   * - ``narrow_old_i``, ``narrow_old_q``
     - out
     - 16
     - narrow sample 512 earlier, 0 until 512 samples have been written
   * - ``narrow_phase``
     - out
     - 11
     - whole-number mixer phase of the newest input sample used
   * - ``hold_start``
     - in
     - 1
     - ``window_last`` with one engine, else 0: start holding the window
   * - ``source_active``, ``source_done``
     - in
     - 1, 1
     - the engine is reading the buffer (keeps the local clock running), and
       has read the whole window
   * - ``source_read``, ``source_position``
     - in
     - 1, 9
     - read of window position p on the buffer's second port
   * - ``source_data``
     - out
     - 32
     - ``{I, Q}`` of that position, 3 cycles after ``source_read``
   * - ``held``
     - out
     - 1
     - the window stands in the buffer

The last seven ports serve the window hold below. They exist only with
``HOLD`` = 1, which the top sets on ``u_split_upper`` when ``FFT_ENGINES`` =
1; with ``HOLD`` = 0 they are tied off and the buffer's second port is never
selected.

Mixer
-----

Input sample n is multiplied by exp(-j 2 pi phi[n] / 2^32). The 32-bit phase
starts at 0 after reset and advances once per input sample:

   phi[n+1] = phi[n] + s x 2^21 + fine_step (mod 2^32)

where s = +S in the upper splitter and -S in the lower one. The shift and the
fine step are those held when sample n arrives. ``window_first`` loads a new
``fine_step`` in the cycle of ``narrow_valid``, so it first changes the step
taken at the next input sample.

The weights come from the top 10 bits of phi. A quarter-wave table of 256
entries holds T[i] = round(2047 sin(2 pi (i + 0.5) / 1024)), sampled at the
middle of each phase step, so no entry at a quarter turn is needed and the
10-bit phase is in effect rounded. With index = phi[29:22], a = T[index] and
b = T[255 - index], the quadrant gives:

.. list-table::
   :header-rows: 1

   * - phi[31:30]
     - cosine
     - sine
   * - 0
     - b
     - a
   * - 1
     - -a
     - b
   * - 2
     - -b
     - -a
   * - 3
     - a
     - -b

The mixed sample is rounded to 17 bits:

   z_i = (x_i cos + x_q sin + 1024) >> 11,
   z_q = (x_q cos - x_i sin + 1024) >> 11

The phase step of 1/1024 turn leaves spurs near -50 dBc and the 11-bit table
leaves quantization near -66 dB, both well below the noise that QPSK can take.

The splitter also keeps an 11-bit whole-number phase p[n+1] = p[n] + s
(mod 2048), with p[0] = 0 and no fine term. ``narrow_phase`` is p at the
newest input sample of the narrow sample, that is p[4m + 3].

Decimation filter
-----------------

Narrow sample m uses input samples 4m - 11 to 4m + 3, so the decimation phase
is fixed from reset. The filter has 15 symmetric taps h[0..14] with a sum of
exactly 2^16:

   108, 666, 1837, 3591, 5628, 7503, 8803, 9264, 8803, 7503, 5628, 3591,
   1837, 666, 108

and the output is

   narrow[m] = sat16((sum over k of h[k] z[4m + 3 - k] + 2^14) >> 15)

Inputs before reset count as zero. The taps come from
``scripts/gen_splitter_tables.py``, which also writes the sine table. It is a
weighted least-squares design with the passband up to 96 bins of 2048 and the
stopband from 416 bins, which aliases onto the band edge after decimation.
Extra weight from 245 to 416 bins keeps down the FM host, which lands there
after mixing and is not cancelled in search.

.. list-table::
   :header-rows: 1

   * - Band (bins of 2048)
     - Response
   * - 0 to 96
     - 0 to -2.62 dB
   * - 245 to 416
     - at most -21.2 dB
   * - 416 to 1024
     - at most -46.0 dB

The group delay is 7 input samples, so narrow sample m is centred on input
sample 4m - 4. The channel units see the passband droop as part of the
channel.

Gain
~~~~

The gain from input to narrow sample is 2 (2047/2048 in the mixer times 2 in
the filter). The generator's sideband, 800 to 2000 LSB rms at the input,
gives 1600 to 4000 LSB rms, which leaves about 18 dB for OFDM peaks and
gives the channel units about 100 to 300 LSB per subcarrier after the FFT's
1/512 scaling. Larger inputs saturate cleanly at 16 bits.

Circular buffer
---------------

``u_buffer`` (``sram_512x32``) holds narrow samples as ``{I, Q}`` at address
m mod 512. In the burst that completes narrow sample m the splitter reads that
address first and writes the new sample there 18 cycles later, in the cycle of
``narrow_valid``. The read data stays in the wrapper until the next read, so
``narrow_old_i`` and ``narrow_old_q`` hold from ``narrow_valid`` for at least
three input samples. A flag that is set by the 512th write masks them to 0
before then. An assertion checks that each write follows a read of the same
address in the same burst.

Window hold
-----------

With ``HOLD`` = 1 (one FFT engine) the upper splitter keeps the FFT window in
its buffer until the engine has read it (:doc:`latency`, One engine). From the
window's last sample (``hold_start``) the write address stops, and each new
narrow sample joins a 16-entry queue of registers instead of overwriting the
window's oldest sample. The correlator's read of the sample 512 before still
uses the newest sample's address, which the window has not yet given up, so
the correlator sees no difference. The engine reads window position p at the
write address plus p, on the buffer's read-only second port, whose data the
wrapper captures on the next rising edge as it does for the first port.

The hold ends with ``source_done``. The queue then drains one sample a burst,
in step 5, where the burst's own read (step 1) and write (step 19) leave the
port free, and new samples join the queue's tail until it is empty. If a
fourteenth sample joins the queue while the engine has not started
(``source_active`` low), the window is given up so that the queue never
overflows; ``held`` then falls and the engine skips the upper transform.
Assertions check that the queue never overflows, that a window never ends with
samples queued, and that the engine never reads the buffer after the hold.

With ``HOLD`` = 1 the queue, its pointers and the write address sit behind
a gate of their own (`Clock gates`_), so the holding splitter draws no more
than a plain one in search (:doc:`power`, One-engine derivative).

Clock gates
-----------

Each gate takes the unit's input clock and has ``scan_en`` as its test
enable. Every instance has ``u_gate``, ``u_accumulator_gate`` and
``u_sample_gate``, and ``u_queue_gate`` exists only with ``HOLD`` = 1.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``u_gate``
     - sequencer, mixer, filter outputs, the buffer's ports and, with
       ``HOLD`` = 1, the second port's read registers
     - ``split_valid``, a burst and ``window_first``; with ``HOLD`` = 1
       also ``source_active``, ``source_read`` and ``source_returning``,
       which keeps the edge that returns the engine's last read after a
       forced exit
   * - ``u_accumulator_gate``
     - the four accumulator pairs
     - steps 13 to 20 of the burst, in which they add
   * - ``u_sample_gate``
     - the input sample, the mixer phase and the fine step
     - ``split_valid`` in step 0, and ``window_first``
   * - ``u_queue_gate``
     - the queue, its pointers, the write address and the hold flag
     - a buffer write, a queued sample, ``hold_start`` and ``source_done``

Timing
------

Each ``split_valid`` starts a burst of 21 cycles (steps 0 to 20, step 0 is the
cycle of ``split_valid``). One two-stage multiplier (17 x 15 bits) does four
mixer products and eight filter products a sample. Each product is added
three steps after it is issued into one of four accumulator pairs, one for
each narrow sample in progress.

.. list-table::
   :header-rows: 1

   * - Step
     - Work
   * - 0
     - sample and phase taken, both phases advanced
   * - 1, 2
     - table look-ups, buffer read on the fourth input sample
   * - 3
     - cosine and sine formed
   * - 4 to 7
     - mixer products issued
   * - 9, 11
     - z_i, z_q rounded
   * - 10 to 17
     - filter products issued
   * - 13 to 20
     - accumulators updated
   * - 18
     - narrow sample rounded into the output registers
   * - 19
     - ``narrow_valid`` high, buffer write, ``window_first`` taken

So ``narrow_valid`` comes exactly 19 cycles after the ``split_valid`` of input
sample 4m + 3. The correlator's burst then ends at most 50 cycles after that
``split_valid``, before the next input sample. A second assertion checks that
``split_valid`` pulses are at least 108 cycles apart.

Flip-flops and cells
--------------------

Synthesis at the slow corner (ss, 1.60 V, 100 C) gives 3,830 cells per
instance with the macro, 702 of them flip-flops, and meets 12.215 ns with
0.28 ns to spare by the synthesis estimate. Every flip-flop, the buffer's read
register included, is on a local gated clock, so no flip-flop of the unit
sees every edge of the always-on branch. Only the gates' own latches do.

Model and unit test
-------------------

``model/splitter.py`` is bit-exact with the RTL at sample level. You run the
unit test from the repository root with::

   python3 scripts/unit_splitter.py

It builds ``tb/unit/sideband_splitter_tb.sv`` with both instances in
Verilator, compares every narrow sample of both splitters with the model and
checks the ``narrow_valid`` delay. It also checks that the generated tables
match their generator.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
   * - ``random``
     - 8,400 full-scale samples, random shifts, fine steps at the limits of
       their range and sample gaps of 108 to 200 cycles, past two wraps of
       the buffer
   * - ``tone_*``
     - tones at 0, 40, 95, 300 and 500 bins from each centre: the level must
       be within 1% of 2A times the filter response
   * - ``prefix_peak``
     - repeated OFDM symbols of 2,048 + 112 samples on both sidebands: the
       prefix correlation of the RTL's ``narrow`` and ``narrow_old`` must peak
       at narrow sample (e + 4) / 4 for each symbol's last input sample e

All 15,662 checks pass. With a wrong rounding constant in the model, 59 of
them fail.
