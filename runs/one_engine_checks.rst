Checks of the one-engine derivative
===================================

The derivative ``pennon_ofdm_one_engine`` is the block's RTL with the define
``PENNON_FFT_ENGINES`` = 1, which sets the default of ``FFT_ENGINES``. The
bench reads the same define for its own expectations and never overrides the
parameter. Against the bench of release 1.2 (commit 9c82387) the only change
is the instance of ``pennon_ofdm``. Every run, check, bound and watchdog is as
before, and the SRAM models and the twelve cases equal the locked copies.

The figures below are from the RTL of commit 3e99360, which keeps the upper
splitter's burst gate open for the edge that returns the engine's last
buffer read (design review D1). It holds the three gates of the upper
splitter from f87a3c1 (queue, accumulators, sample registers) and the bin tags
that shift only with reads in flight. No later commit up to d8af28e changes
the RTL, the benches or the cases. Each command wrote into a work folder of its
own outside the checkout, shown as ``OUT``. The same commands were first run
on f87a3c1 and gave the same counts, except where this record says so and
for the one register that D1 adds behind the burst gate.

Bench
-----

.. list-table::
   :header-rows: 1

   * - Command, checkout
     - Result
     - Time
   * - ``signoff run signoff/pennon_ofdm_one_engine.toml -j 4 --only
       lock,design,bench,mutants,coverage --out OUT/so_oe2``, 8bc79e6
     - bench PASS, 18 of 18 items, 12 of 12 runs, latency 5,343 cycles
     - 67 s of runs
   * - ``make one-engine BUILD=OUT``, 24ac1ea
     - 14 passed, 0 failed, latency 4,839, 4,904 and 5,343 cycles
     - 63 s

The long stall of ``backpressure`` gave ``symbol 2 truncated and missing,
symbol 3 whole and whole``, the 1,200-cycle stall lost nothing and the
3,200-cycle stall lost the upper packet of symbol 2 alone, as the one-engine
rules require.

Unit benches
------------

The loop of ``make unit`` was run on ea2a39f with each script's ``--build`` in
``OUT`` (``make unit`` itself writes into ``build/unit``), with the bench
changes of this record. It took 196 s.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``unit_canceller.py``, ``unit_channel.py``, ``unit_config.py``,
       ``unit_control.py``, ``unit_input.py``, ``unit_output.py``
     - 15, 10, 3, 6, 7 and 8 passed, 0 failed
   * - ``unit_correlator.py``
     - 99,053 passed, 0 failed
   * - ``unit_fft.py``
     - dedicated engine 15 of 15 cases, shared engine 16 of 16
   * - ``unit_splitter.py``
     - 15,664 passed, 0 failed, the holding splitter's windows read twice
       and given up twice in each of ``random`` and ``prefix_peak``

The shared engine's upper bins were ready 2,573 cycles after ``lower_done``
in all fourteen pairs, with 512 source reads in 522 ``source_active``
cycles and one ``source_done``. The holding splitter gave its windows up
when the fourteenth sample joined the queue.

Two gaps were found and closed in the benches:

* The shared engine's bench raised ``lower_done`` and ``upper_done`` only
  once every bin had returned, so the engine's hold of four edges after the
  reads was never needed. A copy with the hold cut to two passed all 16
  shared cases. The channel units raise ``bins_done`` with their last reads
  in flight, so the bench now raises the flags right after its last request
  and tags each request with its sideband. The copy then failed 14 of the 16
  shared cases, because the last two upper bins of each pair read without
  gaps never returned and ``bin_valid`` stayed high while the clock was
  stopped.
* The splitter bench never ended a read early, so the fix of design review D1
  had no unit test. A fourth hold now stops its read as an engine clear does:
  ``source_active`` falls while the last read is still issued, between
  bursts, and that read must still return. The hold then ends when the
  splitter gives the window up. It passed after 354 reads in ``random`` and
  341 in ``prefix_peak``. With the D1 term taken out of the gate's enable,
  the bench stopped on ``window position 423 reads 4e781b50, narrow sample
  1912 was e406dcec``.

Clock gate check
----------------

The derivative's check forced the upper splitter's three gates under
``HOLD`` to their input clock, so that each of their registers was judged as
a root gate's:

.. code-block:: text

   python3 scripts/gate_check.py --design design_one_engine.json --build OUT/gate_oe2 --jobs 3 \
     --revision HEAD --force u_split_upper.g_hold.u_queue_gate \
     --force u_split_upper.g_accumulator_gate.u_accumulator_gate --force u_split_upper.g_sample_gate.u_sample_gate

On 8bc79e6 (RTL digest 3014aca1d8d7) it found 20 gates (the elaborated
netlist has no ``u_gate_fft1``), took the state enables ``gate_canceller``,
``gate_channel`` and ``gate_fft[0]`` from the netlist, and gave 34 passed, 0
failed in 125 s, every run with ``BENCH PASS`` and no violating edge. The
block's check (``--design design.json``) gave 32 passed, 0 failed in 84 s,
with the closed-edge counts and duties of release 1.2 to the last digit.

.. list-table::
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
   * - ``g_hold.u_queue_gate``, forced
     - 535
     - 0
     - 16,153,531
     - 0.23%
     - 0.23%
     - 0
   * - ``g_accumulator_gate.u_accumulator_gate``, forced
     - 264
     - 0
     - 15,038,642
     - 7.15%
     - 7.27%
     - 0
   * - ``g_sample_gate.u_sample_gate``, forced
     - 120
     - 0
     - 16,045,943
     - 0.89%
     - 0.91%
     - 0
   * - ``u_split_upper.u_gate``, selects only
     - 354
     - 2
     - 13,154,768
     - 18.88%
     - 19.36%
     - 0

With ``u_split_upper.u_gate`` forced as well, the check on 24ac1ea also gave
34 passed, 0 failed (95 s), so in these runs the burst gate removes no edge
that one of its registers needs either. The same four gates forced on the RTL
of f87a3c1 failed in ``reset_fe``, which is the fault that D1 fixed:

.. code-block:: text

   gate u_split_upper.u_gate (registers and macros): FAIL (1 violations, 2 registers or macro ports)
       u_split_upper.u_buffer.g_read1.read1_pending: 1 closed edges in 1 run, first in reset_fe at 11593.067 us
       u_split_upper.u_buffer.read1_data: 1 closed edges in 1 run, first in reset_fe at 11593.067 us

With only the three gates forced, f87a3c1 passed 34 of 34, because the
burst gate was then judged by its buffer selects alone. The bin tags behind
``fft0`` and the read port of the upper buffer, which failed in the first
runs of the work tree, pass on both commits.

The forced runs were seen to fail on bad input. Each of these changes to one
gate's enable, with the three gates forced and the ``workload`` run alone,
failed that gate on 24ac1ea while the bench passed, because the forced
registers still got every edge:

.. list-table::
   :header-rows: 1

   * - ``--mutate``
     - Result
   * - ``delay:sideband_splitter.u_queue_gate``
     - 2,739 violations, first ``write_address`` at 10.218 us
   * - ``hole:sideband_splitter.u_accumulator_gate``
     - 10,138 violations on all eight accumulators
   * - ``delay:sideband_splitter.u_sample_gate``
     - 10,825 violations on ``phase``, ``angle``, ``sample_i`` and four more

A forced run shows that, for the stimulus of the twelve runs, none of the
forced gates ever removes an edge at which one of its registers or queue
words would take a new value. The registers therefore follow the same values
with the gates as with a free clock, and the gates only save power. It does
not prove this for every input, since it is a simulation and not a proof.
It runs with ``scan_en`` low, so the gates' test enables are not exercised,
and it has no delays, so the gates' latch timing in the layout is not
checked.

Coverage and mutants
--------------------

The derivative's sign-off above and the same command on the block's
configuration (``signoff/pennon_ofdm.toml``, ``--out OUT/so_block2``, e129d18)
gave PASS for lock, design, bench, coverage and mutants:

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative, 8bc79e6
     - Block, e129d18
   * - lines
     - 98.03% (2,731 of 2,786)
     - 98.18% (2,640 of 2,689)
   * - branches
     - 97.60% (1,833 of 1,878)
     - 97.75% (1,777 of 1,818)
   * - mutants, ``all`` (at least 85%)
     - 26 of 30 caught, one more proved equivalent
     - 26 of 30 caught, one more proved equivalent
   * - mutants, ``control`` (at least 70%)
     - 19 of 20 caught
     - 19 of 20 caught
   * - time of the mutants, 4 threads
     - 855 s
     - 799 s

On f87a3c1 the derivative drew the same mutants with the same verdicts, and
gave 98.02% of lines and 97.60% of branches. The block's run on 2f8c37e gave
the same figures as on e129d18. The derivative's five survivors are the
block's, listed with their unit tests in the Verification page (Coverage and
mutants):

.. code-block:: text

   survivor 2 (all): rtl/config_regs.sv:155: bit 11 of a constant inverted in 'frame_errors != 16'hFFFF'
   survivor 14 (all): rtl/reset_sync.sv:14: u_frame.u_fe_reset_catch.stage2 is never reset
   survivor 16 (all): rtl/channel_tracker.sv:421: u_chan_upper.u_tracker.reliability_step[1] stuck at 0
   survivor 22 (all): rtl/clock_gate.sv:10: u_correlator.u_line.u_gate.clk inverted at pin CLK of u_output.u_symbol_gate.u_cell
   survivor 105 (control): rtl/channel_unit.sv:245: the arm 'if (start) begin' is never taken, in the logic of u_chan_upper.steep

The equivalent mutant is ``u_canceller.step[4]`` stuck at 1 in the
canceller's operand select. No survivor lies in logic that only the
derivative has, so none needed a new test. Two drawn mutants landed there,
and the bench caught both: ``clear || load_valid`` stuck at 1 in the shared
engine's ``second`` and ``waiting`` (number 6), and ``!enqueue`` inverted in
the holding splitter's ``port_write`` (number 90).

Of the derivative's own code, the twelve runs leave three branches of
``fft_engine`` unreached, all on ``lose_second`` (lines 177, 192 and 255),
which ends the engine's wait when the splitter has given the window up before
the lower channel unit is done. The FFT unit bench reaches them in its case
``upper window given up``. The other miss is the else of the reset guard
around the holding splitter's assertions (line 446).

``make mutant-tests BUILD=OUT`` on the RTL of f87a3c1 gave ``7 of 7 mutants as
expected, 0 tests failing on the RTL`` in 298 s: the four survivors with
tests fail them, the ``steep`` survivor passes every case of the channel unit
bench, and the FFT engine's two clock-request mutants fail the FFT bench.
Three rows were added for the bench changes above: the two request mutants
on the shared engine alone (``unit_fft.py --setting shared``) and the D1 term
taken out of the splitter's gate. On 24ac1ea the script gave ``10 of 10
mutants as expected, 0 tests failing on the RTL`` in 306 s, and with the six
rows of the second draw below, on 3f19a13, ``16 of 16`` in 446 s.

A second draw
-------------

Because the first draw put only two mutants in the derivative's own logic,
a second one was made on 3f19a13:

.. code-block:: text

   signoff run signoff/pennon_ofdm_one_engine.toml -j 4 --only mutants --seed 2 --out OUT/so_oe_seed2
   FAIL  mutants      1 of 2 items passed, 975 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Control logic passed with 19 of 20 caught, three more proved equivalent and
one set aside. Two mutants landed in logic that only the derivative has,
the shared engine's ``source_stage`` into ``data_source`` (number 5) and the
upper buffer's ``read1_pending`` (number 12), and three more in the shared
engine's and upper splitter's common code. The bench caught all five. The six
survivors all lie in logic that both configurations share:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - 4: ``u_fe_rx.beat_count[3]`` stuck at 0 in the misplaced strobe
     - ``errors`` of the input path bench now sends a strobe on beat 8:
       ``4 framing errors counted, 5 expected`` on the mutant
   * - 10: ``~leave_decode`` stuck at 1 in ``u_control.decode``
     - the receiver control bench already fails: ``decode still high``
   * - 11: ``u_output.u_tracker.lower_open`` set by a clear
     - ``truncation`` of the output port bench now resets the decoder after
       a clear: ``header 60000005, expected sideband 0 symbol 5``
   * - 1: ``soft_rounded[7]`` stuck at 0 in the soft value's upper limit
     - ``fading_offset_slips`` of the channel unit bench already fails:
       ``symbol 0: 46 words, first difference at word 30``
   * - 28: ``u_frame.u_fe_reset_sync.q`` never reset
     - miss: its only load shares its reset, so no output should differ with
       functional clocks (reasoned from the RTL, not proved)
   * - 113: ``~test_mode`` stuck at 1 in the 256x32 wrapper's
       ``read_pending``
     - miss on commit 3f19a13, where no bench ran ``test_mode`` high with
       functional clocks. The SRAM wrapper bench added after this record
       (``scripts/unit_sram.py``, case ``test_mode``) fails on it:
       ``256x32 read data 00000000 changed in test mode``

The reason for the remaining miss is in the Verification page (Coverage and
mutants). All six are rows of ``scripts/mutant_tests.py``, the miss with the
outcome ``not caught``. The bar of 85% is not met by this draw,
and the block's configuration was not drawn with ``--seed 2``.

Not run
-------

* Gate-level simulation, equivalence and the scan shift simulation of the
  derivative's netlists are outside this record.
* The ``steep`` survivor and the two misses of the second draw stay listed.
  The ``steep`` clear is redundant, so no output depends on it.
