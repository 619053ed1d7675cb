Host canceller and sample select
================================

``host_canceller`` removes the analog FM host from the composite input. It
measures the phase of each sample, filters the phase step to take out the
digital sidebands, integrates it back into a regenerated unit host, scales that
by an adaptive complex weight and subtracts it. ``sample_select`` then hands
the splitters either this residual or the raw sample, delayed by the same
number of samples and cycles in both cases.

The canceller sits behind the root gate ``canceller`` and runs only in decode.
``sample_select`` is on the always-on branch.

Algorithm
---------

For every input sample x[n] the canceller does the following:

1. It finds the phase p[n] of x[n] with a vectoring CORDIC and rounds it to
   16 bits of a turn.
2. It takes the frequency f[n] = p[n] - p[n-1], wrapping in 16 bits.
3. It filters f with a symmetric 21-tap FIR. The filter keeps the audio
   multiplex (up to 53 kHz) and suppresses everything from 125 kHz on, so the
   sidebands' share of the phase does not reach the regenerated host. Its group
   delay is D = 10 samples.
4. It integrates the filtered frequency into the phase psi[n] and turns it into
   the unit host u[n] = exp(j psi[n]) with the same CORDIC in rotation mode.
5. It forms the residual r = x[n-D] - w u[n] and saturates it to 16 bits.
6. It updates the weight, w = w + 2^-s r conj(u), where s is
   ``CANCELLER_STEP[3:0]`` taken at ``sample_valid``.

The weight takes up the host amplitude, the CORDIC gain, the constant phase
of the integrator and its slow drift. The update of sample n is written before
sample n+1 reaches step 5, so the loop closes inside one sample.

The delayed sample x[n-D] is not stored twice. The canceller reads it from the
bypass delay line in ``sample_select`` on ``delayed_i`` and ``delayed_q``.

Formats
-------

All values are two's complement.

.. list-table::
   :header-rows: 1

   * - Value
     - Bits
     - Scale
   * - x, residual r
     - 16
     - input units
   * - CORDIC x and y
     - 20
     - input units x 4
   * - CORDIC angle
     - 18
     - 2^-18 turn
   * - phase p, frequency f
     - 16
     - 2^-16 turn
   * - filter coefficients
     - 16
     - 2^-15, sum exactly 32,768 for unit gain at DC
   * - filter sum
     - 33
     - 2^-31 turn
   * - integrated phase psi
     - 24
     - 2^-24 turn, wraps
   * - unit host u
     - 16
     - magnitude 16,384
   * - weight w
     - 28
     - 2^-12 input units; the top 16 bits enter the product

The filter sum is rounded into psi as (sum + 64) >> 7. The rotation takes
psi[23:6] as its angle. The residual is
(x[n-D] x 2^14 + 2^13 - w_top u) >> 14, then saturated. The weight error
r conj(u) is shifted right by s + 2 and added to w with saturation at 28
bits. Every right shift rounds toward minus infinity.

Filter
------

The coefficients come from a least-squares fit with equal weight on 0 to
55 kHz (gain 1) and from 125 kHz to half the sample rate (gain 0), rounded to
Q15, with the rounding error put on the centre tap.
``scripts/canceller_tables.py`` writes ``rtl/canceller_coefficients.sv`` and
``rtl/canceller_cordic_table.sv`` from ``model/canceller.py``, and with
``--check`` it fails if the RTL tables are stale.

.. list-table::
   :header-rows: 1

   * - Taps k and 20 - k, k = 0 to 9
     - Centre tap 10
   * - 219, 255, -3, -554, -1085, -1046, 48, 2244, 4977, 7257
     - 8144

The passband error is at most 1.2% up to 53 kHz. The stopband is 29 dB down
from 125 kHz and 37.6 dB down from 129 kHz.

CORDIC
------

One iterative CORDIC serves both modes, 16 micro-rotations of one cycle each.
The angle table holds round(atan(2^-i) / 2 pi x 2^18). Before the iterations
the vector is folded into the right half plane: in vectoring, a sample with
negative I is negated and the angle starts at half a turn; in rotation, an
angle beyond a quarter turn is moved by half a turn and the start vector is
negated. Rotation starts from (39,797, 0), which the CORDIC gain of 1.64676
brings to 65,536, so that u has a magnitude of 16,384 after rounding off the
two guard bits. The phase error is at most 3 LSB of the 16-bit phase.

Schedule
--------

One shared multiplier (17 by 16 bits) serves the filter, the host estimate and
the weight update. It has an operand register and two pipeline stages (a
17 x 9 and a 17 x 8 partial product, then their sum), so a product is ready
three cycles after its operands are chosen. Products that must be subtracted
are formed from a negated operand, and the accumulator only adds.

Cycle 0 is the cycle of ``sample_valid``. An entry gives the cycle at whose
end the register is written.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Work
   * - 0
     - load the CORDIC (vectoring), take ``step_shift``
   * - 1 to 16
     - vectoring iterations
   * - 17
     - phase, frequency, shift the filter line
   * - 18 to 28
     - pair sums of taps k and 20 - k
   * - 19 to 29
     - filter operands
   * - 22 to 32
     - filter accumulation
   * - 33
     - integrate psi
   * - 34
     - load the CORDIC (rotation)
   * - 35 to 50
     - rotation iterations
   * - 51
     - round u
   * - 52, 53, 55, 56
     - host products -w_i u_i, w_q u_q, -w_i u_q, -w_q u_i
   * - 54 to 57
     - residual I (written at 57)
   * - 57 to 60
     - residual Q (written at 60)
   * - 58, 61, 62, 63
     - error products r_i u_i, r_q u_q, -r_i u_q, r_q u_i
   * - 63
     - ``cancel_valid`` is high in cycle 64
   * - 65, 66
     - shift and add the I weight
   * - 67, 68
     - shift and add the Q weight

The weight is last written at the end of cycle 68 and first read in cycle 52
of the next sample, which comes 108 cycles or more later.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - ``cancel_valid`` and ``split_valid`` after ``sample_valid``
     - 64 cycles
   * - sample index offset D at the splitters, both states
     - 10 samples
   * - from a sample's ``sample_valid`` to its own value at the splitters
     - 10 sample periods plus 64 cycles (about 1,164 cycles)
   * - weight update done
     - cycle 68

``cancel_i`` and ``cancel_q`` are the residual registers themselves. I is
written at the end of cycle 57 and Q at the end of cycle 60, and both hold
until cycle 57 of the next sample. ``sample_select`` takes them at the end of
cycle 63 and does not wait for ``cancel_valid``.

Sample select
-------------

``sample_select`` counts from each ``sample_valid``. At the end of cycle 63 a
local clock gate (``clock_gate``, test enable ``scan_en``) clocks the
10-sample delay line and the output registers once, and ``split_valid`` is
high in cycle 64. The splitters therefore see every sample 64 cycles after
its ``sample_valid`` whichever source is selected, so a switch never changes
the spacing between two ``split_valid`` pulses.

At each ``sample_valid`` the select takes the ``decode`` level. The sample
comes from the canceller when ``decode`` was high at this ``sample_valid`` and
at the one before it. Otherwise it comes from the delay line. So after
``decode`` rises, the second sample takes the residual, and the canceller has
processed a whole sample first. After ``decode`` falls, the first sample is
bypassed.

``split_i`` and ``split_q`` hold between pulses. The delay line is loaded at
the same edge, so ``delayed_i`` and ``delayed_q`` hold x[n-D] from the end of
cycle 63 of sample n-1 to the end of cycle 63 of sample n.

Note that the first residual after a clear equals the delayed sample exactly,
because w is 0. A switch that came one sample early would not show at the
outputs, and the unit test checks the select register itself for that reason.

Reset and clear
---------------

``rst_n`` resets, and ``clear`` synchronously clears, the schedule counter,
the held step size, the previous phase, the filter line, psi, the weight, the
residual and ``cancel_valid``. ``clear`` takes priority over
``sample_valid``, so a sample in progress is dropped. The CORDIC vector, the
multiplier stages, the operand and pair registers, u, the accumulator and
the shifted weight error carry no reset, because each is written in the
schedule before it is read.

``sample_select`` has no ``clear``. Its delay line and output registers reset
to 0.

Ports
-----

``host_canceller`` (clock ``clk_canceller``):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clear``
     - in
     - synchronous clear from ``clear_gated``
   * - ``sample_valid``, ``sample_i[15:0]``, ``sample_q[15:0]``
     - in
     - the new sample, read in the cycle of ``sample_valid``
   * - ``delayed_i[15:0]``, ``delayed_q[15:0]``
     - in
     - x[n-D] from ``sample_select``, read in cycles 54 and 57
   * - ``step_shift[3:0]``
     - in
     - ``CANCELLER_STEP[3:0]``, taken at ``sample_valid``
   * - ``cancel_valid``, ``cancel_i[15:0]``, ``cancel_q[15:0]``
     - out
     - residual of sample n-D, valid 64 cycles after ``sample_valid``

``sample_select`` (always-on ``clk_core``):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``decode``
     - in
     - level from ``receiver_control``, taken at ``sample_valid``
   * - ``sample_valid``, ``sample_i``, ``sample_q``
     - in
     - the new sample, which must hold until cycle 63
   * - ``cancel_valid``, ``cancel_i``, ``cancel_q``
     - in
     - residual from the canceller (``cancel_valid`` feeds only an assertion)
   * - ``test_mode``, ``scan_en``
     - in
     - ``scan_en`` opens the local gate in shift; ``test_mode`` is unused
   * - ``split_valid``, ``split_i[15:0]``, ``split_q[15:0]``
     - out
     - the sample for both splitters
   * - ``delayed_i[15:0]``, ``delayed_q[15:0]``
     - out
     - x[n-D] for the canceller

Models
------

``model/canceller.py`` holds ``HostCanceller`` with ``LATENCY_CYCLES = 64``
and ``DELAY_SAMPLES = 10``. Its ``process(i, q, step_shift, delayed_i,
delayed_q)`` takes the delayed sample as arguments, because the hardware reads
it from the always-on delay line, which keeps running while the canceller is
gated off. ``model/sample_select.py`` holds ``SampleSelect``, whose ``process(i, q,
gates_on, decode, canceller, step_shift)`` applies the select rule, passes the
delayed sample to the canceller and clears the canceller on every sample with
``gates_on`` false. That matches the hardware as long as the gates stay off
for at least one ``sample_valid`` after each clear, which the receiver states
guarantee.

Verification
------------

Run the unit test from the repository root::

    python3 scripts/unit_canceller.py

It builds the testbench ``tb/unit/host_canceller_tb.sv`` with Verilator in
``build/unit/canceller`` (``--build`` moves it). The testbench plays
6,220 samples through both units with a root clock gate in front of the
canceller and copies the control's exit sequence (``decode`` falls, ``clear``
after 128 cycles for 4 cycles, then the gate closes). The stimulus is an FM
host of amplitude 12,000 with a stereo multiplex at 75 kHz peak deviation,
sidebands of shaped noise in 129 to 199 kHz at -23 dB each, and noise at
-60 dB. The segments cover bypass after reset, decode entry, step sizes 0 to
15, sample spacings of 108 to 111 cycles, both ways a last sample can meet the
clear, and a full-scale host that turns over halfway to saturate the weight
and the residual.

The script compares every ``split`` and ``cancel`` output bit for bit with
the models, checks the select rule and the 64-cycle timing, and measures the
cancellation in floating point after 300 samples of settling. It ends with
``N passed, M failed``.

.. list-table::
   :header-rows: 1

   * - Measure
     - Limit
     - Result
   * - host suppression, clean host
     - 20 dB
     - 50.6 dB
   * - host suppression, host with sidebands
     - 20 dB
     - 43.3 dB
   * - sideband to error power in 129 to 199 kHz
     - 20 dB
     - 24.8 dB

The sideband figure is set mostly by the sidebands' own share of the measured
phase that falls inside the filter's passband, which the FM deviation spreads
down to about 54 kHz from the carrier. A smaller ``CANCELLER_STEP`` than the
default of 4 also raises the weight noise in these bands.

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - ``host_canceller``
     - about 4,400
     - 767
   * - ``sample_select``
     - about 420
     - 361, of which 9 are clocked every cycle and 352 once a sample

These are synthesis figures at the slow corner without layout.
