Prefix correlator
=================

``cp_correlator`` keeps the symbol grid. For every narrow sample it
correlates each sideband with its samples 512 earlier over the length of the
cyclic prefix, adds the magnitudes of the two correlations, subtracts a part of
the energy under them, finds the peak of that metric in each symbol, averages
the peak position over several symbols and sets the grid from it. Once the grid
is set it places the FFT window, tracks clock drift by dropping or repeating
one narrow sample at a symbol end, and reports each slip to the channel units.
The method is the guard-interval correlation of the Festival and Carnival
OFDM transceiver paper (Section III.D, clock offset).

The unit is on the always-on branch. Its registers run behind a local
``clock_gate`` for the burst after each ``narrow_valid`` (27 cycles, or 41 at
the last sample of a symbol) and for a ``restart``. The 28-entry delay line
has a gate of its own that opens for one cycle per narrow sample.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1
     - core clock, synchronized reset, test controls (``test_mode`` is not
       used)
   * - ``decode``
     - in
     - 1
     - the receiver decodes, read at ``narrow_valid``
   * - ``restart``
     - in
     - 1
     - pulse, drops acquisition and starts a new search
   * - ``narrow_valid``
     - in
     - 1
     - pulse from the splitters
   * - ``lower_*``, ``upper_*``
     - in
     - 16, 11
     - ``narrow``, ``narrow_old`` and ``narrow_phase`` of each splitter
   * - ``acq_average_log2``, ``track_average_log2``
     - in
     - 3
     - ``AVERAGING`` fields; values above 4 act as 4
   * - ``acq_threshold``
     - in
     - 8
     - ``ACQ_THRESHOLD``
   * - ``window_advance``
     - in
     - 4
     - A, ``WINDOW_ADVANCE``, 0 to 15
   * - ``window_write``, ``window_position``
     - out
     - 1, 9
     - window sample and its place, 0 to 511
   * - ``window_first``, ``window_last``
     - out
     - 1
     - with ``window_write`` at positions 0 and 511
   * - ``symbol_end``
     - out
     - 1
     - pulse one cycle after the ``narrow_valid`` of a symbol's last sample
   * - ``acquired``
     - out
     - 1
     - the grid is set from an averaged peak
   * - ``window_phase_lower``, ``window_phase_upper``
     - out
     - 11
     - ``narrow_phase`` of the window's first sample plus the slip phase
   * - ``window_slip``
     - out
     - 9
     - sum of slips since acquisition, +1 a drop, -1 a repeat, modulo 512
   * - ``window_symbol``
     - out
     - 16
     - number of the symbol that holds the window
   * - ``peak_position``
     - out
     - 10
     - last averaged peak position (``PEAK``)
   * - ``drops``, ``repeats``
     - out
     - 8
     - slips since reset, wrapping (``SLIPS``)
   * - ``symbol_number``
     - out
     - 16
     - symbol ends since acquisition (``SYMBOL_NUMBER``)

The four window outputs that describe a window (phases, slip and symbol) are
loaded at ``window_last`` and held until the next ``window_last``.

Correlation
-----------

With x the narrow sample and o the sample 512 earlier, each narrow sample m
gives one product for each sideband s (lower and upper),

   p_s[m] = x_s conj(o_s)

Each part of p_s is rounded to 16 bits at a scale of 2^-14, half up, and
saturated. The energy of the new and old samples of both sidebands,

   q[m] = abs(x_lower)^2 + abs(o_lower)^2 + abs(x_upper)^2 + abs(o_upper)^2

is rounded up at 2^-16 and limited to 65,535 (Threshold and accuracy gives the
reason). The delay line keeps the
last 28 values of the four product parts and of q (80 bits an entry), and the
sums C_s[m] and Phi[m] over the line are updated as
C[m] = C[m-1] + p[m] - p[m-28] (21 bits each, exact because the line and the
sums start at zero). The metric is

   Lambda[m] = mag(C_lower[m]) + mag(C_upper[m]) - (Phi[m] + (Phi[m] >> 1))

where mag(z) = max(abs(Re z), abs(Im z)) + (min(abs(Re z), abs(Im z)) >> 1)
approximates abs(z) within a factor of 1.00 to 1.12.
Because Phi is kept at a quarter of the product scale, the subtracted term is
rho/2 Phi at rho = 3/4 on the product scale. Lambda is a signed 24-bit value.
The energy of a sample for the threshold is still
e[m] = (abs(x_lower)^2 + abs(x_upper)^2) >> 14.

The two sidebands are combined after the magnitude because a sampling clock
offset r turns the upper sideband's product by 2 pi 451 r and the lower one's
by the same angle the other way, about 2 rad each at 700 ppm, so a coherent
sum cancels. The energy term removes the large outliers of the plain
magnitude, which come from the FM host in the uncancelled search samples and
from the correlation of the data outside the prefix. In the model, rho = 3/4
and the max + min/2 magnitude gave the smallest spread of the single-symbol
peak among rho = 1/4 to 1 and the abs(Re) + abs(Im) magnitude, which let the
host through again.

Within a symbol of the grid the peak is the first sample with the largest
Lambda. Its position is the grid count of that sample. Its energy E is the sum
of e over the symbol.

Symbol grid and window
----------------------

The grid count runs 0 to 539 and starts at 0 with the first narrow sample
after reset. Count 539 is the last sample of a symbol, so ``symbol_end`` pulses
after it on the free-running grid too, before acquisition. A sample is in the
window when its count is 28 - A to 539 - A, and its window position is
count - 28 + A. ``window_write`` is ``narrow_valid`` and in the window and
``decode`` and ``acquired``, formed from the registered count in the cycle of
``narrow_valid``. Change ``WINDOW_ADVANCE`` only while the receiver searches,
because a change inside a window breaks that window.

A slip changes the count after a symbol end: a drop gives the next sample
count 1, so that symbol has 539 samples, and a repeat gives count 0 to the
next two samples, so that symbol has 541. Counts 0 and 1 lie before every
window (28 - A is at least 13), so a slip always falls between windows.

Acquisition, tracking and loss
------------------------------

Every decision is made in the burst of a symbol's last narrow sample, after
``symbol_end`` has pulsed, and changes the count of the next narrow sample.
``acquired`` changes at the end of that burst, at most 41 cycles after
``narrow_valid``, so ``receiver_control`` sees the new value at the following
symbol end.

At each symbol end the symbol is tested. Let N = 2^L, where L is
``acq_average_log2`` while searching and ``track_average_log2`` while
acquired, each limited to 4, and t = ``acq_threshold``.

.. list-table::
   :header-rows: 1

   * - Mode
     - The symbol passes when
   * - search
     - Lambda_peak x 2^15 > E x t
   * - acquired
     - Lambda_peak x 2^16 > E x t (half the acquisition threshold)

The symbol offset d is the peak position minus a reference, folded into
-269 to 270. While searching the reference is the peak position of the first
symbol of the period, and while acquired it is 539. The offset is near when
abs(d) <= W, with W = 16 (Threshold and accuracy), and far otherwise.
Symbols are then counted as follows:

* The symbol that was in progress at a restart or at acquisition is not
  counted.
* While searching, a failing symbol empties the period. A passing symbol with
  a near offset adds d to the period's sum D. A passing symbol with a far
  offset empties the period and starts a new one as its first symbol.
* While acquired, a passing symbol with a near offset adds d to D and clears
  the failure count. A failing symbol, or a passing one with a far offset,
  adds nothing and raises the failure count. At 8 such symbols in a row
  ``acquired`` falls, the period empties and the grid runs on.

A peak more than W from the period's first does not belong to the same
timing. It comes from a partial symbol where the sidebands start or stop,
from noise, or from the other side of lost samples, and averaging it would
move the grid by d / N. Starting the period again keeps every average on one
timing. If the far peak was the false one, the next true symbol is far from
it in turn and starts the period again, so one false peak delays acquisition
by one or two symbols and does not move the grid. While acquired, a timing
jump of more than W samples gives far peaks from then on, so acquisition is
lost after 8 symbols and a new search finds the new timing. Averaged, the
far peaks would only slip the grid by one sample a period.

When the period holds N symbols, the averaged position is
P = reference + ((D + N/2) >> L), folded into 0 to 539, and is shown on
``peak_position``. Then the period empties and one of these happens:

.. list-table::
   :header-rows: 1

   * - Mode
     - Condition
     - Action
   * - search
     - always
     - The next sample gets count 539 - P, so the averaged peak falls on
       539. ``acquired`` rises, ``symbol_number`` and the slip sum are
       cleared.
   * - acquired
     - 2D >= N (peak half a sample or more late)
     - repeat: ``repeats`` + 1, slip sum - 1
   * - acquired
     - 2D <= -N (peak half a sample or more early)
     - drop: ``drops`` + 1, slip sum + 1
   * - acquired
     - otherwise
     - none

The first symbol end after acquisition therefore ends a short symbol of
P + 1 samples. ``receiver_control`` sees ``acquired`` there
and the next symbol is the first whole window. ``symbol_number`` counts symbol
ends from acquisition, and ``window_symbol`` is ``symbol_number`` + 1 at
``window_last``, the number that the symbol will have when it ends. The first
decoded window is therefore symbol 2.

``receiver_control`` pulses ``restart`` when it leaves decode at once (frame
timeout or front-end reset). In idle and search it pulses ``restart`` at a
front-end reset, and when no frame has come for 440 core cycles, once for
each such loss after a taken frame (:doc:`unit_control`). Samples lost to a
front-end reset or to a stop of ``clk_fe`` of 4 frame periods or more
therefore never join an average, in any state: ``acquired`` falls, the period
is emptied and the symbol that holds the gap is not counted. A stop of 2
frame periods or less loses less than one narrow sample and is followed as
clock drift is. A stop of 3 frame periods is within a cycle of the limit and
can go either way.

A ``restart`` outside a burst takes effect in its own cycle. One during a
burst (from the ``narrow_valid`` cycle to the burst's end) takes effect when
the burst ends. Either way it acts after the narrow sample whose burst was
last, which is how the model orders it. It clears ``acquired``, the period
and the failure count, and makes the current symbol uncounted. The grid,
slips, ``symbol_number`` and the status outputs are kept.

Slip phase
~~~~~~~~~~

The bins of a symbol carry the common phase exp(-j 2 pi S_x (n_s + 112) /
2048) of the symbol's first input sample n_s, where S_x is +S for the upper
sideband and -S for the lower. ``narrow_phase`` at the window's first sample
is S_x n_w mod 2048, which stands in for that phase only while the window
keeps its place in the symbol. Each slip moves the window by 4 input samples
against the symbol, so the unit adds a slip phase to each window phase:

   window_phase = (narrow_phase at the window's first sample + Q) mod 2048

   Q = 4 S_x x (slip sum) mod 2048

The unit does not know S. It takes the mixer's phase step from the last two
samples of every symbol, ``narrow_phase`` at count 539 minus that at count
538 (4 S_x mod 2048), and at each slip adds that step to Q for a drop or
subtracts it for a repeat. Q is cleared with the slip sum at acquisition and
kept through a restart. Because 512 x 4 S_x is a whole number of turns, Q
agrees with the 9-bit ``window_slip``. Without Q the channel units would see
a phase jump of 4 S / 2048 turn at every slip (0.119 turn at S = 451), which
their frequency loop reads as a frequency error. A change of
``SHIFT_LOWER`` or ``SHIFT_UPPER`` while acquired leaves Q as it was, so
change them only while the receiver searches.

Threshold and accuracy
~~~~~~~~~~~~~~~~~~~~~~

For a clean signal the peak is about 28 e for the magnitudes and 21 e for the
energy term, so Lambda is about 7 e against E = 540 e, and Lambda/E is about
0.013. The acquisition test passes when Lambda/E > t/32768 (0.0020 at the
reset value t = 64) and tracking when Lambda/E > t/65536. For noise of sigma
per part the exact energy term is about 84 sigma^2 and the two magnitudes
about 20 sigma^2 at a peak, in steps of 2^-14, so noise gives a negative
Lambda and no setting of t accepts it. The model's host alone gives
Lambda/E of -0.024 to -0.029. t = 0 accepts any symbol whose peak is
positive.

That holds after rounding only because the energies are rounded up. A product
part is not zero only where its exact value is at least half a step
(abs(x) abs(o) >= 2^13 in that sideband), but an energy entry rounds to at
least 1 wherever a sample is not zero, so the energy term over a prefix of
nonzero samples is at least 42. With the energies rounded half up, noise of a
few tens of LSB, as in decode once the canceller has removed the host and the
sidebands are gone, rounded every energy entry to 0 while a few product parts
still rounded to 1, and Lambda came out at +1 to +5 for any t. The model gives
these peaks of Lambda for noise alone, 10 symbols at each level:

.. list-table::
   :header-rows: 1

   * - Noise, LSB rms per part
     - Largest Lambda, rounded up
     - Largest Lambda, rounded half up
   * - 2 to 20
     - -42
     - 0
   * - 45
     - -36
     - +3 (every symbol passes)
   * - 60
     - -31
     - +2
   * - 200
     - -107
     - -84
   * - 3,000
     - -17,649
     - -17,632

Rounding up lowers Lambda by 21 on average (1.5 x 28 x 1/2), which matters
only for weak signals. A clean signal passes on every symbol from about
250 LSB rms per sideband in the narrow samples (some symbols from 160),
16 dB below the generator's sidebands (about 1,570 LSB rms). The weaker
signals that passed with half-up rounding passed through the same error
that passed noise, and could not be told from it. At the generator's level
the two roundings give Lambda/E within 0.0002 of each other.

The model's signals in the search path (host, both sidebands, canceller
bypassed) gave Lambda/E of 0.0024 to 0.015 per symbol at 40 dB, up to 0.021
at 700 ppm, down to 0.0005 at 20 dB with three paths, and -0.0021 on some
symbols at 12 dB with three paths.

The peak of a single symbol moves from symbol to symbol, because the data
outside the prefix and the host add to C. In the search path, 12 runs of 20
symbols of each of those signals (40 dB flat, 20 and 12 dB with three paths,
and 40 and 12 dB at +700 and -700 ppm) put 82 to 88% of the passing peaks
within one sample of the median and all within 6.5 samples, and consecutive
peaks at most 7 apart. Two peaks of one timing therefore differ by up to 13
samples, and by 0.38 samples more for each symbol between them at 700 ppm.
W = 16 covers that over a period of up to 8 symbols (13 + 7 x 0.38 = 15.7).
With ``acq_average_log2`` = 4 at 700 ppm the two ends of a period can differ
by up to 18.7 samples, so a period may start again, which costs time but not
accuracy. While acquired, d adds the acquisition error (3 samples at most in
the table below) and up to about 2 samples of tracking lag to the jitter,
about 11.5 in all, inside W. A false peak at a random position lies within W
of the true one with a probability of 33/540 (6%), and then moves an average
of N symbols by at most 16/N.

The table gives the model's results on the generator's signals in the search
path (no canceller), 12 runs each, with ``acq_average_log2`` = 1. The error is
the first symbol end after acquisition minus the boundary, (last input sample
+ 1) / 4 in narrow samples.

.. list-table::
   :header-rows: 1

   * - Signal
     - Runs within +-1 sample
     - Largest error
   * - host, 40 dB
     - 11 of 12
     - +2.5
   * - host, 20 dB, three-path channel
     - 7 of 12
     - +2.75
   * - host, 40 dB, -700 ppm
     - 11 of 12
     - +1.25
   * - host, 20 dB, three paths, -700 ppm
     - 11 of 12
     - +1.25
   * - host, 40 dB, +700 ppm
     - 5 of 12
     - +3.0
   * - host, 20 dB, three paths, +700 ppm
     - 3 of 12
     - +3.0

Note that a clock offset moves the boundary by 0.38 samples a symbol at
700 ppm, so a longer acquisition average places the grid where the peak was
rather than where it is, and the errors at +700 ppm lean late. Tracking
follows the drift if ``track_average_log2`` is at most 1, because one slip is
allowed per period of 2^L symbols and 700 ppm needs one every 2.6 symbols.
With L = 1 the model took 13 to 16 net slips for the 15 samples of drift over
40 symbols, in both directions, with no loss of acquisition. At L = 3 (the
reset value) the unit follows about 230 ppm at most. With L = 1 and no
drift, the jitter of the peak causes about one slip in each direction every
five symbols, which the channel units absorb as they do any slip.

Timing
------

.. list-table::
   :header-rows: 1

   * - Step after ``narrow_valid``
     - Work
   * - 0
     - events from the count, count advanced, window registers and phase
       step loaded
   * - 1
     - ``symbol_end`` high
   * - 0 to 15
     - sixteen products issued to one two-stage 16 x 16 multiplier
   * - 5, 7, 9, 11
     - product parts rounded, lower sideband first
   * - 15, 19
     - e and q rounded
   * - 20
     - delay line shifted, the five sums updated
   * - 21 to 24
     - absolute values, larger and smaller part, magnitudes, Lambda
   * - 25
     - peak compare
   * - 26
     - energy added, burst ends unless this was the symbol's last sample
   * - 27 to 36
     - E x t formed by shift and add, symbol tested
   * - 37 to 40
     - symbol counted, average, position, decision and slip phase

With ``narrow_valid`` 19 cycles after the splitters' ``split_valid``, every
event of a narrow sample lies within 60 cycles of that ``split_valid``, and
therefore before the next input sample. ``ACQ_THRESHOLD`` and the averaging
lengths are read at step 27. The ``narrow_old`` inputs must hold through
step 15, which the splitters' buffer read data does until their next read.

Flip-flops and cells
--------------------

Synthesis of the unit alone at the slow corner (ss, 1.60 V, 100 C) gave
7,208 cells, 3,158 of them flip-flops, before the slip phase was added. It met
12.215 ns with 0.05 ns to spare by the synthesis estimate of the layout, on
the path from the operand registers into the multiplier's first stage. In the
synthesis of the whole block the unit now has 7,820 cells and 3,202
flip-flops: 2,240 in the delay line behind its own gate and 962 behind the
burst gate. The slip phase accounts for 44 flip-flops and about 400 cells. No flip-flop of the unit sees
every edge of the always-on branch. The unit is about 2,700 cells larger than
with a single coherent sum, mostly the second product line and the energy
line.

Model and unit test
-------------------

``model/correlator.py`` is bit-exact with the RTL at sample level. Its
``process`` returns the events of a narrow sample as the RTL shows them in
the cycle of ``narrow_valid``, and the status outputs after the burst. You run
the unit test from the repository root with::

   python3 scripts/unit_correlator.py

It builds ``tb/unit/cp_correlator_tb.sv`` in Verilator, drives narrow samples
432 to 471 cycles apart, and compares every event, held output and status
output with the model. ``symbol_end`` must come within 4 cycles. Two
assertions in the RTL check that no ``narrow_valid`` arrives inside a burst
and that Phi never exceeds 28 saturated entries (1,834,980).

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
   * - ``boundary``
     - noiseless repeated symbols of 512 + 28 samples after a lead-in of 317,
       averaged over two symbols: the averaged peak must be at the free grid's
       count of the generator's boundary, every later ``symbol_end`` on a
       boundary, and ``window_first`` at position 28 - A of the symbols
   * - ``tracking``
     - 34 random symbols at 15 dB with two dropped and three repeated
       samples, ten silent symbols, restarts inside and outside a burst,
       ``decode`` toggling and every window advance: at least one drop, one
       repeat, and three losses and acquisitions
   * - ``clock``
     - 40 random symbols at 20 dB with one sample lost about every 2.6
       symbols for the first 20 and gained for the rest, and the sidebands'
       products turned 2 rad apart each way (700 ppm): no loss after
       acquisition, every symbol end within 2 samples of its boundary, and
       drops and repeats each at least 2 fewer than the samples lost and
       gained
   * - ``jump``
     - 8 random symbols whose peaks fall at count 50 of the free grid, with
       100 samples lost after the first counted peak, so that the next one
       falls at count 490: the averaged peak must be within one sample of
       490 and every symbol end after acquisition on a boundary after the
       loss
   * - ``jump_decode``
     - 26 random symbols, decoding, acquired, then 100 samples lost: the
       acquisition must be lost within 9 symbol ends of the loss, and every
       symbol end after the next acquisition must be on a new boundary
   * - ``noise``
     - 24 random symbols, decoding, with both sidebands replaced by noise of
       45 LSB rms in each part for 14 symbols after acquisition: acquired
       at the start of the noise, low after at most 8 of its symbol ends and
       low to its end
   * - ``random``
     - 6,000 full-scale random samples with random settings and restarts

All 162,673 checks pass. With abs(Re) + abs(Im) in place of the magnitude in
the model, 33,804 of them fail, and with the earlier coherent sum the
``clock`` case never acquires. With the energies rounded half up the
``noise`` case fails, and with far offsets averaged as near ones the
``jump`` and ``jump_decode`` cases fail.
