Channel unit
============

``channel_unit`` turns the FFT bins of one sideband into CSI-weighted 4-bit
soft decisions. It removes the rotations that the splitter and the window
slips put on each bin, measures the frequency error and the common phase on
the 11 reference subcarriers, equalizes every subcarrier with a stored channel
estimate, and tracks that estimate by decision feedback as in the Festival and
Carnival OFDM transceiver paper (Section III.D). There are two instances,
``u_chan_lower`` (``UPPER`` = 0) and ``u_chan_upper`` (``UPPER`` = 1), both on
the ``channel`` branch. Each keeps its estimates in its own store,
``u_store`` (``sram_256x32``).

The bit-exact model is ``model/channel.py`` (class ``ChannelUnit``). Where
this page and the model differ, the model is right and the page is wrong.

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
     - ``channel`` branch clock, synchronized core reset
   * - ``test_mode``
     - in
     - 1
     - turns off the store's chip select
   * - ``clear``
     - in
     - 1
     - synchronous, returns the unit to its reset state
   * - ``bins_ready``
     - in
     - 1
     - the FFT engine holds a transformed window
   * - ``bin_read``, ``bin_index``
     - out
     - 1, 9
     - request for bin k mod 512, only while ``bins_ready``
   * - ``bin_valid``, ``bin_i``, ``bin_q``
     - in
     - 1, 16, 16
     - the requested bin, in request order
   * - ``bins_done``
     - out
     - 1
     - every bin of this window has been requested (with one FFT engine, the
       engine may then overwrite the lower bins)
   * - ``bins_lost``
     - in
     - 1
     - with one FFT engine, the upper bins will not come; 0 otherwise
   * - ``window_first``
     - in
     - 1
     - start of the next window, which ends the current symbol's reads
   * - ``window_last``
     - in
     - 1
     - not used, the window values below are held long enough without it
   * - ``window_phase``, ``window_slip``, ``window_symbol``
     - in
     - 11, 9, 16
     - this sideband's mixer phase, the slip sum plus ``WINDOW_ADVANCE``
       (modulo 512, added at the top level) and the symbol number of the
       window
   * - ``track_shift``, ``freq_shift``, ``soft_scale``
     - in
     - 4 each
     - fields of ``CHANNEL``, taken at the start of each symbol
   * - ``fine_step``
     - out
     - 24
     - held frequency correction, 2^-32 turn an input sample
   * - ``word_valid``, ``word_data``, ``word_last``, ``word_ready``
     - out, out, out, in
     - 1, 32, 1, 1
     - packet stream to the output port
   * - ``word_abort``
     - out
     - 1
     - pulse, the rest of the packet is given up

Number formats
--------------

Every value is two's complement unless the table says otherwise. ``>>`` is an
arithmetic shift right (floor), and sat(x, n) clamps x to n-bit two's
complement.

.. list-table::
   :header-rows: 1

   * - Value
     - Bits
     - Scale
   * - bin Y
     - 16 + 16
     - as the FFT gives it
   * - rotator entry c, s
     - 12 + 12
     - 2047 is one
   * - rotated bin Z
     - 14 + 14
     - LSB of the bin
   * - estimate H, raw estimate E
     - 12 + 12
     - LSB of the bin, so H is about A x h for amplitude A and channel h
   * - product P = Z x conj(H)
     - 27 + 27
     - LSB squared
   * - reliability r
     - 8, unsigned
     - 255 is full confidence
   * - correlation sums
     - 28 + 28
     - LSB squared
   * - frequency angle
     - 22
     - 2^-32 turn a sample, as a phase step over one symbol of 2160
       samples
   * - phase angle
     - 22
     - 2^-16 turn
   * - correction phi
     - 11, unsigned
     - 1/2048 turn

Algorithm
---------

Each symbol is processed in two passes over the bins. The first pass reads
only the 11 references, so that the frequency error and the common phase are
known before any data subcarrier is decided.

Rotation
~~~~~~~~

Bin k (k = -95 to +95) is turned by the known rotation and, in the second
pass, by the common phase phi:

   theta = (window_phase + 4 x ((k x window_slip) mod 512) - phi) mod 2048

   Z = sat(round(Y x exp(+j 2 pi theta / 2048)), 14)

Here ``window_slip`` is the correlator's slip sum plus the window advance A.
A window that starts A narrow samples before the prefix end turns bin k by
k A / 512 turn, which is the ramp of A slips, so both are removed together.
Without A the references 19 subcarriers apart differ by 19 A / 512 turn, and
from A = 12 the linear interpolation between them gives wrong signs.

The products are rounded by adding 1024 and shifting right by 11. The table
behind exp() holds T[m] = round(2047 x sin(2 pi m / 2048)) for m = 0 to 512
and is written by ``scripts/gen_channel_rom.py`` into
``rtl/channel_phase_rom.sv``. For theta = 512q + n, the cosine is T[512 - n]
and the sine T[n], turned by q quarter turns. The fine frequency term of the
splitter is never part of theta, because ``fine_step`` cancels a real offset
of the signal.

Reference measurements
~~~~~~~~~~~~~~~~~~~~~~

The raw estimate of a subcarrier with symbol s = a + jb (a, b = +1 or -1) is

   E = (sat((a Zi + b Zq) >> 1, 12), sat((a Zq - b Zi) >> 1, 12))

which is Z x conj(s) / 2. Reference r (k = 19r - 95) has a = b = R_r with
R = [+1, -1, +1, +1, -1, +1, -1, -1, +1, +1, -1].

For each reference the first pass forms E_r from the unrotated (phi = 0) bin,
writes it to the history slot of this symbol, and adds up two correlations
and the reference level:

   C_phase = sum over r of E_r x conj(H_r)

   C_freq = sum over r of E_r x conj(E_r of the previous symbol)

   L = sum over r of |Re E_r| + |Im E_r|

where H_r is the stored estimate of the reference. The symbol carries
sidebands when L >= 64 (Reference floor below), and it is a rise when L is at
least twice the level of the symbol that seeded the store (Seed check
below). Each angle is measured by
a vectoring CORDIC. The pair is first halved (arithmetic shift, both parts
together) until both parts lie in [-2^14, 2^14). If the real part is
negative the vector is turned by a quarter turn towards the positive real
axis and the angle starts at plus or minus a quarter turn. Then 12 iterations
follow, with i = 0 to 11, y >= 0 taken as positive:

   x, y, z = x + (y >> i), y - (x >> i), z + a_i, or the opposite signs

The step angles a_i are round(atan(2^-i) x 2^16 / 2 pi) for the phase and
round(atan(2^-i) x 2^32 / (2 pi x 2160)) for the frequency, so the frequency
angle comes out directly in units of ``fine_step``.

Then, in this order:

* When the symbol carries sidebands, is not a rise and the previous symbol
  has left its references in the history,
  ``fine_step`` = sat(``fine_step`` + ((z_freq + 2^(f-1)) >> f), 24), with
  f = ``freq_shift`` (no rounding term when f = 0). A positive step lowers
  the frequency of the sideband's signal at the splitter output, so a
  positive angle between symbols raises ``fine_step``.
* When the symbol carries sidebands, the store holds estimates and the
  symbol is neither steep nor a rise (below), phi = ((z_phase + 16) >> 5)
  mod 2048. Otherwise phi = 0 and the phase angle is not measured.

Only a symbol that carries sidebands leaves its references in the history for
the next one, although every symbol writes its slot.

Equalization and tracking
~~~~~~~~~~~~~~~~~~~~~~~~~

The second pass takes every subcarrier in ascending k, references included.
For each it uses the stored estimate H and reliability r. A data subcarrier
is equalized as P = Z x conj(H), and its hard decision is a = +1 if Re P >= 0
(else -1) and b = +1 if Im P >= 0. The raw estimate E follows from that
decision, or from the known symbol of a reference. Then:

   d = E - H

   H' = sat(H + ((d + 2^(t-1)) >> t), 12), with t = ``track_shift``

   r' = r + ((255 x hit - r) >> 3), with hit = 1 when 2 (|d_i| + |d_q|) < |H_i| + |H_q|

so r is the smoothed rate at which the decision error stays under half the
estimate's size (both measured as |I| + |Q|). The soft values of a data
subcarrier are

   u = sat(P >> (``soft_scale`` + 4), 14)

   v = clamp((u x r + 2048) >> 12, -7, +7)

for Re P and Im P, in that order. P already carries |H|^2, so v weights each
decision by the channel gain and by r. With the reset value of ``CHANNEL``
(``soft_scale`` = 2) a noiseless flat channel of amplitude A gives |v| >= 5
for A >= 72 and saturates at 7 above about 100. For amplitudes of 150 to 300
with noise, ``soft_scale`` = 4 keeps more of the range in use.

First symbol after clear
~~~~~~~~~~~~~~~~~~~~~~~~

The store holds no estimates after a reset or ``clear``. The first symbol with
sidebands then makes no frequency update and uses phi = 0. Its data
subcarriers use the linear interpolation between the raw estimates of the
neighbouring references,

   H = E_r + (((E_(r+1) - E_r) x w_m + 128) >> 8), with w_m = round(256 m / 19)

at position m = 1 to 18 after reference r, and r = 255 for every subcarrier.
Each reference uses its own raw estimate as H. The update above then writes
the first estimates, and the symbol's L is kept as the seed level. The second
symbol makes no frequency update either if the first was cut short before its
reference pass ended.

Steep frequency step
~~~~~~~~~~~~~~~~~~~~

A symbol is steep when its frequency angle was measured and lies outside
[-2^18, 2^18), that is, when the reference phases moved by 0.132 turn or more
since the previous symbol (a residual offset of 0.125 subcarrier). A steep
symbol is equalized as the first symbol after clear: linear interpolation
between its own reference estimates, r = 255 and phi = 0. The update then
overwrites the stored estimates from these decisions, and its L becomes the
seed level. Its ``fine_step`` update is made as usual.

The rule exists for a large tuner offset. Decisions made while the frequency
loop is still far off are rotated by the offset's phase step and its
inter-carrier interference, and once stored, decision feedback keeps them in
the wrong quadrant. The model's ``offset`` case (0.4 subcarrier, loop gain
1/2) measures steps of about 0.37, 0.32, 0.15 and 0.016 subcarrier on its
first four updates. With the rule the packets from the third update on have
no hard-decision error, and without it each packet keeps 22 to 32 errors. The
threshold stays above the 0.09 to 0.10 subcarrier that a 200 ppm sample-clock
offset puts on the first update, because interpolation across 19 subcarriers
fails on a channel with a long delay spread (the ``drift_minus`` case doubles
its errors with a threshold of 2^17).

A symbol without sidebands is never steep, because its frequency angle is not
measured.

Note that the rule does not widen the frequency detector's range, which ends
at 0.474 subcarrier (half a turn a symbol). At 0.4 subcarrier the
inter-carrier interference makes the first measurements noisy enough that
they alias on one sideband for three of the five seeds tried in the model.
That sideband's loop then settles about 0.95 subcarrier off (one turn a
symbol) and its decisions stay wrong.

Reference floor
~~~~~~~~~~~~~~~

A symbol with L < 64 is taken to carry no sidebands. Its soft values are all
0, it writes no estimate or reliability to the store, makes no frequency update
and measures no phase. Its own references do not count as history, so the next
symbol makes no frequency update either. If the store held no estimates, the
next symbol with sidebands is still the first after clear, and its signs are
right at once. In decode the store keeps the estimates from before the fade,
which the next symbol with sidebands tracks on.

The floor keeps such a symbol out of the store because its raw estimates are
close to 0. Taken as the first symbol after clear, or as a steep one, it would
write estimates close to 0. The next symbol would then have P too small for
any nonzero soft value and decisions without information, and decision
feedback would hold each data subcarrier in the quadrant that those decisions
chose. Without the floor the ``first_weak`` case below has 133 of 360 signs
wrong on every symbol from the third.

For a channel gain h and subcarrier amplitude A, each reference adds about
A abs(h) to 1.41 A abs(h) to L. In the model, L is about 0.7 times the rms of
one sideband in the narrow samples:

.. list-table::
   :header-rows: 1

   * - Signal
     - Sideband, LSB rms
     - L
   * - host peak 10,000, sidebands 15 dB below
     - about 3,290
     - 2,200 to 2,430
   * - host peak 12,000, sidebands 23 dB below (the generator's level)
     - about 1,570
     - 1,060 to 1,160
   * - weakest signal that the correlator passes on every symbol
       (:doc:`unit_correlator`, Threshold and accuracy)
     - 250
     - about 175
   * - sidebands absent, host only, no noise
     - leakage
     - 1 to 6
   * - sidebands absent, noise 32 dB below the generator's sidebands
     - about 40
     - 23 to 30

The floor of 64 lies 9 dB below the weakest signal that the correlator passes
and more than 20 dB above the leakage of the host. Noise alone reaches it at
about 90 LSB rms, 25 dB below the generator's sidebands, and such a symbol is
taken as one with sidebands. The seed check below keeps such a symbol from
holding the estimates. L is formed from the error magnitude that the tracking
step already computes, and is kept in 16 bits (at most 11 x 4094).

Seed check
~~~~~~~~~~

The store is seeded from the references of one symbol, the first after clear
or a steep one, and that symbol's L is kept as the seed level L_s. A later
symbol with sidebands and L >= 2 L_s is a rise. It is equalized as the first
symbol after clear (interpolation between its own reference estimates,
r = 255 and phi = 0), makes no frequency update, and its L becomes the new
seed level. The next symbol measures its frequency angle against the rise's
references.

The check exists for a seed of noise. A symbol of noise alone above the floor
seeds the store with estimates that carry no channel. The decisions of the
next symbol then carry no information, the update writes them into every
data subcarrier's estimate, and decision feedback holds each one in the
quadrant that they chose. A symbol with sidebands after such a seed is 6 dB
or more above it as long as the sidebands are 6 dB above the noise, so its
own references replace the seed. On the hybrid signal of the specification
(host peak 10,000, sidebands 15 dB below, noise of 150 to 300 LSB rms in each
of I and Q at the input), a window of noise alone has L of 59 to 190, and a
window with sidebands 2,118 to 2,506 (the survey below, first decoded window
faded). A steep symbol of noise inside a fade seeds the store in the same
way, and the same check replaces it.

A symbol of noise alone in decode that is not steep is tracked like any
other. Its decisions shrink every estimate by up to a quarter and add noise,
but keep the estimates' quadrants, so the symbols after it track back.
``scripts/fade_survey.py`` runs the model on that signal, seed by seed with
noise from 150 to 300 LSB rms, and judges every sign from the first symbol
after the fade. ``--channel`` puts another channel model in, such as that of
release 1.6:

.. list-table::
   :header-rows: 1

   * - Transmitted symbols faded, in noise
     - Seeds, symbols
     - Release 1.6
     - With the seed check
   * - none
     - 24, 10
     -
     - every sign right
   * - 3, the first decoded window
     - 48, 12
     - 22 runs with errors, 20 wrong on the last symbol
     - every sign right
   * - 4, 5 or 6, one to three windows into decode
     - 96 each, 14
     - 50 runs with errors, 11 wrong on the last symbol
     - 2 runs with one error, none on the last symbol
   * - 3 and 4
     - 48, 12
     - 30 runs with errors, 22 wrong on the last symbol
     - 2 runs with up to 6 errors, none on the last symbol
   * - 5 and 6
     - 48, 12
     - 30 runs with errors, 16 wrong on the last symbol
     - 11 runs with up to 9 errors, none on the last symbol

After a fade of two symbols in noise the signs can therefore take up to three
symbols to come right, with at most 9 of 360 wrong in a packet.

A seed of noise is kept when the sidebands that follow it are less than 6 dB
above the noise, and decision feedback then holds the decisions wrong until
the unit is cleared.

Store
-----

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 190
     - subcarrier n = k + 95: ``[31:20]`` H_i, ``[19:8]`` H_q, ``[7:0]`` r
   * - 191 to 234
     - raw reference estimates of the last four symbols, word 191 + 4r + slot:
       ``[31:20]`` E_i, ``[19:8]`` E_q, ``[7:0]`` 0. The slot counts symbols
       modulo 4, and only the previous symbol's slot is read.
   * - 235 to 255
     - not used

The frequency error is held in the ``fine_step`` register, not in the store,
because the splitter reads it at every ``window_first``.

Schedule
--------

The unit starts when ``bins_ready`` is high and it has not yet served this
window. The reference pass and the ``fine_step`` update never wait for the
port. The second pass waits until the previous packet has been taken in full,
then the unit queues the header ``{2'b01, UPPER, 13'b0, window_symbol}`` and
follows it with the 45 payload words, ``word_last`` on the 45th. Soft value j
of a payload word is in bits ``[4j+3:4j]``. The pipeline is driven by ``bin_valid``, so any fixed bin latency works.
A bin takes 14 cycles from ``bin_valid`` to its store write-back and soft
values. The store is read on odd and written on even cycles after each
``bin_valid``, and bins are requested on even cycles only, so the single port
never sees two requests at once.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles from ``bins_ready``, about, with a 3-cycle bin latency
   * - reference pass, one bin every 4 cycles
     - 0 to 60
   * - frequency angle, then phase angle
     - 60 to 125, ``fine_step`` final at about 80 to 95
   * - second pass, one bin every 2 cycles
     - 125 to 510
   * - last word taken with ``word_ready`` high
     - 490 to 520

Between the packer and the port there is a queue of three words (header
included). A bin of payload word w is only requested while no more than four
words of the packet are untaken, counting w, so values never arrive at a full
queue. While ``word_ready`` is low the unit simply stops requesting bins,
however long it is held.

Abort and clear
---------------

If ``window_first`` arrives before the unit has requested every bin of the
symbol, it stops at once, drops the bins still on their way and waits for the
next ``bins_ready``. When the symbol's header is already queued, the unit
empties its queue and pulses ``word_abort``. When it is not, the unit pulses
``word_abort`` only if no earlier packet is still open, because that packet
must not be cut short, and the symbol then leaves no trace at the port. The
store keeps whatever the symbol had already written, so the next symbol
tracks from partly updated estimates. Once every bin has been requested,
``window_first`` no longer affects the packet.

With one FFT engine the upper unit may not get its bins at all, when a long
stall of the lower packet made the upper splitter give its window up, or when
the next window starts before the upper transform ends (:doc:`latency`, One
engine). The engine then raises ``bins_lost``. An idle unit that has not
served this window gives up: it marks the window served and pulses
``word_abort`` if no earlier packet is open, so the output port counts the
packet as given up before its turn and the order of packets holds. The
symbol leaves no upper packet.

``clear`` returns every register to its reset value: ``fine_step`` 0, empty
queue, idle, and the first-symbol state above. The top-level runs
``fe_reset_stall`` and ``fe_reset_stall_upper`` clear the units while a
queue is full, then reset the decoder while the receiver searches
(:doc:`verification`, Front-end reset in a decoder stall).

Verification
------------

``scripts/unit_channel.py`` builds synthetic bins from random bits, a
multipath channel, noise, a frequency offset that follows the unit's own
``fine_step``, random window phases and slips. It runs
``tb/unit/channel_unit_tb.sv`` in Verilator, with the testbench serving the
bins and applying back-pressure, and compares every word taken and
``fine_step`` with the model. Run it from the repository root:

.. code-block:: sh

   python3 scripts/unit_channel.py

The build and case files go to ``build/unit/channel`` (``--build`` moves them). ``--wrong``
corrupts one expected word to show that a difference fails.

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``flat_clean``, ``flat_small``
     - noiseless flat channel at A = 150 and A = 72: zero hard-decision errors
       and every |v| >= 5 with the reset configuration
   * - ``fading_offset_slips``
     - three-path channel, 16 dB, 0.2 subcarrier offset, slips every fourth
       symbol
   * - ``backpressure``, ``long_stall``
     - random and mostly-low ``word_ready``, other register settings
   * - ``abort_and_clear``, ``abort_early``
     - aborts in the second pass, in the reference pass and before the header
       is taken, then ``clear``
   * - ``overlap``
     - the next window's bins arrive while the last words of the previous
       packet are held, and ``fine_step`` still settles within 200 cycles
   * - ``saturation``, ``random_bins``
     - large and random bins at the extreme register settings
   * - ``first_weak``
     - the first symbol after reset carries only 1.5 LSB rms of leakage
       (L = 14), the next five are as in ``flat_clean``: every value of the
       first packet is 0, then every sign is right
   * - ``weak_middle``
     - as ``first_weak``, with the symbol without sidebands fourth (L = 21):
       every value of that packet is 0, and every other sign is right
   * - ``first_noise``
     - the first symbol after reset carries only noise of 16 LSB rms, which
       passes the floor (L = 223), and the next five are as in
       ``flat_clean``: every sign from the second symbol on is right
   * - ``steep_noise``
     - a flat noiseless channel with a 0.1 subcarrier offset, whose fourth
       symbol carries only noise of 16 LSB rms (L = 175) and is steep: every
       sign of the other symbols is right
   * - ``steep_weak``
     - as ``weak_middle`` (L = 15), after a quarter-turn phase jump that
       makes the third symbol steep: the fifth symbol is equalized with the
       stored estimates and phi, not by interpolation, and every sign outside
       the fourth packet is right
