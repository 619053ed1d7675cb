FFT engine
==========

``fft_engine`` transforms the 512-sample window of one sideband in place in
two single-port banks. It is a decimation-in-frequency FFT of four radix-4
stages and one radix-2 stage (512 = 4^4 x 2). Samples go into the banks as the
correlator writes them, the transform starts on the last sample, and the
channel unit then reads the bins by their natural index. Two instances are
built, ``u_fft[0]`` for the lower sideband and ``u_fft[1]`` for the upper, each
behind its own root gate (``fft0``, ``fft1``), so the engine has no clock gates
of its own. With ``FFT_ENGINES`` = 1 a single engine (``SHARED`` = 1) serves
both sidebands in turn (Shared engine below).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - branch clock ``clk_fft0`` or ``clk_fft1``, synchronized core reset
   * - ``test_mode``
     - in
     - passed to the bank wrappers, which then hold chip select off
   * - ``clear``
     - in
     - from ``clear_gated``, returns the engine to idle
   * - ``load_valid``, ``load_position[8:0]``, ``load_i[15:0]``, ``load_q[15:0]``
     - in
     - ``window_write``, ``window_position`` and the splitter's narrow sample
   * - ``load_first``, ``load_last``
     - in
     - ``window_first`` and ``window_last``, taken only with ``load_valid``
   * - ``bins_ready``
     - out
     - the bins of the last window can be read
   * - ``bin_read``, ``bin_index[8:0]``
     - in
     - request for bin k mod 512
   * - ``bin_valid``, ``bin_i[15:0]``, ``bin_q[15:0]``
     - out
     - the bin, 3 cycles after its request
   * - ``lower_done``, ``source_held``
     - in
     - shared engine only: the lower channel unit has asked for all its bins;
       the upper splitter holds the window
   * - ``source_active``, ``source_done``, ``source_read``,
       ``source_position[8:0]``
     - out
     - shared engine only: reads of the upper window from the splitter's buffer
   * - ``source_data[31:0]``
     - in
     - shared engine only: the window sample read, 3 cycles after its request
   * - ``second``, ``bin_upper``, ``bins_lost``
     - out
     - shared engine only: the bins are the upper sideband's; the returned bin
       was requested for the upper sideband; the upper bins will not come
   * - ``reader_done``
     - in
     - the channel unit that reads the bins has asked for its last bin
       (its ``bins_done``)
   * - ``clock_request``
     - out
     - the engine needs the next edge of its branch clock (Clock request)

Banks and addresses
-------------------

A 9-bit address a holds window sample a before the transform. The bank of an
address is the parity (exclusive OR of all nine bits) and the word within the
bank is ``a[8:1]``. Each word holds ``{I, Q}`` with I in bits 31 to 16.

.. list-table::
   :header-rows: 1

   * - Stage
     - Radix
     - Operand stride
     - Operand addresses of butterfly t (0 to 127)
   * - 0
     - 4
     - 128
     - ``{m, t[6:0]}``
   * - 1
     - 4
     - 32
     - ``{t[6:5], m, t[4:0]}``
   * - 2
     - 4
     - 8
     - ``{t[6:3], m, t[2:0]}``
   * - 3
     - 4
     - 2
     - ``{t[6:1], m, t[0]}``
   * - 4
     - 2, two butterflies
     - 1
     - ``{t[6:0], m}``

The operand number m (0 to 3) is a 2-bit digit, and the parity of its two
bits decides the bank. Operands 0 and 3 therefore share one bank and operands
1 and 2 the other, so every read cycle (operands 0 and 1, then 2 and 3) and
every write cycle takes one word from each bank. In stage 4, m[1] selects the
radix-2 butterfly and m[0] the operand within it.

After the transform, bin k is at the digit-reversed address
``{k[1:0], k[3:2], k[5:4], k[7:6], k[8]}``. Its bank is the parity of k,
because the reversal only reorders the bits. The engine does this mapping, so
the channel unit asks for bins by their natural index.

Arithmetic
----------

Butterfly t of radix-4 stage s reads x0 to x3 and forms, at full precision,

* y0 = x0 + x1 + x2 + x3
* y1 = x0 - j x1 - x2 + j x3
* y2 = x0 - x1 + x2 - x3
* y3 = x0 + j x1 - x2 - j x3

as two levels of sums and differences (x0 with x2, x1 with x3). Output m is
then multiplied by W^e = exp(-j 2 pi e / 512) with e = m ((t << 2s) mod 128),
which is at most 381. The radix-2 stage forms x0 + x1 and x0 - x1, and
x2 + x3 and x2 - x3, without twiddles.

.. list-table::
   :header-rows: 1

   * - Value
     - Width
     - Rule
   * - Butterfly sums y0 to y3
     - 18 bits
     - exact. In stage 4 the pair sums are doubled and pass the multiplier
       with e = 0, so that they share the radix-4 rounding.
   * - Output 0
     - 16 bits
     - (y0 + 2) >> 2, arithmetic shift (round half up)
   * - Outputs 1 to 3
     - 16 bits
     - (Re or Im of y W', plus 2^15) >> 16, saturated to -32768 and 32767
   * - Twiddle W', about 2^14 W^e
     - 15 bits signed each part
     - from the ROM, see below

The divisions by 4 in each radix-4 stage and by 2 in the radix-2 stage give
bins = (1/512) sum x[n] exp(-j 2 pi n k / 512) to within rounding. Output 0 and
the radix-2 outputs never leave 16 bits. A rotated output can exceed them by up
to a factor of 1.414 when full-scale inputs sit near the corners of the I/Q
square with matching phases, and it is then saturated. The unit test holds such a
window (``corner``). Signals from the splitters are far below this level.

Against a floating-point transform scaled by 1/512, the model gives 0.67 to
0.69 LSB RMS error and at most 1.52 LSB on full-scale random windows, and
0.02 LSB RMS on a tone of amplitude 1,000. ``python3 model/fft.py`` repeats
this check.

Twiddles
--------

The ROM (``fft_twiddle_rom``) has 128 entries indexed by e mod 128. Entry n
holds the negated twiddle -W^n, scaled by 2^14 and rounded half up:

* real part -round(16384 cos(2 pi n / 512)), from -16384 to -201
* imaginary part round(16384 sin(2 pi n / 512)), from 0 to 16383

The negation keeps +1.0 out of the table, so both parts fit 15 bits. The
quadrant q = e[8:7] and the negation are applied to the operand before the
multiply by (-j)^((q + 2) mod 4), which is exact. ``scripts/gen_twiddles.py``
writes the ROM from the table in ``model/fft.py``. Do not edit the ROM by hand.

The complex multiply uses three real multipliers,
k1 = c (a + b), k2 = a (d - c) and k3 = b (c + d), with Re = k1 - k3 and
Im = k1 + k2. Each multiplier is split at bit 8 of its twiddle operand, and the
two partial products are registered before they are summed.

Schedule
--------

The transform runs in frames of four cycles. In every frame each bank is read
twice and written twice, so one butterfly of a radix-4 stage, or two of the
radix-2 stage, pass per frame.

.. list-table::
   :header-rows: 1

   * - Cycle of the frame
     - Bank access
   * - 0
     - read operands 0 and 1 of frame F
   * - 1
     - read operands 2 and 3 of frame F
   * - 2
     - write results 0 and 1 of frame F - 3
   * - 3
     - write results 2 and 3 of frame F - 3

Each stage is 128 frames (512 cycles) and the five stages follow one another
without a gap. The pipeline of one frame, counted in cycles from its first
read request, is as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0, 1
     - read requests
   * - 3
     - operands 0 and 1 registered
   * - 5
     - pair sums registered
   * - 6
     - y0 to y3 registered
   * - 7, 8, 9
     - y1, y2 and y3 enter the multiplier (rotation and ROM)
   * - 10
     - result 0 rounded
   * - 11, 12, 13
     - results 1, 2 and 3 leave the multiplier
   * - 14, 15
     - write requests

If ``load_last`` is high in cycle c, the first read is requested in cycle c + 1
and ``bins_ready`` is first high in cycle c + 2573 (640 frames of four cycles
and 13 cycles of pipeline).

Stage s + 1 reads addresses that stage s writes, with no stall between them.
Butterflies run in address order, so the first butterflies of a stage only need
results from the first part of the stage before. The tightest case is stage 1,
whose first frame reads address 96, written by frame 96 of stage 0. The
dependent read always comes at least 32 frames after the frame that produced
the word, which is 114 cycles after the write reached the bank.

Bin port
--------

While ``bins_ready`` is high, the channel unit can request one bin per cycle.
``bin_valid`` is high 3 cycles after ``bin_read``, with ``bin_i`` and
``bin_q``, and results come in request order. ``bin_i`` and ``bin_q`` are
driven straight from the bank wrappers' read registers, so they are valid only
with ``bin_valid``.

A request while ``bins_ready`` is low is ignored and gives no ``bin_valid``.

New window and clear
--------------------

A new window always wins over a slow reader. ``load_first`` drops
``bins_ready`` in the next cycle, and the sample is written at once. A request
in the ``load_first`` cycle, or in any cycle with ``load_valid``, is ignored.
Requests from earlier cycles still return their bins from the old window,
because they reach the banks before the load write. The channel unit sees
``bins_ready`` fall and closes its packet with a truncated trailer.

``load_first`` and ``clear`` also stop a transform that is still running.
``clear`` drops ``bins_ready`` and the pending bin requests. The bank contents
are kept and are overwritten by the next window.

The correlator never sends a window sample during a transform, because the
gap between windows (about 28 narrow samples, or 12,000 cycles) is far longer
than the transform. A load in that time would still be written, and
the transform's bank access in the same cycle would be lost.

Shared engine
-------------

With ``SHARED`` = 1 the engine loads and transforms the lower window as
above, and ``bins_ready`` serves the lower channel unit. When the transform
ends the engine waits. Once ``lower_done`` is high (the lower channel unit
has asked for all 191 of its bins) and ``source_held`` is high, it clears
``bins_ready``, sets ``second`` and runs a second transform. Its first stage
takes its operands from the upper splitter's buffer instead of the banks: one
read a cycle, operand k of frame f at step 4f + k - 1 (the first with the
start), because the butterfly takes its operands a cycle before it loads.
The first three operands of a frame wait in three registers, and the fourth
comes straight from the port. The stage writes the banks exactly as from the
banks, so stages 1 to 4 and the bin port are unchanged, and the transform
again ends 2,573 cycles after its start. ``source_done`` at step 520 ends the
splitter's hold.

The top steers the bin port: ``bins_ready`` goes to the lower channel unit
while ``second`` is low and to the upper one while it is high, requests come
from the unit whose turn it is, and each returned bin goes to the unit that
asked for it (``bin_upper``, a 3-cycle copy of ``second``).

If ``lower_done`` comes while ``source_held`` is low, the splitter has given
the window up: the engine skips the second transform and raises
``bins_lost`` until the next window. ``bins_lost`` also pulses with
``load_first`` if the upper bins were still to come. The upper channel unit
then gives up its packet (:doc:`unit_channel`).

Two assertions, in the engine and in the top, check design review R6: when
the second transform first writes the banks, the lower channel unit has asked
for all 191 of its bins and no bin read is in flight; and the lower channel
unit reports every bin requested (``bins_done``) for as long as the second
transform holds the banks. Both were seen to fire when the start condition
was changed to ignore ``lower_done``.

Clock request
-------------

The engine's branch clock runs in decode only while ``clock_request`` is
high, because the root gate's enable is the decode-state enable ANDed with
it (:doc:`power`). The request is combinational and needs no warning. It is
high in a cycle with ``load_valid``, ``clear`` or ``running``, while
``bins_ready`` is high and ``reader_done`` low, with one engine while the
engine waits for the lower reader, and while ``hold_count`` is not zero.
``hold_count`` takes 4 in every cycle with one of the terms other than
``load_valid``, takes 1 in a cycle with ``load_valid`` alone if it is below
2, and otherwise counts down to zero. The four edges after a burst return
the last bin, which needs three, and let the multiplier and result registers
settle. The single edge after a load lets the bank write the registered
sample and drop its select. ``hold_count`` is 4 after a reset, so the first
four edges of each decode session settle the registers that have no reset.

``bins_done`` of the reader rises in the cycle after its last bin request
and stays high until the next ``window_first``, so the engine gets the three
edges that return that bin from the hold.

Unit test
---------

Run the unit test from the repository root::

   python3 scripts/unit_fft.py

It lints the RTL, writes random, tone, impulse and saturation vectors from the
model into ``build/unit/fft/vectors`` (``--build`` changes the
folder), builds ``tb/unit/fft_engine_tb.sv`` with Verilator and runs it. The
testbench checks every bin bit for bit, the bin latency and the 2573 cycles to
``bins_ready``. It also clears a running transform, requests bins during a
transform, and loads a new window over half-read bins with a request in the
``load_first`` cycle. The engine is clocked through a clock gate driven by
its own ``clock_request``, and the bench raises ``reader_done`` right after
its last request, before that bin returns. It checks that the request is low
five cycles later and after a clear, and that each load keeps the clock for
two edges only. The last line reads ``N passed, M failed``.
