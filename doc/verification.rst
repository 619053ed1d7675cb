Verification
============

The top-level testbench ``pennon_ofdm_tb`` (``tb/pennon_ofdm_tb.sv``) drives
``pennon_ofdm`` at its ports and checks what comes out against
:doc:`interface` and :doc:`specification`. It never looks inside the design.
Each run plays one case folder of ``tests/cases/``, written by the model's case
generator (:doc:`model`), and either compares every decision packet exactly
with the model's or, where the bench changes the traffic itself, checks
properties that the specification states.

Running the bench
-----------------

Build the bench once with Verilator from the project root, with the SRAM
models and the kit's cell models for the clock gate and clock mux:

.. code-block:: sh

   CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
   verilator --binary --timing -Wno-fatal --top-module pennon_ofdm_tb \
     -DFUNCTIONAL -DUNIT_DELAY= -Mdir build/tb -o Vtb \
     $CELLS/primitives.v $CELLS/sky130_fd_sc_hd.v tb/models/*.sv rtl/*.sv \
     tb/pennon_ofdm_tb.sv

Then run each case from the project root:

.. code-block:: sh

   build/tb/Vtb +test=workload +period_ns=12.215

``+test`` names the run and its case folder, except that the two
``fe_reset_stall`` runs play the folder of ``reset_transform``.
``+period_ns`` sets the ``clk_core`` period and defaults to 12.215 ns. ``+stall_edges`` sets the length of the long stall
of ``backpressure`` and of the two ``fe_reset_stall`` runs in ``clk_dec``
cycles and defaults to 10,000 and 3,000. Add
``-DPENNON_FFT_ENGINES=1`` to the build to simulate the design with one FFT
engine (One FFT engine below). A run prints a line for each symbol and ends with
``BENCH PASS`` or ``BENCH FAIL`` and the number of checks made. Each failed
check prints an ``ERROR`` line with the simulated time (the first 40 are
printed, all are counted).

Stimulus
--------

.. list-table::
   :header-rows: 1

   * - Port
     - How the bench drives it
   * - ``clk_core``, ``clk_dec``
     - ``+period_ns``, and twice that for ``clk_dec``, whose rising edges
       fall on every other ``clk_core`` rising edge
   * - ``clk_fe``
     - 83.96 ns, free of the core's phase; held low for a stop command
   * - ``clk_scan``
     - 40.0 ns for the first 50 us of every run, then low, with ``test_mode``
       and ``scan_en`` at 0. While ``test_mode`` is low it reaches only the
       root muxes, and each of its edges costs the simulator a time step.
   * - ``rst_core_n``, ``rst_dec_n``, ``rst_fe_n``
     - high at time 0, asserted at 1 ns, ``rst_core_n`` and ``rst_dec_n``
       pulsed high from 60 to 150 ns, then released at 200, 231 and 279 ns.
       The pulse sets the reset synchronizers, so that a start of zeros still
       gives the falling edge that registers behind a closed clock gate need.
   * - ``fe_data``, ``fe_strobe``
     - one beat a ``clk_fe`` cycle, changed 5 ns after the rising edge; 32 idle
       beats before the first frame so that the front end's reset
       synchronizer releases
   * - ``dec_ready``
     - set half a ``clk_dec`` period before each rising edge; high, or low in
       random gaps of 1 to 4 cycles (1 to 12 in ``backpressure``)

Frames follow ``frames.hex`` line by line with no gap, so the sample rate is
exactly the front end's. The bench runs its own beat-level copy of the framing
rules, so it knows which frames the receiver takes, and applies their side
words to a shadow of the registers.

Checks in every run
-------------------

These checks hold in every run and on every ``clk_dec`` edge:

* ``dec_valid``, ``dec_last`` and ``dec_data`` hold while ``dec_valid`` is
  high and ``dec_ready`` low.
* ``dec_valid`` is known from the fourth edge after the resets are released,
  and ``dec_last`` and ``dec_data`` are known while it is high.
* ``dec_valid`` is low on every edge while ``rst_dec_n`` is low, and from the
  fourth ``clk_dec`` edge after ``rst_core_n`` falls while it stays low
  (:doc:`unit_output`, Resets).
* Every packet is whole: a decision header with zero reserved bits, then
  payload words, then a trailer with ``dec_last`` whose sideband and symbol
  match the header, truncated exactly when fewer than 45 payload words came. A
  status packet is a header and one data word with ``dec_last`` and zero upper
  byte. ``dec_last`` appears on no other word.
* Each status packet answers the oldest outstanding request for its address.
  A packet that answers no request (a duplicate, a stale frame or a frame sent
  during a reset) fails, and so does a request that must be answered and is
  not.
* Status values are checked against the register map. A read-write register
  must return the last value written in a frame that the receiver took, or its
  reset value. ``ID`` must be 0x504F01 and an unused address 0.
  ``FRAME_ERRORS`` and ``RESERVED_FRAMES`` must equal the bench's own count
  until the first reset of the run. The other read-only registers must fit
  their fields, ``STATE`` must lie between 1 and 2 (0 once ``CONTROL.enable``
  has been cleared) and ``TRUNCATED`` must be within two of the truncated
  trailers seen since the last core reset.
* A watchdog ends the run with ``BENCH FAIL`` once the simulated time passes
  the case's length plus 40,000 core cycles and any long stall.

Exact and property checks
-------------------------

Bit 0 of the case flags in ``params.hex`` asks for an exact compare. Every
decision packet is then compared word by word with ``expected.hex``, in order,
and their numbers must agree at the end. The bench adds no side word in these
cases. Bit 1 asks for property checks only, and in those cases the bench may
put its own configuration writes and status requests in frames whose side word
is idle.

In both kinds of case the hard decisions (bit 3 of each soft value) of every
symbol that ``symbols.hex`` flags are compared with ``bits.hex``. A packet may
differ in at most the number of bits that ``params.hex`` allows. This check
does not rely on the model, so a fault that the model shares with the RTL
still fails. In the property cases ``reset_dec`` and ``backpressure`` a whole
decision packet whose symbol and sideband appear in ``expected.hex`` is also
compared exactly, because neither run changes what the channel units compute
before the disturbance. In ``backpressure`` the exact compare of a sideband
ends at its first packet that the long stall truncates or drops, because that
sideband's channel unit then tracks from estimates that the model does not
have. Length and hard decisions are still checked.

The runs ``noise_fade``, ``sideband_return``, ``fe_reset_search``, the
three fade runs ``first_fade``, ``first_fade_noise`` and
``middle_fade_noise``, and the five ``search_gap`` runs also judge every whole
decision packet by the transmitted symbol that ended last before its trailer.
Every symbol of these cases ends 2,160 frames after the one before, in step
with the first line of ``symbols.hex``, so the bench needs neither the model's
packets nor its symbol numbers. In the ``search_gap`` cases this holds from
the ``clk_fe`` stop on, which comes before the first decoded symbol. The
trailer must come within the latency limit of that symbol's last frame (4,000
core cycles, or 7,000 with one FFT engine). A window that lands early is therefore judged
against the symbol before, and fails. In the property case
``fe_reset_search`` the packet's hard decisions are also compared with the
bits of that transmitted symbol wherever the model decoded it.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 8 50 28

   * - Run
     - Check
     - What it shows
     - Covers
   * - ``workload``
     - exact
     - Sustained decoding with ``dec_ready`` high. Prints the worst symbol's
       latency and the search and decode windows for power. Each symbol must
       follow the last by 237,600 core cycles within 2,000.
     - R3, R4, R10, :doc:`latency`
   * - ``offset``
     - exact
     - A tuner offset of 0.4 subcarrier, decided correctly once the frequency
       loop has settled.
     - R5, S1
   * - ``drift_plus``, ``drift_minus``
     - exact
     - Sample-clock drift each way with at least one slip, hard decisions
       after the slip.
     - R1, R3
   * - ``framing``
     - exact
     - Strobes on wrong beats and missing strobes, which drop frames.
       ``FRAME_ERRORS`` must match the bench's count.
     - Front-end frames
   * - ``fe_stop``
     - exact
     - ``clk_fe`` stops mid-window in decode. No decision header may be taken
       from 1,000 core cycles after the stop until one symbol after the
       restart, and decoding must resume.
     - R9
   * - ``mode_change``
     - exact
     - Configuration changes during decoding that move the receiver between
       its states.
     - R13, Receiver states
   * - ``config_status``
     - property
     - Every register read at reset, every read-write register written with a
       pattern, read back, restored and read again, writes to read-only and
       unused addresses ignored, unused addresses read 0, reserved side words
       ignored but counted, ``STATE`` read every 216 frames (1 before
       acquisition, 2 once decisions flow). ``CONTROL.enable`` is then cleared
       in decode: ``STATE`` must read 0 after the next symbol end, no decision
       header may be taken from one symbol after the write until a symbol
       after the enable is set again, and ``STATE`` must then read 1. After
       the frames, 65,600 beats with the strobe on each (a framing error
       each) must leave ``FRAME_ERRORS`` at its saturation value 0xFFFF in a
       status read.
     - Configuration and status registers
   * - ``backpressure``
     - property
     - Random stalls of up to 12 cycles lose nothing. One stall of 10,000
       ``clk_dec`` cycles, more than twice the stall that :doc:`latency`
       shows to lose nothing (4,350 ``clk_dec`` cycles), starts at the
       third payload word of the first decision packet. It must close that
       packet with a truncated trailer, ``TRUNCATED`` must then read the
       number of truncated trailers, and later packets must be whole, in order
       and without truncation.
     - S3
   * - ``reset_fe``, ``reset_core``
     - property
     - Two pulses of the one reset: 4 frames long in search at frame 200, then
       3 frames long while the first decision packets are being sent. After
       ``rst_fe_n`` the first frame's first beat is on the first ``clk_fe``
       edge after the release. After ``rst_core_n`` a frame completes 0 and
       then 3 core cycles after the release, with a status request in it.
       ``STATE`` must read 1 two frames after each release, no decision header
       may be taken from the broken window, and decoding must start after the
       first pulse and again after the second. The first decision header after
       each pulse must be symbol 2 of the lower sideband, because the receiver
       acquires afresh. Status requests in every idle frame show that no frame
       sent during the reset is acted on and none is taken twice. After
       ``rst_core_n`` the bench rewrites the case's configuration.
     - R7, R8, S4, Resets
   * - ``reset_dec``
     - property
     - Two pulses of ``rst_dec_n`` while decision packets are sent, 3 and 4
       frames long, with ``dec_ready`` high on the first edge after release.
       The first decision packet after release must be whole, every status
       request taken after the hold must be answered, decoding goes on
       (``STATE`` reads 2 after it, symbol numbers continue) and later packets
       equal the model's.
     - R8, S5, Resets
   * - ``reset_transform``
     - property
     - Two ``rst_core_n`` pulses as in ``reset_core``, except that the second
       falls inside an FFT transform (Core reset in mid-transform below).
       Every check of ``reset_core`` applies.
     - D2, Resets
   * - ``window_advance``
     - exact
     - ``WINDOW_ADVANCE`` is written as 13 in the second frame, while the
       receiver searches, on the noiseless signal. Every decision of the four
       decoded symbols must equal the model's and carry the sign of its
       transmitted bit.
     - T2
   * - ``noise_fade``
     - exact
     - White noise of about one subcarrier's amplitude rms in each component
       (32 dB in the case generator's terms), and the sidebands switched off
       for 12 symbols while the host stays. ``STATE`` is read every 432
       frames. It must read 2 until eight symbols of the fade have ended, 1
       from the eleventh symbol of the fade until the sidebands return, and 2
       from three symbols after their return. Decoding must resume.
     - T4, Receiver states
   * - ``sideband_return``
     - exact
     - The noiseless signal with the reset value of ``AVERAGING`` (two
       symbols to acquire). The sidebands go at a symbol boundary and return
       11.5 symbols later, inside a symbol, with their timing unchanged.
       ``STATE`` is judged as in ``noise_fade``, with four symbols to
       reacquire, and ``PEAK`` must lie within 16 of 539 from then on.
     - T3
   * - ``fe_reset_search``
     - property
     - ``rst_fe_n`` is held low for 62 frames (992 ``clk_fe`` cycles) from
       frame 5,400, between the two symbols of the first acquisition average.
       The checks of the ``rst_fe_n`` pulses of ``reset_fe`` apply, and every
       decision packet must meet the latency limit with its hard decisions
       right.
     - T3, Resets
   * - ``search_gap_decision``
     - exact
     - The noiseless signal with every register at its reset value, starting
       1,620 samples into its first symbol so that the correlator's peaks fall
       near count 140 of its grid. ``clk_fe`` stops for 42 frame periods at
       line 5,101 of ``frames.hex``, between the second peak of the first
       acquisition average and its decision, and the samples of that time
       are lost (a jump of 10.5 narrow samples). There is no reset. Every
       decision must carry the sign of its transmitted bit, every trailer must
       meet the latency limit, and the first lower header must come within
       1,500 core cycles of its symbol's last frame. That is the 923 + 137
       cycles to the lower header in :doc:`latency`, with one narrow sample
       (440 cycles) for the rounding of the averaged peak.
     - Symbol timing, :doc:`latency`
   * - ``search_gap_average``
     - exact
     - As ``search_gap_decision``, with a stop of 57 frame periods at line
       4,855, a few samples before the second peak of the average, so that
       the second averaged symbol holds the jump. The same checks apply.
     - Symbol timing, :doc:`latency`
   * - ``search_gap_skipped``, ``search_gap_period``
     - exact
     - As ``search_gap_decision``, with a stop of 64 frame periods at line
       1,499, inside the symbol that was in progress when the search started,
       and of 36 frame periods at line 3,600, inside the first symbol of
       the average, which then fails the search test. The same checks apply.
     - Symbol timing, :doc:`latency`
   * - ``search_gap_wrap``
     - exact
     - The signal of the other ``search_gap`` runs, starting 24 samples into
       its first symbol, so that the peaks of the acquisition average fall at
       counts 539 and 0 and its decision at line 6,480. ``clk_fe`` stops for
       50 frame periods at line 4,900, after both peaks and before the
       decision, and the checks of ``search_gap_decision`` apply.
     - Symbol timing, :doc:`latency`
   * - ``first_fade``
     - exact
     - The noiseless signal with every register at its reset value. Both
       sidebands are absent for the transmitted symbol that fills the first
       decoded window (symbol 2), while the host stays, and return with their
       timing unchanged. Symbol 2 is not checked, and every decision from
       the next symbol on must carry the sign of its transmitted bit.
       ``FADE_RECOVERY_SYMBOLS`` in ``model/make_cases.py`` sets how many
       symbols after the fade are left unchecked, and is 0 because the
       specification allows none.
     - :doc:`unit_channel`, First symbol after clear
   * - ``first_fade_noise``
     - exact
     - The hybrid signal of the specification (host peak 10,000, both
       sidebands together 15 dB below it) with white noise of 240 LSB rms in
       each of I and Q at the input, every register at its reset value and
       no offsets. As in ``first_fade``, both sidebands are absent for symbol
       2, the first decoded window, while the host and the noise go on. The
       noise alone passes the reference floor there (L of 125 and 147 in the
       model), so the channel units seed their stores from it. Symbol 2 is not
       checked, every decision from the next symbol on must carry the sign of
       its transmitted bit, and every packet must equal the model's.
     - :doc:`unit_channel`, Seed check
   * - ``middle_fade_noise``
     - exact
     - The signal of ``first_fade_noise`` with 242 LSB rms of noise. Both
       sidebands are absent for symbol 5, the fourth decoded window. Its noise
       references pass the floor (L of 145 and 94 in the model) and are steep
       on both sidebands, so each channel unit seeds its store from noise
       again in the middle of decode. Symbol 5 is not checked, and every
       decision from symbol 6 on must carry the sign of its transmitted bit
       and equal the model's.
     - :doc:`unit_channel`, Steep frequency step, Seed check
   * - ``fe_reset_stall``
     - property
     - The frames of ``reset_transform`` with disturbances of the bench's
       own (Front-end reset in a decoder stall below). ``dec_ready`` falls
       at the third payload word of the first lower packet for 3,000
       ``clk_dec`` cycles, and ``rst_fe_n`` falls 2,000 core cycles into
       that stall, for 3 frames. The packet must end with a truncated
       trailer after the stall, and no upper packet of its symbol may come.
       While the receiver searches, 8,000 core cycles after the stall ends,
       ``rst_dec_n`` is low for 3 frames. No decision packet may come
       before it, and the first four after its release must be lower 2,
       upper 2, lower 3 and upper 3 of the new acquisition, each whole. The
       checks of the ``rst_fe_n`` and ``rst_dec_n`` pulses of ``reset_fe``
       and ``reset_dec`` apply.
     - Output packets in :doc:`interface`, Resets
   * - ``fe_reset_stall_upper``
     - property
     - As ``fe_reset_stall``, with the stall at the third payload word of
       the first upper packet (symbol 2), after its lower packet has left
       whole, and ``rst_dec_n`` falling 40,000 core cycles after the stall
       ends. The same checks apply.
     - Output packets in :doc:`interface`, Resets

Figures
-------

The ``workload`` run prints these lines for sign-off:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``FIGURE decision_latency_cycles``
     - worst symbol's latency, from the ``clk_fe`` edge that samples the last
       beat of the frame that ``symbols.hex`` names to the ``clk_dec`` edge
       that takes the upper trailer, divided by the ``clk_core`` period and
       rounded up
   * - ``FIGURE search_start_ns``, ``FIGURE search_end_ns``
     - power window in search, from the first frame to 216 frames before the
       first decoded symbol begins, when the receiver still searches
   * - ``FIGURE decode_start_ns``, ``FIGURE decode_end_ns``
     - power window in decode, from the first decision header to the last
       upper trailer

Core reset in mid-transform
---------------------------

The second ``rst_core_n`` pulse of ``reset_transform`` comes while the FFT
engines run, with registers that have no reset (the multiplier's stages and
the result registers) half way through the pipeline (design review D2). The
bench cannot see a transform at the ports, so it times the pulse from the
lower header of the first symbol decoded after the first pulse. One symbol of
frames (2,160 frames) later the next lower header would be taken, and the
transforms of that symbol lie at fixed distances from it:

.. list-table::
   :header-rows: 1

   * - Setting
     - Pulse, from the expected lower header
     - Step aimed at
   * - two engines
     - 1,436 core cycles before it (the header comes 2,644 cycles after its
       transform starts)
     - 1,208 of both transforms
   * - one engine
     - 688 core cycles after it (the second transform starts 376 cycles
       after the lower header)
     - 312 of the second transform, whose first stage reads the upper
       window from the splitter's buffer

The two distances were read on the ``reset_core`` case with a monitor of the
engines outside the bench. The transform lasts 2,573 cycles and the second
transform's first stage 520, so the pulse stays inside them even if the
header moves by 200 cycles. In the run on commit a8d0bfe the pulse
fell at step 1,209 with two engines and at step 280 of the second transform
with one. The case ``reset_transform`` holds nine symbols, so that
reacquisition after the second pulse is seen with a symbol to spare.

The sign-off command takes at most twelve runs of a bench, so
``reset_transform``, ``window_advance``, ``noise_fade``, ``sideband_return``,
``fe_reset_search``, the five ``search_gap`` runs, the three fade runs and
the two ``fe_reset_stall`` runs are not in the plusargs of ``design.json``
and ``design_one_engine.json``. ``make gate-check`` runs them beside the twelve (``MORE_RUNS`` in
``scripts/gate_check.py``) and fails on their bench verdicts
as on theirs. The gap stays open as a row of the project's own in
``signoff/pending``, whose reason starts with ``tool:``. You run it alone as any other run, for example
``build/tb/Vtb +test=reset_transform``.

Forced exit by the front end's reset
------------------------------------

The second ``rst_fe_n`` pulse takes the receiver out of decode while a
decision packet is open. It falls 2,600 ns after the start of the first frame
whose line is a multiple of 4 after the lower sideband's header. With the
case's frames this is during the correlator's burst after a narrow sample,
so the restart must wait for the burst to end and still clear the
acquisition. The symbol-2 check above fails if the restart is lost. The burst
lasts at most 41 of the 440 core cycles between narrow samples, so most other
delays miss it. A change to the case's frames or to the input pipeline can
move the burst, and you should then find a delay that meets it again.

The control keeps the gates open for 128 core cycles after a forced exit. A
truncated trailer taken less than 128 core cycles after ``rst_fe_n`` falls
therefore fails.

Front-end reset in a decoder stall
----------------------------------

In ``reset_fe`` the decoder keeps taking words through the forced exit, so a
channel unit's queue of three words holds a word at ``clear_gated`` only if
one has just been moved into it. The two ``fe_reset_stall`` runs fill the
queue first. Both play the frames of ``reset_transform``, which go on long
enough for two symbols of the acquisition after the reset. ``dec_ready``
falls at the third payload word of the first lower packet
(``fe_reset_stall``) or the first upper packet (``fe_reset_stall_upper``),
both of symbol 2, and stays low for 3,000 ``clk_dec`` cycles, below the
stall that loses nothing. ``rst_fe_n`` falls 2,000 core cycles into it, once
the port's FIFO of 16 words and the unit's queue are full. ``clear_gated``
follows about 130 core cycles later, while the stall goes on, and the bench
fails the run if the stall ended less than 144 core cycles after
``rst_fe_n`` fell. By the interface the truncated trailer must follow the
words already sent, and nothing of that packet may come after it. On the
RTL the stalled packet ends after 20 payload words in both runs and both
configurations.

While the receiver searches, ``rst_dec_n`` is low for 3 frames, 8,000 core
cycles after the stall ends in ``fe_reset_stall`` and 40,000 in
``fe_reset_stall_upper``. While the port is held, both channel units are
ready whatever the turn (``port_held | discard | turn & word_slot`` in
:doc:`unit_output`), so the hold takes and drops any word that a unit still
offers. Decoding goes on after ``rst_dec_n`` alone (:doc:`interface`,
Resets), and the lower packet of each symbol leaves before the upper one
(Output packets). The bench therefore fails the run if a decision packet
comes between the stalled packet's trailer and the decoder reset, or if the
first four packets after the release are not lower 2, upper 2, lower 3 and
upper 3 of the new acquisition, each whole. On the RTL they are, in both
runs and both configurations. The stall's allowance for a lost upper packet
with one FFT engine holds only for the acquisition in which the stall began,
since the new one numbers its symbols from 2 again.

A queue that kept its count through the clear would offer its old words,
with no header before them and no last word. ``make mutant-tests`` makes
that fault in copies of the RTL (Coverage and mutants below). In the module,
and in the lower unit alone, ``fe_reset_stall`` fails at once after the
truncated trailer: the lower unit has the first turn after a clear. In the
upper unit alone, ``fe_reset_stall_upper`` fails with one and with two FFT
engines. The decoder reset's hold takes the unit's three old words out of
turn, and the output tracker counts them as a packet offered during the
hold, which it drops until the unit's next last word. That drops upper
packet 2 of the new acquisition whole, and the bench sees lower 2, lower 3,
upper 3. With two engines the decoder reset is needed to show the upper
unit's fault: by its own turn the unit has opened its next packet, which
sets the count to the header alone. Run by hand on the same
mutants, ``fe_reset_stall`` fails on the upper unit's fault with two engines
and passes with one. With one engine the upper unit reads its bins only
after the lower unit has read its own, so a stall in the lower packet leaves
the upper queue empty at the clear; this is read from the RTL, not proved.

Requests at a reset edge
------------------------

The specification does not say whether every frame near a reset edge is
answered, so the bench sorts status requests by the time their frame completes
and judges each class at the end of the run.

.. list-table::
   :header-rows: 1

   * - Reset
     - Must not be answered
     - May or may not be answered
   * - ``rst_core_n``
     - frames that complete while it is low
     - frames that complete up to 1,500 core cycles before it falls (lost in
       flight) or up to 4 core cycles after it rises
   * - ``rst_fe_n``
     - frames with a beat while it is low (the bench's framing copy never
       completes them, so an answer matches no request)
     - frames that complete up to 5 core cycles before it falls, and the frame
       whose first beat is on the first or second ``clk_fe`` edge after it
       rises, which the front end's reset synchronizer may still hold
   * - ``rst_dec_n``
     - frames that complete from its fall until 16 core cycles before its
       release
     - frames that complete up to 1,500 core cycles before it falls, or from
       16 core cycles before its release until 16 after it, which the port's
       hold may still cover

Requests that the receiver takes from 1,000 core cycles before the long stall
of ``backpressure`` until 1,000 after it may also be dropped, because the port
queues only four requests while a packet stays open (:doc:`unit_output`).
Every other request must be answered exactly once, in order. The bench's
requests rotate through the unused addresses 0x20 to 0x3F, so a duplicate
finds no outstanding request and fails.

Limits of the bench
-------------------

* The ``search_gap`` runs place one stop at five points of the first
  acquisition, on one signal with two starting points, and do not cover
  every length of stop at each. ``make one-engine`` does not
  run them or the three fade runs, because its runs are those of
  ``design_one_engine.json`` and its own two ``backpressure`` runs. ``make
  gate-check CONFIG=pennon_ofdm_one_engine`` runs them with one engine
  (52 passed, 0 failed with the RTL, bench and cases of commit 074b095).
* The two ``fe_reset_stall`` runs use one stall of 3,000 ``clk_dec``
  cycles, one ``rst_fe_n`` time and one ``rst_dec_n`` time each (8,000 and
  40,000 core cycles after the stall ends), on one signal. No run holds a
  stall through a graceful exit's close-down of 8,192 cycles.
* ``first_fade`` uses one signal (seed 16), on which the symbol after the
  fade is not steep on either sideband (:doc:`unit_channel`, Steep frequency
  step). Of seeds 1 to 40 of the case generator with the same fade, 10 place
  it in the first decoded window. In eight of them the symbol after the fade
  is steep, so the channel units take it afresh from its references, and the
  case would not show a store that the faded symbol left near 0.
* ``first_fade_noise`` and ``middle_fade_noise`` each use one signal and one
  draw of noise (seeds 136 and 17). A store seeded from noise shows in the
  decisions only where the next symbol is not steep (:doc:`unit_channel`,
  Steep frequency step), because a steep symbol is taken afresh from its own
  references in any case. The two draws were chosen in the model so that the
  next symbol is not steep on both sidebands of ``first_fade_noise`` and on
  the upper sideband of ``middle_fade_noise``. Neither run covers a signal so
  weak that its reference level stays under twice that of the noise alone.
* ``sideband_return`` does not make release 1.4 land its grid early (design
  review T3). In the case generator's signal the host that leaks into the
  sidebands while the canceller is stopped gives a negative metric, so a
  symbol that the sidebands reach after its prefix never passes the search
  test. On release 1.4 the run fails only where the missing window advance
  of T2 changes the decision words. ``fe_reset_search`` is the top-level run
  that shows T3.
* Reacquisition after a ``rst_fe_n`` or ``rst_core_n`` pulse needs about
  three symbols of frames after the release, and the return of decisions after
  ``rst_dec_n`` one symbol. Where the case ends sooner the run prints a
  ``NOTE`` and checks only the earlier pulse. With the present cases every
  pulse is followed far enough.
* After ``CONTROL.enable`` is cleared, the packets of the symbol that ends at
  the change are accepted, whole or truncated. The specification closes the
  gates 132 cycles after the receiver leaves decode, which would leave that
  symbol without packets, but the bench does not require it.
* Bits outside a register's fields read 0 (:doc:`interface`), but the bench
  accepts either 0 or the written bits there.
* A soft value of 0 counts as a hard decision of bit 0, because the bench
  takes bit 3 as the decision.
* Internal rules (gate enables, the splitter's sample spacing, the buffer's
  read-before-write) are not visible at the ports and are left to the units'
  assertions.

Results
-------

All twelve runs were made by ``signoff run signoff/pennon_ofdm.toml --only
bench`` on the RTL and bench of commit e374b36 with the cases of
``tests/cases/``, four at a time on a loaded machine. Run time is the run's
processor time as Verilator reports it.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulated
     - Run time
   * - ``workload``
     - pass, latency 2,665 cycles, symbols 237,785 cycles apart on average
     - 15 ms
     - 7.7 s
   * - ``offset``
     - pass
     - 21 ms
     - 10.2 s
   * - ``drift_plus``
     - pass
     - 12 ms
     - 6.0 s
   * - ``drift_minus``
     - pass
     - 12 ms
     - 5.1 s
   * - ``framing``
     - pass
     - 12 ms
     - 6.0 s
   * - ``fe_stop``
     - pass
     - 21 ms
     - 8.2 s
   * - ``mode_change``
     - pass
     - 18 ms
     - 8.5 s
   * - ``config_status``
     - pass
     - 18 ms
     - 7.5 s
   * - ``backpressure``
     - pass, one packet truncated after 20 payload words
     - 12 ms
     - 5.7 s
   * - ``reset_fe``
     - pass, reacquired after both pulses, the open upper packet truncated
       after 21 payload words 138 core cycles after the second pulse
     - 21 ms
     - 8.0 s
   * - ``reset_core``
     - pass, reacquired after both pulses
     - 23 ms
     - 9.3 s
   * - ``reset_dec``
     - pass, decisions resumed after both pulses
     - 15 ms
     - 6.4 s

The twelve runs take 77 to 90 s of processor time together (128 to 163 s
before commit e374b36, see the run record Bench time), against the 40 s that
sign-off aims at for the bench. The port checks and the comparison with the
model take no measurable part of that. A run spends about 1 s on each symbol
of frames in search and 1.7 s on each decoded symbol, and every run sends
three symbols before its first decision. The cases hold 4 to 8 symbols each,
so the budget can only be met with shorter cases or fewer runs, which would
leave checks out.

On commit a8d0bfe, ``signoff run --only lock,design,bench`` took 35 to
38 s for the block's twelve runs (61 s of processor time) and 33 to 36 s for
the derivative's (55 to 64 s). ``reset_transform`` takes 6 to 8.5 s of
processor time in either configuration (``runs/reset_mid_transform.rst``).

One FFT engine
--------------

The one-engine derivative ``pennon_ofdm_one_engine`` is the same RTL with
``FFT_ENGINES`` = 1 (:doc:`latency`, One engine). Its design description
``design_one_engine.json`` sets the define ``PENNON_FFT_ENGINES`` to 1, which
gives the parameter its default, and the bench reads the same define for its
own expectations. The bench never overrides the parameter, so the sign-off
command runs the twelve runs, coverage and mutants on the derivative as it
does on the block:

.. code-block:: sh

   signoff run signoff/pennon_ofdm_one_engine.toml --only lock,design,bench,mutants,coverage

The simulator runs the same build and two more stalls with:

.. code-block:: sh

   make one-engine

The target runs ``scripts/one_engine.py``, which builds the RTL files of
``design_one_engine.json`` with its defines, the SRAM models, the kit's cell
models and the bench, and runs them in the simulator, one run after another.
A description that does not define ``PENNON_FFT_ENGINES`` as 1 fails. A run
passes only when its last ``BENCH`` line is ``BENCH PASS``, no line reports an
error, the bench counts no failed check and the simulator
exits with 0, so a failed assertion in the design also fails the run. The
``workload`` run must print ``FIGURE decision_latency_cycles`` within the
one-engine limit of :doc:`latency` (``--limit``, 7,000 core cycles by
default). A missing or unreadable figure fails. The script prints each run as
it ends, writes the table of runs to ``build/one_engine/summary.txt`` and
exits with 1 when any run fails.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - What it shows with one engine
   * - the twelve runs above
     - The same checks as with two engines. The latency of ``workload`` is
       held to the one-engine limit, and the assertions of design review R6
       in ``fft_engine`` and ``pennon_ofdm`` must stay silent in every run.
   * - ``backpressure``
     - The stall of 10,000 cycles lasts past the next window's start. The
       lower packet must end with a truncated trailer, the stalled symbol
       must send no upper packet, and both packets of the next symbol must be
       whole.
   * - ``backpressure_1200`` (``+stall_edges=1200``)
     - A stall within the one-engine limit loses nothing. Every packet must be
       whole and equal to the model's.
   * - ``backpressure_3200`` (``+stall_edges=3200``)
     - A stall of more than twice the one-engine limit and less than the
       lower packet's. The lower packets must be whole and equal to the
       model's, the stalled symbol must send no upper packet, and the next
       symbol's upper packet must be whole with its hard decisions right.

Outcome of the long stall
~~~~~~~~~~~~~~~~~~~~~~~~~

The bench judges the long stall of ``backpressure`` by its length in
``clk_dec`` cycles, against the longest stalls without loss that the
specification derives. These are about 4,700 cycles for the lower packet in
both settings (:doc:`unit_output`, Longest decoder stall) and about 1,550
cycles for the upper window with one engine (:doc:`latency`, Longest decoder
stall with one engine). Both are estimates, so a loss is required only from
twice a limit on, and between a limit and twice it either outcome passes. A
missing upper packet is accepted in the order of packets only where the table
allows it.

.. list-table::
   :header-rows: 1

   * - Packet
     - Two engines
     - One engine
   * - stalled symbol, lower sideband
     - whole up to 4,700, truncated from 9,400
     - the same
   * - stalled symbol, upper sideband
     - whole up to 4,700, then whole, truncated or missing
     - whole up to 1,550, missing from 3,100, never truncated
   * - next symbol, both sidebands
     - whole
     - whole

Results with one engine
~~~~~~~~~~~~~~~~~~~~~~~

All fourteen runs were made by ``make one-engine`` on commit 24ac1ea, whose
RTL is that of 3e99360, with the cases of ``tests/cases/``. The simulator
runs in four states on four threads, and the fourteen runs took 63 s
together.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Run time
   * - ``workload``
     - pass, latency 4,839, 4,904 and 5,343 core cycles
     - 3.5 s
   * - ``offset``
     - pass
     - 4.7 s
   * - ``drift_plus``
     - pass
     - 3.0 s
   * - ``drift_minus``
     - pass
     - 3.7 s
   * - ``framing``
     - pass
     - 4.0 s
   * - ``fe_stop``
     - pass
     - 5.8 s
   * - ``mode_change``
     - pass
     - 3.6 s
   * - ``config_status``
     - pass
     - 5.6 s
   * - ``backpressure``
     - pass, lower packet truncated after 20 payload words, no upper packet
     - 3.6 s
   * - ``reset_fe``
     - pass
     - 6.1 s
   * - ``reset_core``
     - pass
     - 6.5 s
   * - ``reset_dec``
     - pass
     - 5.4 s
   * - ``backpressure_1200``
     - pass, every packet whole and equal to the model's
     - 3.0 s
   * - ``backpressure_3200``
     - pass, lower packet whole, no upper packet
     - 4.0 s

Stalls set by hand with the same bench lost nothing at 1,550 and 1,600
cycles and lost the upper window at 1,650. The lower packet was still whole
at 4,700 cycles and was truncated at 6,000.

The script was seen to fail on bad input. With ``--limit 4000`` the
``workload`` run failed on its latency of 5,343 cycles. With the engine's
start condition changed to ignore the lower unit's requests, the engine's
R6 assertion fired and the ``workload`` and ``backpressure_1200`` runs
failed. Copies of the bench with a wrong one-engine limit failed both ways. A
limit of 4,000 made the 3,200-cycle stall fail on its missing upper packet,
and one of 500 made the 1,200-cycle stall fail on its whole one. A stall of
125,000 cycles, which runs past the next symbol, failed on that symbol's
missing packets.

Limits of the one-engine runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* After the upper window is lost, the next symbol's upper packet differs from
  the model's in its soft values (40 of 45 payload words in
  ``backpressure_3200``), because that channel unit tracks from the estimate
  of the symbol before. The bench then checks only its length and hard
  decisions.
* Between a limit and twice it the bench accepts either outcome, so where the
  loss begins is measured above but not checked.
* The assertion in ``pennon_ofdm`` first required that the lower unit ask for
  no bin once the second transform had started. That can never fail, because
  the top withholds ``bins_ready`` from the lower unit then, so it now
  requires that the lower unit report every bin requested (``bins_done``)
  for as long as the second transform holds the banks. It fired on the engine
  copy whose start ignores ``lower_done`` and is silent in all fourteen runs.

Unit runs of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two units differ with one engine, and ``make unit`` runs each in both
settings. The FFT unit bench runs the shared engine (``SHARED`` = 1) on every
case, with the next case's window as the upper one held in a 512x32 buffer,
and checks the lower bins, the upper bins, ``bin_upper``, the 512 source reads
and a window given up. The splitter bench runs a holding upper splitter
(``HOLD`` = 1) beside the plain one, requires the same outputs from both, and
reads or gives up four held windows in each long case. The top level's
steering holds only wires and the R6 assertion, so the bench runs above cover
it. ``make unit`` gives every unit script ``--build BUILD/unit/NAME``, where
NAME is the script's name without ``unit_``, so each bench builds under the
``BUILD`` folder that you give.

The shared engine's bench raises ``lower_done`` and ``upper_done`` right
after its last request, as the channel units raise ``bins_done`` with their
last reads in flight, so that the engine's hold after the reads is needed.
It tags each request with its sideband, so the lower bins still in flight
when the second transform starts are checked as lower bins. The splitter
bench's fourth hold ends its read early, as an engine clear does:
``source_active`` falls while the last read is still issued, that read must
return (design review D1), and the splitter then gives the window up.

On commit ea2a39f (the RTL of 3e99360) every unit script passed. The FFT
bench passed 15 of 15 cases with the dedicated engine and 16 of 16 with the
shared one, whose upper bins were ready 2,573 cycles after ``lower_done`` in
every pair, after 512 source reads. The splitter bench passed 15,664 checks,
and in both long cases the holding splitter read two windows and gave two up
when the fourteenth sample joined its queue, one of them after an early exit
(at 354 and 341 reads). The run record Checks of the one-engine derivative gives every
script's count.

Coverage and mutants with one engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's coverage and mutants of the derivative, on commit
8bc79e6 with the RTL of 3e99360 (``signoff run
signoff/pennon_ofdm_one_engine.toml -j 4 --only
lock,design,bench,mutants,coverage``), passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - One engine
   * - lines
     - 98.0% (2,731 of 2,786)
   * - branches
     - 97.6% (1,833 of 1,878)
   * - mutants over all modules
     - 26 of 30 caught, one more proved equivalent
   * - mutants in control logic
     - 19 of 20 caught

The five survivors are those of the block (Coverage and mutants below), with
the same lines and changes, so the unit tests listed there answer them. Two
drawn mutants lie in logic that only the derivative has, and the bench
caught both. The twelve runs never reach ``lose_second`` in ``fft_engine``,
the end of the engine's wait on a window that the splitter has given up. The
FFT unit bench covers it in its case ``upper window given up``.

A second draw (``--seed 2``) missed the bar over all modules with 25 of 30
caught. Its six survivors also lie in shared logic, four now fail a unit
test, and two stay misses (Coverage and mutants below).

Clock gate check
----------------

In decode the root gates ``fft0`` and ``fft1`` pass only the edges that their
engine asks for (:doc:`power`). Such a gate may close for an edge only if no
register behind it would take a new value at that edge and no SRAM macro
behind it is selected. The bench sees a lost edge only where it changes a
decision, so a separate check runs the bench with each root gate's clock
following its decode-state enable alone, as in release 1.1, and watches what
the burst request removes:

.. code-block:: sh

   make gate-check

The target runs ``scripts/gate_check.py`` on the configuration's design
description with its work folder in ``build/CONFIG/gate_check``, three runs at
a time, and continuous integration runs it. The script copies
the RTL files of ``design.json`` into the work folder (or takes them from a
commit with ``--revision``, or by name from another folder with ``--rtl``)
and elaborates the copy in Yosys (``read_slang``,
``hierarchy``, ``proc``, ``flatten``) with the defines of the description.
``--design design_one_engine.json`` checks the one-engine derivative, and
``--defines NAME=VALUE`` adds defines. Every flip-flop and memory word whose
clock is the output of a ``sky130_fd_sc_hd__sdlclkp`` cell is placed in that
gate's group, and every SRAM port clocked there is added with its chip
select. The groups are written to ``registers.txt``, and the check fails if a
gate whose clock reaches any cell has none. A gate whose clock reaches no cell
(``u_gate_fft1`` with one engine, when the netlist keeps it) is listed and not
judged.

The state enable of each root gate is found in the netlist, not from a list of
names. The enable is split at its AND cells, and a term is the gate's own
request when a register or SRAM clocked behind the gate reaches it through
logic. The other terms, ANDed, form the state enable (``gate_fft[0]`` for
``u_gate_fft0``). An enable that no register behind the gate reaches is the
state enable itself, as at the canceller and channel gates. The check fails if
every term is a request. ``--force INSTANCE`` also forces a local gate to its
input clock and judges its registers as a root gate's, at every edge that the
gate closes. This suits a gate that only saves power, whose registers hold on
their own when it is closed, and not a gate that serves as a load enable.
The option takes several instances and may be repeated.

The derivative's upper splitter has three such gates under ``HOLD``, named
by their generate blocks, beside its burst gate ``u_split_upper.u_gate``.
``make gate-check CONFIG=pennon_ofdm_one_engine`` forces all four, which
its settings list in ``GATE_CHECK_FORCE``, and gave 34 passed, 0 failed on
commit c2ff547. Without them the check would judge those gates by their
SRAM selects alone, and the three new gates have none.

The script then generates a monitor module that instantiates the bench as
``pennon_ofdm_tb bench ()``, so the RTL and the bench stay untouched, and
runs the description's runs and ``reset_transform`` in the simulator, three
at a time under ``make``. The monitor forces
each root gate's output to the clock ANDed with a latch of the gate's
decode-state enable (``gate_canceller``, ``gate_fft[0]``, ``gate_fft[1]``,
``gate_channel``) or its test enable, and models the gate's own latch from
its ``GATE`` and ``SCE`` pins. At every rising edge of a gate's input clock
it sorts the edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Condition
   * - held
     - a reset of a unit behind the gate is asserted at the edge or was
       asserted since the previous edge
   * - open
     - ``GATE`` or ``SCE`` high while the clock was low before the edge
   * - stopped
     - the decode-state enable and ``SCE`` low, as in release 1.1 (search,
       idle), not judged
   * - closed
     - the decode-state enable high and ``GATE`` low, so the burst request
       alone removes the edge
   * - unknown
     - anything else

The value of each root gate's group just before a closed edge is compared
with its value just before the next edge. A register that differs is a
violation, reported with the time of the closed edge. At every closed or
stopped edge, an SRAM port behind the gate whose chip select is low or
unknown is also a violation, because its read or write would be lost. The
check fails on a violation, on an unknown edge, on a run that does not
finish and on a run whose bench verdict is ``BENCH FAIL``. The other local
gates are load enables of their registers, so they are not forced. For them
only the SRAM selects are checked and the duty is reported.

On commit 8bc79e6, with ``--revision HEAD`` (the RTL of 3e99360), both
configurations passed with no violation. The block gave 32 passed, 0 failed
in 84 s, with the same figures as on commit 9e2dfdf. The derivative, with the
three splitter gates forced, gave 34 passed, 0 failed in 125 s, over 20 gates
(its elaborated netlist has no ``u_gate_fft1``). With ``u_split_upper.u_gate``
forced as well it also gave 34 passed on 24ac1ea. The duty is the share of
edges outside reset at which the gate was open.

.. list-table:: Block
   :header-rows: 1

   * - Gate
     - Register bits
     - SRAM ports
     - Closed edges (12 runs)
     - Duty, ``workload``
     - Duty, decode window
     - Violations
   * - ``u_gate_canceller``
     - 768
     - 0
     - 0
     - 59.16%
     - 100%
     - 0
   * - ``u_gate_channel``
     - 2,618
     - 2
     - 0
     - 59.16%
     - 100%
     - 0
   * - ``u_gate_fft0``
     - 1,034
     - 2
     - 7,871,480
     - 1.01%
     - 1.80%
     - 0
   * - ``u_gate_fft1``
     - 1,034
     - 2
     - 7,860,220
     - 1.10%
     - 2.04%
     - 0

.. list-table:: One-engine derivative
   :header-rows: 1

   * - Gate
     - Register bits
     - SRAM ports
     - Closed edges (12 runs)
     - Duty, ``workload``
     - Duty, decode window
     - Violations
   * - ``u_gate_canceller``
     - 768
     - 0
     - 0
     - 59.16%
     - 100%
     - 0
   * - ``u_gate_channel``
     - 2,618
     - 2
     - 0
     - 59.16%
     - 100%
     - 0
   * - ``u_gate_fft0``
     - 1,147
     - 2
     - 7,777,964
     - 1.76%
     - 3.69%
     - 0
   * - ``u_split_upper.g_hold.u_queue_gate``
     - 535
     - 0
     - 16,153,531
     - 0.23%
     - 0.23%
     - 0
   * - ``u_split_upper.u_accumulator_gate``
     - 264
     - 0
     - 15,038,642
     - 7.15%
     - 7.27%
     - 0
   * - ``u_split_upper.u_sample_gate``
     - 120
     - 0
     - 16,045,943
     - 0.89%
     - 0.91%
     - 0

.. list-table:: Splitter gates of the block, forced (23 runs of ``make gate-check``)
   :header-rows: 1

   * - Gate
     - Register bits
     - Closed edges
     - Duty, ``workload``
     - Duty, search
     - Violations
   * - ``u_split_lower.u_accumulator_gate``
     - 264
     - 39,835,728
     - 7.15%
     - 7.27%
     - 0
   * - ``u_split_lower.u_sample_gate``
     - 120
     - 42,527,454
     - 0.89%
     - 0.91%
     - 0
   * - ``u_split_upper.u_accumulator_gate``
     - 264
     - 39,835,728
     - 7.15%
     - 7.27%
     - 0
   * - ``u_split_upper.u_sample_gate``
     - 120
     - 42,527,454
     - 0.89%
     - 0.91%
     - 0

Every splitter has the accumulator and sample gates, so both configurations
force them in ``make gate-check`` (``GATE_CHECK_FORCE`` in the settings), the
derivative also its upper splitter's burst and queue gates. The block's
figures above come from the run on commit 2be04f5 with the bench runs of
release 1.6, which gave 48 passed, 0 failed in 619 s.

The forced splitter gates show that, over the twelve runs, none of them ever
removes an edge at which one of its registers or queue words would take a
new value, so the registers follow the same values as with a free clock.
This is a simulation of the bench's stimulus and not a proof for every
input, and it leaves out scan shift and the gates' timing.

The check was seen to fail twice. Its first form forced every root gate to
the free clock, which also clocks the canceller and channel units in search,
where release 1.1 stops them by design; the bench then failed in eight runs,
so the reference became the decode-state enable. On commit 7ffbc15, before
the engine's hold count started full after a reset, it flagged the engines'
address, bin-bank, exponent and multiplier registers on the first three edges
of the first decode after each reset (6 edges a run), which the RTL fix
removed. With ``--mutate early:fft_engine``, which shortens the engine's
request by one edge after each load and each burst, it fails with 34,214
violations on each FFT gate. ``--mutate delay:INSTANCE`` (enable one cycle
late) and ``--mutate hole:INSTANCE`` (enable low on one edge in eight) are
kept for any gate. On the derivative with the three splitter gates forced,
``delay:sideband_splitter.u_queue_gate``,
``hole:sideband_splitter.u_accumulator_gate`` and
``delay:sideband_splitter.u_sample_gate`` each failed that gate in the
``workload`` run (2,739, 10,138 and 10,825 violations) while the bench
passed, because the forced registers still got every edge. With
``u_split_upper.u_gate`` also forced, the RTL of f87a3c1 failed in
``reset_fe`` on ``read1_pending`` and ``read1_data`` of the upper buffer,
the returning read that design review D1 fixed.

The check covers only the bench's stimulus, with ``scan_en`` low throughout.
SRAM contents are not compared, only chip selects. A register that changes
behind a closed gate is flagged even if its new value is never read, so the
check is stricter than the function needs.

Coverage and mutants
--------------------

In the whole sign-off of release 1.2 on commit 82bf275
(``runs/burst_gating.rst``) the twelve runs covered 98.2% of the RTL's
lines and 97.7% of its branches. Of the drawn mutants, 26 of 30 over all
modules and 19 of 20 in control logic were caught, and one more was proved
equivalent. The five survivors are those of release 1.1. The command counts
only runs of the top-level bench, so it still lists all five.

All five now fail a unit test. Each mutant was made on a copy of the
RTL by the change that sign-off describes, on the named instance alone, and
each test passes on the RTL itself. You repeat this with:

.. code-block:: sh

   make mutant-tests

The target runs ``scripts/mutant_tests.py``. It copies ``rtl/``, ``tb/``,
``scripts/`` and ``model/`` into ``build/mutant_tests``, runs each test on an
unchanged copy, then makes each change in a copy of its own and runs its test
there. A change to one instance goes into a renamed copy of its module. A
row whose test is a top-level run calls ``scripts/gate_check.py`` from the
checkout with ``--rtl`` on the copy's RTL, because the copy leaves out the
cases and the design descriptions. The script exits with 1 unless every test
passes on the RTL and each row gives its expected verdict: all 24 rows must
fail on their mutant. The FFT engine's two
clock-request mutants were added in release 1.2. They only waste or lose
clock edges, and the top-level bench cannot see a request stuck at 1, which
changes no output, so the unit bench measures the request itself. Each is also tried on the shared engine of the one-engine
derivative alone (``unit_fft.py --setting shared``), which caught the short
hold only once its bench raised the done flags with reads in flight (Unit
runs of the derivative). The last row takes the fix of design review D1 out
of the upper splitter's gate.

On commit 3f19a13 (the RTL of 3e99360) ``make mutant-tests`` gave ``16 of 16
mutants as expected, 0 tests failing on the RTL`` in 446 s, with the wrapper's
``test_mode`` row still a miss. With the SRAM wrapper bench that row is
caught: ``scripts/mutant_tests.py store_read_test_mode`` gave ``1 of 1
mutants as expected, 0 tests failing on the RTL``. On commit a8d0bfe, with
the ``reset_state`` test below, ``make mutant-tests`` gave ``16 of 16 mutants
as expected, 0 tests failing on the RTL`` in 523 s, with ``steep`` the only
miss.

The draw on the release 1.6 RTL caught 25 of 30 with the twelve runs, under
the 85% bar, until ``config_status`` read ``FRAME_ERRORS`` after 65,600
framing errors. Its survivors are the saturation mutant (now caught by the
bench), the reset catch, the reliability step, the symbol gate's clock, the
``steep`` flag and the two rows of release 1.6 above. Before release 1.6
the script ran each test inside its copy with the Makefile's relative build
folder, so the ``reset_state`` bench never built and its row counted as
caught. The folder is now made absolute, and on commit 4637117 ``make
mutant-tests`` gave ``18 of 18 mutants as expected, 0 tests failing on the
RTL`` in 1,895 s.

The draw on the release 1.7 RTL (``signoff run ... --only mutants`` on the
layouts of ``runs/layout_1_7.rst``, the same draw for both configurations)
caught 26 of 30 over all modules and 17 of 20 in control logic. Its four
survivors over all modules are the gap timer's bit, the reset catch, the
reliability step and the symbol gate's clock, each caught by its unit test
below. Its control survivors are three of the channel unit's: the level rise
that no longer sets the reseed flag, the tracker's floor flag stuck at 1, and
the clear of the reseed flag. The first two fail the channel unit cases
``first_noise`` and ``weak_middle``. The clear of the flag cannot be seen at
the unit's ports. A clear also sets the store's first-symbol state, which
makes the second pass interpolate whatever the flag holds, and the next
symbol start clears the flag before any later second pass reads it. On
commit 7867f71 ``make mutant-tests`` gave ``20 of 20 mutants as expected, 0
tests failing on the RTL`` in 1,190 s.

The last four rows make the channel unit's clear leave the queue's count as
it was, in the module (``queue_clear``), in the lower unit alone, and in the
upper unit alone with one and with two FFT engines. Their tests are the two
``fe_reset_stall`` runs, and the twelve runs miss the fault because none of
them has words waiting in a queue at ``clear_gated``. With the RTL, bench
and scripts of commit 074b095 ``make mutant-tests`` gave ``24 of 24 mutants
as expected, 0 tests failing on the RTL`` in about 590 s, beside the two
gate checks.

.. list-table::
   :header-rows: 1
   :widths: 26 32 42

   * - Survivor
     - Test that fails on it
     - Line seen on the mutant
   * - ``FRAME_ERRORS`` saturates at 0xF7FF instead of 0xFFFF
     - ``saturation`` of the ``config_regs`` bench (:doc:`unit_control`)
     - ``FRAME_ERRORS reads 00f7ff at address 12, expected 00f800``
   * - ``u_frame.u_fe_reset_catch.stage2`` never reset
     - ``fe_reset`` of the input path bench (:doc:`unit_input`), which times
       ``fe_reset_seen`` from each reset
     - ``fe_reset_seen still low on the third core edge after rst_fe_n
       fell``, in all six rounds, with the flag high from the fourth
   * - reliability step of the upper channel unit stuck in one bit
     - ``fading_offset_slips`` and ``backpressure`` of the channel unit bench
       (:doc:`unit_channel`), unchanged
     - ``symbol 6: 46 words, first difference at word 12``, and symbol 4 of
       ``backpressure``
   * - clock inverted at the output port's symbol gate
     - ``late_inputs`` of the output port bench (:doc:`unit_output`)
     - ``trailer c0000000, expected sideband 0 symbol 1 truncated 0``, and
       the previous symbol in every later trailer
   * - the upper channel unit's ``steep`` flag not cleared at a symbol start
     - ``steep_weak`` of the channel unit bench (:doc:`unit_channel`)
     - ``symbol 4: 46 words, first difference at word 1``, with 180 of the
       360 signs of that packet wrong
   * - bit 2 of the gap timer's decrement inverted (release 1.6)
     - ``search_gap`` of the control unit bench (:doc:`unit_control`)
     - ``1 restarts after 439 empty cycles, 0 expected``
   * - the reference floor's test inverted (release 1.6, of the upper
       estimate bits; made on the 16-bit level since release 1.7)
     - ``first_weak`` of the channel unit bench (:doc:`unit_channel`)
     - ``symbol 1: 46 words, first difference at word 1``
   * - the level rise no longer sets the lower channel unit's reseed flag
       (release 1.7)
     - ``first_noise`` of the channel unit bench
     - ``symbol 1: 46 words, first difference at word 1``, and on every
       later symbol
   * - the lower channel unit's floor flag stuck at 1 at its tracker
       (release 1.7)
     - ``weak_middle`` of the channel unit bench
     - ``symbol 3: 46 words, first difference at word 1``
   * - the FFT engine's ``clock_request`` stuck at 1
     - the FFT unit bench (:doc:`unit_fft`)
     - ``clock still asked for two edges after load N`` on every load with a
       gap
   * - the FFT engine's hold of four edges cut to two
     - the FFT unit bench
     - bins that never return, in five cases
   * - the shared engine's ``clock_request`` stuck at 1
     - the FFT unit bench, shared engine
     - ``clock still asked for 5 cycles after the reader is done``, in
       every case
   * - the shared engine's hold of four edges cut to two
     - the FFT unit bench, shared engine
     - the last two upper bins never return in each pair read without gaps,
       and ``bin_valid`` stays high while the clock is stopped
   * - the upper splitter's gate closed on the edge that returns the
       engine's last read after an early exit
     - the splitter unit bench (:doc:`unit_splitter`), fourth hold
     - ``window position 423 reads 4e781b50, narrow sample 1912 was
       e406dcec``
   * - ``u_fe_rx.beat_count[3]`` stuck at 0 in the misplaced strobe
     - ``errors`` of the input path bench, with a strobe on beat 8
     - ``4 framing errors counted, 5 expected``
   * - ``~leave_decode`` stuck at 1 in ``u_control.decode``
     - the receiver control bench (:doc:`unit_control`), unchanged
     - ``decode still high``, and ``clear_gated`` one cycle early in four
       tests
   * - ``u_output.u_tracker.lower_open`` set by a clear
     - ``truncation`` of the output port bench, with a decoder reset after
       a clear
     - ``header 60000005, expected sideband 0 symbol 5``, and the lower
       packet of symbol 5 never arrives
   * - bit 7 of the scaled soft value stuck at 0 in its upper limit
     - ``fading_offset_slips`` of the channel unit bench, unchanged
     - ``symbol 0: 46 words, first difference at word 30``
   * - ``u_frame.u_fe_reset_sync.q`` never reset
     - ``reset_state`` in ``scripts/mutant_tests.py``, frame capture alone
       with its clock stopped through a core reset
     - ``fe_reset_seen 1 on core edge 1 after the core reset, with rst_fe_n
       held``
   * - ``~test_mode`` stuck at 1 in the 256x32 wrapper's ``read_pending``
     - ``test_mode`` of the new SRAM wrapper bench (``scripts/unit_sram.py``)
     - ``256x32 read data 00000000 changed in test mode``
   * - ``queue_count`` of both channel units kept at ``clear_gated``
     - top-level run ``fe_reset_stall``
     - ``decision header 77779999 has bits set in [28:16]`` just after the
       truncated trailer, then ``decision packet runs past 45 payload words``
   * - ``u_chan_lower.queue_count`` kept at ``clear_gated``
     - top-level run ``fe_reset_stall``
     - as above
   * - ``u_chan_upper.queue_count`` kept at ``clear_gated``, one FFT engine
     - top-level run ``fe_reset_stall_upper`` with one engine
     - ``decision packet for symbol 3 sideband 0 follows symbol 2 sideband
       0``, then ``first decision packets after rst_dec_n: lower 2, lower 3,
       upper 3``
   * - ``u_chan_upper.queue_count`` kept at ``clear_gated``, two FFT engines
     - top-level run ``fe_reset_stall_upper``
     - as above

The top-level bench misses the first four for these reasons. The counter
needs 63,488 framing errors before the mutant shows. The reset catch without
its reset raises ``fe_reset_seen`` one core edge later, which the ports show
only through a frame that completes one to two core cycles before
``rst_fe_n`` falls, and the bench accepts either outcome for such a frame
(Requests at a reset edge). The reliability step changes a soft value only
after missed decisions on the upper sideband have been tracked for some
symbols. The unit bench first sees it in the fifth symbol of a 14 dB
multipath case, and no top-level case has that much noise and that many
decoded symbols. The registers behind the symbol gate take their inputs half
a cycle early, which a simulation without delays shows only when the inputs
change after the falling edge. Inside the design they come from rising-edge
registers, so only the unit bench's late inputs show it.

The ``steep`` flag is set by a steep symbol or a level rise, read in the
second pass and cleared when a symbol starts. A symbol with sidebands after
one that left history loads the flag again from its frequency angle. A symbol
without sidebands leaves no history, and the next symbol with sidebands
measures only its phase, so without the clear it keeps the flag of the last
symbol before the fade. In ``steep_weak`` the third symbol is steep
(a quarter-turn phase jump) and the fourth carries no sidebands. The mutant
equalizes the fifth by interpolation between its references instead of with
the stored estimates, every payload word of that packet differs from the
model, and the later packets match again. The twelve runs of the top-level
bench do not catch it, so the sign-off command still lists it as a survivor.

The rows from ``u_fe_rx.beat_count[3]`` on are the survivors of a second
draw, ``signoff run signoff/pennon_ofdm_one_engine.toml -j 4 --only mutants
--seed 2`` on commit 3f19a13 (RTL of 3e99360). It failed its bar with 25 of
30 caught over all modules (at least 85%) and 19 of 20 in control logic,
with three more proved equivalent and one set aside. All six survivors lie
in logic that both configurations share. The top-level bench misses the
four that a unit test now catches for these reasons. No case has a strobe
on beat 8. The decode output falls one cycle late, which none of the twelve
runs shows at the ports. No case resets the decoder
between a clear and the next header. The soft value differs only when its
scaled value is 128 to 135 (or the same above 384), where it gives 0
instead of 7.

``u_frame.u_fe_reset_sync`` passes the front end's reset, once
``u_fe_reset_catch`` has caught it on the core clock, to the stretch count.
Both run on ``clk_core_free``, not on ``clk_fe``, so the stop of ``clk_fe``
in ``fe_stop`` does not reach them. Without its reset, ``q`` differs from
the RTL only from the assertion of the unit's reset until the next core edge,
at which it loads the first stage, held at 1 by the same reset. Its only
load, the stretch count, is held by that reset meanwhile. With functional
clocks the unit's reset comes from the core reset synchronizer, which
releases it on the second core edge after ``rst_core_n`` rises, so that edge
always comes, even if ``clk_core`` stood still during the reset, and no
output of the block can differ. No top-level run can therefore catch it.

The unit can see a reset with no clock edge in test mode, where the reset
synchronizers are bypassed and the scan clock may stand still, and the
specification asks that a core reset return every core unit to its reset
state, registers included. The test ``reset_state`` in
``scripts/mutant_tests.py`` holds frame capture alone to that. With
``rst_fe_n`` held and seen, the unit gets a core reset while its clock is
stopped. After the release the front end's reset must be seen again through
both synchronizer stages, so ``fe_reset_seen`` must be low on the first two
core edges and high from the third. The toggle flip that follows the front
end's release must then be dropped, and the next frame taken. The test
passes on the RTL and fails on the mutant with ``fe_reset_seen 1 on core
edge 1 after the core reset, with rst_fe_n held``. A copy of the test that
left the clock running through the reset, made for this and not kept,
printed the same lines on the RTL and on the mutant, as the reasoning above
expects.

The wrapper's ``read_pending`` differs only while
``test_mode`` is high, which no top-level case runs with functional clocks.
The SRAM wrapper bench (``scripts/unit_sram.py``, part of ``make unit``)
writes and reads both wrappers, and in its ``test_mode`` case requires that
a read in test mode leaves the read registers as they were, that port 1
returns nothing and that a write in test mode does not reach the macro.
The specification asks that test mode hold every chip select off, so the
wrappers must not take read data then. It fails on the mutant.
