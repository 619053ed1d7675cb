Bench time
==========

The sign-off command builds the top-level bench in Verilator once and then
starts its twelve runs, four at a time. It notes when the runs' processor
time adds up to more than 40 s, because the gate-level and mutant checks run
them again for every netlist, start and mutant. At commit 07b8542 it
reported this:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 41 s
           note: the runs took 163 s in all; over 40 s makes gatesim and mutants slow

Where the time goes
-------------------

The parts were measured on the bench of commit 07b8542, built with the
command's own Verilator options, on the shared machine while a layout flow
ran beside it.

.. list-table::
   :header-rows: 1

   * - Part
     - Measured
   * - Simulator build
     - 2.1 to 2.8 s to convert and 13.7 to 16.6 s to compile with four jobs,
       once for each check
   * - Port checks and model comparison
     - ``workload`` with the decoder-port monitor and every compare taken
       out used 10.8 and 11.0 s of processor time, against 11.5 and 10.4 s
       with them, so no difference shows above the noise
   * - Symbols per run
     - ``workload`` spent 1.4 and 1.2 s on each symbol of frames in search
       and 2.8 to 3.1 s on each decoded symbol. Every run sends three symbols
       of frames (8.7 ms) before its first decision, and the cases hold 4 to 8
       symbols, 67 in all.
   * - Profile of ``workload``
     - the scheduler's trigger evaluation 10.4%, the active region 15%, the
       delay queue, coroutine resumes and their heap about 18%, the register
       updates 4.3%

The profile shows that the time goes into simulator time steps rather than
into logic. Two sources of time steps check nothing:

* Each SRAM model dropped its read data with ``dout0 <= #1 'x`` after every
  rising edge of its clock. That gives eight macros a time step of their own
  1 ns after every core edge, and a heap entry for each delayed assignment.
* ``clk_scan`` ran at 40 ns for the whole run. Its edges never meet the
  core's, so it adds a time step every 20 ns, and while ``test_mode`` is low
  it reaches nothing but the scan inputs of the three root muxes.

Fix
---

The SRAM models now drop read data at the next falling edge without a read.
The macro drops it 1 ns after the next rising edge, and no register that
samples on a rising edge can tell the two apart. ``clk_scan`` runs for the
first 50 us of every run, through the resets and the first frames, and then
stays low. Sign-off still measures its period (1,249 periods of 40.0 ns in
each run). Each change was measured alone on ``workload`` (processor time, four
runs at once, two rounds):

.. list-table::
   :header-rows: 1

   * - Bench
     - ``workload``, s
   * - commit 07b8542
     - 11.8, 12.1
   * - SRAM models only
     - 8.8, 9.5
   * - scan clock only
     - 10.2, 10.4
   * - both (commit e374b36)
     - 7.3, 7.5

On the bench of commit e374b36 ``workload`` spends 1.1 and 1.0 s on its
search symbols and 1.7 s on each decoded symbol. All twelve runs print the
same number of checks, the same latencies, truncations and figures as before,
with no error.

Before and after
----------------

Processor time of each run in the sign-off command, from two runs of
``signoff run signoff/pennon_ofdm.toml --only bench`` taken one after the
other, on commit e374b36 and on a copy of commit 07b8542:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Before, s
     - After, s
   * - ``workload``
     - 15 ms
     - 11.6
     - 7.7
   * - ``offset``
     - 21 ms
     - 14.3
     - 10.2
   * - ``drift_plus``
     - 12 ms
     - 7.2
     - 6.0
   * - ``drift_minus``
     - 12 ms
     - 8.9
     - 5.1
   * - ``framing``
     - 12 ms
     - 6.7
     - 6.0
   * - ``fe_stop``
     - 21 ms
     - 14.0
     - 8.2
   * - ``mode_change``
     - 18 ms
     - 12.9
     - 8.5
   * - ``config_status``
     - 18 ms
     - 10.3
     - 7.5
   * - ``backpressure``
     - 12 ms
     - 9.3
     - 5.7
   * - ``reset_fe``
     - 21 ms
     - 11.9
     - 8.0
   * - ``reset_core``
     - 23 ms
     - 12.3
     - 9.3
   * - ``reset_dec``
     - 15 ms
     - 8.5
     - 6.4
   * - all twelve
     - 200 ms
     - 128
     - 88

Over four runs of the check before and three after, on the same loaded
machine, the command's sum was 128 to 163 s before and 77 to 90 s after.
Paired runs taken one after the other gave 132, 128 and 135 s before against
77, 88 and 90 s after.

The mutant check repeats the runs for every mutant. The sign-off checks of
continuous integration (``--only lock,design,bench,mutants,coverage``), run
once on each commit, one after the other on the loaded machine:

.. list-table::
   :header-rows: 1

   * - Check
     - Commit 07b8542
     - Commit e374b36
   * - bench, sum of the runs
     - 153 s
     - 96 s
   * - coverage
     - 79 s
     - 89 s
   * - mutants
     - 672 s
     - 548 s
   * - all five checks, wall clock
     - 11 min 13 s
     - 9 min 10 s
   * - all five checks, processor time
     - 93 min
     - 69 min

Both gave the same mutant verdicts. The mutant check also builds the mutated
design and tries its equivalence proofs, which this change does not touch, so
it gains less than the bench. Coverage, which makes each run once in an
instrumented build, took 10 s longer after the change. That was not looked
into.

What is left
------------

The sum stays above the command's 40 s:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 28 s
           note: the runs took 77 s in all; over 40 s makes gatesim and mutants slow

What remains is the design's own simulation of 67 symbols, of which 36 pass
before the first decision of their run, because every run starts with an
acquisition. Meeting 40 s would take fewer runs or shorter cases. Every
case's length is set by what its run must show, so that is not done.

Not checked here: the gate-level check (``gatesim``) was not run, because it
needs the netlists of the layout flow. The netlists keep every SRAM read
behind the wrappers' rising-edge registers, as the RTL does, so the model
change should not alter them, but no run has shown it. The power check takes
its activity from ``workload``, and the SRAM outputs now change on other
edges than before, so the macros' output nets toggle differently. Power was
not measured again.
