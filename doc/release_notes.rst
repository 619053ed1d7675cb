Release notes
=============

Since release 1.7
-----------------

Changes on the main branch after the tag ``v1.7``, in no release yet. The
RTL, the constraints and the flow are those of release 1.7, so its layouts
and sign-off figures stand.

* Two top-level runs, ``fe_reset_stall`` and ``fe_reset_stall_upper``, run
  in ``make gate-check`` beside the others, on the frames of
  ``reset_transform``. Each holds ``dec_ready`` low in a decision packet
  and pulses ``rst_fe_n`` during that stall, so that the forced exit clears
  a channel unit with words in its queue. The packet must end with a
  truncated trailer and nothing of it may follow. While the receiver then
  searches, ``rst_dec_n`` pulses, and the new acquisition must give lower
  2, upper 2, lower 3 and upper 3, each whole. They catch a clear that
  leaves the queue's count as it was.
* ``make mutant-tests`` has four rows for that fault, each caught: in the
  module and in the lower unit (by ``fe_reset_stall``), and in the upper
  unit alone with one and with two FFT engines (by
  ``fe_reset_stall_upper``; :doc:`verification`, Front-end reset in a
  decoder stall).

Release 1.7
-----------

Release 1.7 is the tag ``v1.7``. It repairs one RTL fault of the channel
unit (design review T10) in both configurations: a faded window in noise
that seeds the store no longer holds the decisions wrong. Both release runs
were made on commit 7867f71 (``runs/release_run_1_7.rst``). The commits
after it add only documents, run records and the figures that the release
runs produced.

Sign-off
~~~~~~~~

Both configurations were laid out once from synthesis on the sources of
commit 35755bd (``runs/layout_1_7.rst``), and a recording run of each layout
(the sign-off checks that give the recorded figures, with ``--record``)
wrote its figures to ``runs/signoff.csv``. Each configuration was then
rebuilt from a clean clone of commit 7867f71 beside the locked limits with
an empty build folder, and ``make signoff SIGNOFF_FLAGS=--release`` ran the
whole sign-off with the release bars and the project's own checks. Each
gave SIGNOFF PASS with the release bars (30 checks, ``lock`` and ``record``
among them) on the same routed DEF as its recording run, and every own check
passed, ``make reset-report`` included.

What changed in the RTL
~~~~~~~~~~~~~~~~~~~~~~~

* T10: a channel unit keeps the reference level L of the symbol that seeded
  its store, the first after clear or a steep one. A later symbol with
  sidebands and at least twice that L is equalized as the first symbol after
  clear, makes no frequency update and becomes the new seed. A first decoded
  window of noise alone, or a steep symbol of noise inside a fade, therefore
  no longer holds the decisions wrong. The level is now kept in 16 bits in
  place of a 6-bit sum and a flag.

The expected words of every committed case are unchanged.

What else changed since release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Two top-level runs, ``first_fade_noise`` and ``middle_fade_noise``, run in
  ``make gate-check`` beside the others, on the specification's hybrid
  signal with noise through the fade. Both fail on release 1.6.
* The channel unit bench has the cases ``first_noise``, ``steep_noise`` and
  ``steep_weak``, and the model's self-test ``fade_first_window_noise``.
  ``steep_weak`` catches the ``steep`` flag mutant, which no test caught
  before.
* The signal generator takes the host level, the sideband level and a noise
  rms, and ``scripts/fade_survey.py`` counts the sign errors after a fade
  over many seeds, for the repository's channel model or another.
* ``make mutant-tests`` has rows for the two new survivors of the 1.7 draw.

Known limits
~~~~~~~~~~~~

* The runs beside the twelve are not among the sign-off command's bench
  runs, which it limits to twelve (``signoff/pending``).
* Samples that the front end loses while its frames keep coming less than
  440 cycles apart are seen only by the correlator's rule that a peak more
  than 16 samples away starts a new period.
* A seed of noise is kept when the sidebands that follow it are less than
  6 dB above the noise. After a fade of two symbols in noise the signs can
  take up to three symbols to come right, with at most 9 of 360 wrong in a
  packet in the model's survey.
* A steep symbol of noise moves ``fine_step`` by up to a quarter turn a
  symbol, and the frequency loop takes some symbols to remove it. No sign
  error came of it in the model's runs, which were all at 19 dB or more.
* ``first_fade_noise`` and ``middle_fade_noise`` use one draw of noise each.
* The derivative's ``clk_scan`` insertion delay at ss is 3.467 ns, 33 ps
  inside the limit, on a register of its upper channel unit.
* ``make one-engine`` in continuous integration does not run the runs
  beside the twelve. ``make gate-check CONFIG=pennon_ofdm_one_engine`` runs
  them with one engine.
* A core reset clears the channel units at once, so a word offered in that
  instant can reach the FIFO or not, at the end of a packet that is lost
  anyway.
* A clean signal passes the correlator's search test from about 250 LSB rms
  per sideband, 16 dB below the nominal level.
* The layout constraints keep a stale ``clk_scan`` input delay on
  ``test_mode`` and ``scan_en`` after the tree, and the hold repair puts
  delay cells on the reset nets for it (``runs/reset_distribution.rst``).
* The metal-only trial patches name the 1.4 release layout and run at
  commit 9c6ab22 only, and the output port gate trial at commit 65eab1a.
* The SRAM macros have only a typical timing view and an assumed power, so
  every figure through them is an estimate.
* The reseed flag's clear, a survivor of the 1.7 draw, cannot change an
  output, and the sign-off command lists it with the other survivors that
  only unit tests catch.
* The abstract's join to a chip grid, the timing models in a chip-level
  timing run and the hand-off netlist in simulation were not tried, for
  either configuration.

Release 1.6
-----------

Release 1.6 is the tag ``v1.6``. It repairs two RTL faults (design review
T8 and T9) in both configurations, adds clock gates to the splitters so that
the block's idle ratio meets the limit, and gives the block's channel gate a
trunk buffer of its own. Both release runs were made on commit 4637117
(``runs/release_run_1_6.rst``). The commits after it add only documents,
run records and the figures that the release runs produced.

Sign-off
~~~~~~~~

Both configurations were laid out once from the sources of commit 751a22c
(``runs/layout_1_6.rst``), and a recording run of each layout (the sign-off
checks that give the recorded figures, with ``--record``) wrote its figures
to ``runs/signoff.csv``. A first release run of the block, on commit
6a18b36, failed the mutant bar (25 of 30 caught), and the bench's
``config_status`` run then gained the ``FRAME_ERRORS`` saturation read that
catches a 26th. Each configuration was then rebuilt from a
clean clone of commit 4637117 beside the locked limits with an empty
build folder, and ``make signoff SIGNOFF_FLAGS=--release`` ran the whole
sign-off with the release bars and the project's own checks. The block gave SIGNOFF PASS with the
release bars (30 checks, ``lock`` and ``record`` among them) on the same
routed DEF as its recording run, and every own check passed.
The derivative gave SIGNOFF
PASS with the release bars (30 checks) on the same routed DEF as its
recording run, and every own check passed.

What changed in the RTL
~~~~~~~~~~~~~~~~~~~~~~~

* T8: in idle and search, 440 core cycles without a frame after a taken
  frame restart the correlator's acquisition, as a front-end reset does, so
  samples lost to a stop of ``clk_fe`` never join an acquisition average.
  Decode keeps its frame timeout.
* T9: a channel unit takes a symbol whose references sum to less than 64 in
  abs(Re E) + abs(Im E) as one without sidebands. It gives zero soft
  values, leaves the store, the frequency loop and the history as they are,
  so the next symbol with sidebands decodes right, also when the fade falls
  on the first decoded window.
* Every splitter clocks its accumulators and its sample registers behind
  their own gates (``u_accumulator_gate``, ``u_sample_gate``), as the
  derivative's upper splitter already did. The registers take the same
  values on every edge.

The expected words of ``noise_fade`` and ``sideband_return`` were
regenerated from the corrected model: the weak symbols of their fades no
longer move ``fine_step``. The twelve cases of the sign-off bench are
unchanged.

What else changed since release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Six top-level runs, ``search_gap_decision``, ``search_gap_average``,
  ``search_gap_skipped``, ``search_gap_period``, ``search_gap_wrap`` and
  ``first_fade``, run in ``make gate-check`` beside the others. The bench
  judges every packet of them by its transmitted symbol, and the first
  lower header of the ``search_gap`` runs against 1,500 core cycles.
* ``make gate-check`` forces the splitters' accumulator and sample gates to
  the free clock in both configurations.
* The bench's ``config_status`` run ends with 65,600 framing errors and a
  read of ``FRAME_ERRORS``, which must have saturated at 0xFFFF.
  ``make mutant-tests`` runs its tests in an absolute build folder, so its
  frame-capture reset bench builds again.
* The block's channel gate has a trunk buffer of its own
  (``CTS_TRUNK_ALONE``), because with the splitters' new gates on the trunk
  its branch reached 3.526 ns against the 3.5 ns limit.
* The integration notes give no insertion delay of their own and point to
  the figures pages, which give the late arrivals on the release layouts.

Known limits
~~~~~~~~~~~~

* The runs beside the twelve are not among the sign-off command's bench
  runs, which it limits to twelve (``signoff/pending``).
* Samples that the front end loses while its frames keep coming less than
  440 cycles apart are seen only by the correlator's rule that a peak more
  than 16 samples away starts a new period.
* A channel unit cannot tell noise from signal above its floor, so a first
  window of noise alone at about 90 LSB rms a sideband or more still seeds
  the store.
* ``make one-engine`` in continuous integration does not run the runs
  beside the twelve. ``make gate-check CONFIG=pennon_ofdm_one_engine`` runs
  them with one engine, and passed all 23 runs on the release sources.
* ``sideband_return`` fails on 1.4 only through T2, and the generator does
  not reproduce the early grid of T3's first input, which the correlator's
  unit case ``jump`` tests.
* A core reset clears the channel units at once, so a word offered in that
  instant can reach the FIFO or not, at the end of a packet that is lost
  anyway.
* A clean signal passes the correlator's search test from about 250 LSB rms
  per sideband, 16 dB below the nominal level.
* The layout constraints keep a stale ``clk_scan`` input delay on
  ``test_mode`` and ``scan_en`` after the tree, and the hold repair puts
  delay cells on the reset nets for it (``runs/reset_distribution.rst``).
* The metal-only trial patches name the 1.4 release layout and run at
  commit 9c6ab22 only.
* The SRAM macros have only a typical timing view and an assumed power, so
  every figure through them is an estimate.
* The upper channel unit's ``steep`` flag mutant survives every test.
* The abstract's join to a chip grid, the timing models in a chip-level
  timing run and the hand-off netlist in simulation were not tried, for
  either configuration.

Release 1.5
-----------

Release 1.5 is the tag ``v1.5``. It repairs seven RTL
faults (design review T1 to T7) in both configurations and changes the clock
tree stage and the clock report. Both release runs were made on commit
cfc066d (``runs/release_run_1_5.rst``). The commits after it add only
documents, run records and the figures that the release runs produced.

Sign-off
~~~~~~~~

Each configuration's whole sign-off with ``--record`` gave SIGNOFF PASS
(29 checks) on the layouts of the sources of commit e53a3a1, and its figures
are in ``runs/signoff.csv`` (commit cfc066d, ``runs/signoff_1_5.rst``). Each configuration
was then rebuilt from a clean clone of commit cfc066d beside the
locked limits with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--release`` ran the whole sign-off with the release bars and
the project's own checks (``runs/release_run_1_5.rst``). Both gave SIGNOFF
PASS with the release bars (30 checks, ``lock`` and ``record`` among them)
on the same routed DEFs as the whole sign-offs. The block's own idle-ratio
check fails at ss (18.2%), which ``signoff/pending`` lists. Every other own
check of both configurations passes.

What changed in the RTL
~~~~~~~~~~~~~~~~~~~~~~~

The function at the ports changes where the 1.4 behaviour was wrong. Every
repair is in the RTL, the model and the unit pages together, and each has a
test that fails on 1.4 (design review, Faults of release 1.5).

* T1: status requests are answered after a decoder reset alone. The port no
  longer drops requests until the next decision header.
* T2: the channel units take the slip sum plus ``WINDOW_ADVANCE``, so
  ``WINDOW_ADVANCE`` 12 to 15 decode right.
* T3: in search a passing peak more than 16 samples from the period's first
  starts a new acquisition period, and while acquired it counts as failing.
  A front-end reset after a taken frame restarts the acquisition.
* T4: the correlator's pair energies are rounded up, so noise gives a
  negative metric and the loss of the sidebands in noise ends decode.
* T5 and T6: the output port takes both reset pins on ``clk_dec`` through a
  catch and a second synchronizer. The core half follows the hold on a
  ``clk_core`` edge, and the decoder outputs change on ``clk_dec`` edges
  only, except that ``rst_dec_n`` clears them at once.
* T7: status requests queue while the port is held and are answered after
  the hold, so a request in the first frame after a core reset's release is
  answered. Only a core reset clears the waiting requests.

The twelve cases' expected words were regenerated from the corrected model.
Their inputs are unchanged.

What else changed since release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The clock report judges the latest late derated arrival of every clock
  and mode, and fails on an unparsed line, a missing SPEF or a tree with no
  sinks. On the 1.4 release layouts ``clk_scan`` in ``shift`` read 3.622 ns
  (block) and 3.508 ns (derivative) against 3.5 ns. The front-end scan pads
  now aim 0.25 ns short of the core's latest, a ``clkbuf_2`` buffers the
  scan pin's load, the core root mux is a ``mux2_8`` and the block's branch
  margin is 0.35 ns (``runs/insertion_delay_late.rst``).
* Four top-level bench runs beside the twelve, ``window_advance``,
  ``noise_fade``, ``sideband_return`` and ``fe_reset_search``, run in
  ``make gate-check`` with ``reset_transform``.
* The interface and integration pages state the input that the decisions
  assume, frame completion near reset edges, register bits outside a field,
  the ``WINDOW_ADVANCE`` range of each latency bound, stall lengths that
  lose nothing, the ``clk_fe`` tolerance, the front-end reset's quiet time
  and the state priority at a symbol end.

Known limits
~~~~~~~~~~~~

* The block's idle ratio at ss is 18.2% against 18% (``signoff/pending``).
  An accumulator gate in both splitters, an RTL change that this release
  did not take, is the step that would take it back (:doc:`power`).
* The runs beside the twelve are not among the sign-off command's bench
  runs, which it limits to twelve (``signoff/pending``).
* ``sideband_return`` fails on 1.4 only through T2. The project's generator
  does not reproduce the early grid of T3's first input, which the
  correlator's unit case ``jump`` tests (:doc:`verification`).
* An acquisition average across a timing jump of 9 to 16 narrow samples,
  inside the 16-sample rule, is still averaged and can land the grid up to
  8 samples late. This follows from the rule and was not simulated.
* A core reset clears the channel units at once, so a word offered in that
  instant can reach the FIFO or not, at the end of a packet that is lost
  anyway.
* A clean signal passes the correlator's search test from about 250 LSB rms
  per sideband, 16 dB below the nominal level.
* The layout constraints keep a stale ``clk_scan`` input delay on
  ``test_mode`` and ``scan_en`` after the tree, and the hold repair puts
  delay cells on the reset nets for it (``runs/reset_distribution.rst``).
* The metal-only trial patches name the 1.4 release layout and run at
  commit 9c6ab22 only.
* The SRAM macros have only a typical timing view and an assumed power, so
  every figure through them is an estimate.
* The upper channel unit's ``steep`` flag mutant survives every test.
* The abstract's join to a chip grid, the timing models in a chip-level
  timing run and the hand-off netlist in simulation were not tried, for
  either configuration.

Release 1.4
-----------

Release 1.4 is the tag ``v1.4``, on commit 20e5689. It adds spare cell
clusters to both configurations and a scripted metal-only change stage,
changes the RTL of both (design review D2), and changes the clock tree
stage. Both release runs were made on commit 9c6ab22
(``runs/release_run_1_4.rst``). The commits after it add only documents,
run records and the figures that the release runs produced.

Sign-off
~~~~~~~~

Each configuration's whole sign-off with ``--record`` on the flow of commit
ec80987 gave SIGNOFF PASS (29 checks), and its figures are in
``runs/signoff.csv`` (commit 9c6ab22). Each configuration was then rebuilt
from a clean clone of commit 9c6ab22 beside the locked limits with an empty
build folder, and ``make signoff SIGNOFF_FLAGS=--release`` ran the whole
sign-off with the release bars and the project's own checks
(``runs/release_run_1_4.rst``). Both gave SIGNOFF PASS with the release
bars (30 checks, ``lock`` and ``record`` among them) on the same routed
DEFs as the whole sign-offs. The block's own idle-ratio check fails at ss
(18.1%), which ``signoff/pending`` lists; every other own check of both
configurations passes.

What changed in the RTL
~~~~~~~~~~~~~~~~~~~~~~~

The FFT engine's clock hold count starts at seven after a reset instead of
four (``ResetHoldCycles`` in ``rtl/fft_engine.sv``, commit a8d0bfe). The
path from the twiddle exponent to ``result2`` is six registers deep and has
no reset. A core reset in the middle of a transform left those registers
holding the transform's values, and with four edges after the reset
``sum_i``, ``sum_q`` and ``result2`` took new values on closed edges of the
engine's root gate in the decode that followed (design review D2). No
output changed, because every transform refills the pipeline before it
writes, but the gate's proof that no register needs a closed edge did not
hold. Seven edges drain them. Both configurations change, and the block's
netlist is no longer that of release 1.2 and 1.3. Nothing else in the RTL
changed, and the function at the ports is that of release 1.3.

What else changed since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Spare cells: each configuration has one cluster (two
  ``inv_2``, two ``nand2_2``, two ``nor2_2``, an ``a21oi_2``, a ``mux2_2``,
  a ``dfrtp_1`` and a tie cell) at each 180 um of the standard-cell band and
  more over the splitters, channel units, output port and configuration
  registers: 1,125 spares in 125 clusters in the block (1.84% of the placed
  cells) and 1,161 in 129 in the derivative (2.07%), about 0.2 points of
  utilization. Their inputs are tied low, their outputs open, and they join
  no chain or tree. The plan is in the specification's
  implementation section and :doc:`floorplan`; the list of each
  configuration is ``doc/spares_pennon_ofdm.csv`` and
  ``doc/spares_pennon_ofdm_one_engine.csv``, written by the flow.
* ``make metal-eco PATCH=FILE`` changes a routed release database in metal
  only, in a flow variant of its own, and ``signoff/pennon_ofdm_metal_eco.toml``
  judges the result against the release's layout with ``frozen`` keeping the
  base layers, pins and outline (:doc:`eco`). A trial patch on the block's
  release layout moved three nets onto spare inverter pairs, and its whole
  sign-off gave SIGNOFF PASS with ``frozen`` and the equivalence checks
  among its 31 checks; the same change with new cells fails ``frozen``
  (``runs/metal_eco_trial.rst``). The trial is not released.
* The bench has a run ``reset_transform``, a core reset in mid-transform,
  which ``make gate-check`` runs beside the twelve. The sign-off command
  takes at most twelve bench runs, so it is not among the bench check's
  runs (``signoff/pending``).
* The derivative's channel gate stands beside the root again and drives a
  trunk stage to its registers (``CTS_TRUNK_STAGE``). The front-end leaves
  are padded to 0.2 ns short of the latest. The decoder mux pad loop takes
  back a move that widens the output port gap (D4), and prints both
  corners. ``FLOORPLAN_ROOT_SHIFT`` stops on a name that is no root gate,
  and the tree script restores the constraints' own case on ``test_mode``
  after a scan reading. The block's padded branches aim 0.25 ns short of
  the latest.
* ``make reset-report`` measures each reset's distribution, with recovery
  and removal at every corner in both modes (``runs/reset_distribution.rst``).
* A unit test catches the mutant that leaves the front-end reset
  synchronizer's last stage without its reset, and ``make unit`` writes only
  under ``BUILD``.

Known limits
~~~~~~~~~~~~

* The block's idle ratio at ss is 18.1% against 18% (``signoff/pending``).
  Its decode power fell 0.56 mW with the new placement, and none of three
  structural changes of the clock tree met the ratio with every clock
  figure met (``runs/layout_1_4.rst``). An accumulator gate in both splitters, an RTL
  change, is the step that would take it back (:doc:`power`).
* ``reset_transform`` is not among the sign-off command's bench runs, which
  it limits to twelve (``signoff/pending``).
* The layout constraints keep a stale ``clk_scan`` input delay on
  ``test_mode`` and ``scan_en`` after the tree, and the hold repair puts
  delay cells on the reset nets for it (``runs/reset_distribution.rst``).
* The derivative's ``clk_core`` and ``clk_scan`` skew at ss is 0.54 ns
  against 0.6 ns.
* The metal-only change stage was tried on the block only, and the trial is
  not released.
* The SRAM macros have only a typical timing view and an assumed power, so
  every figure through them is an estimate.
* The upper channel unit's ``steep`` flag mutant survives every test.
* The abstract's join to a chip grid, the timing models in a chip-level
  timing run and the hand-off netlist in simulation were not tried, for
  either configuration.

Release 1.3
-----------

Release 1.3 is the tag ``v1.3``, on commit 55593cf. It adds the one-engine derivative
``pennon_ofdm_one_engine`` and keeps the two-engine block ``pennon_ofdm`` as
released in 1.2. The block's release run was made on commit 8bc79e6 and the
derivative's on commit ea2a39f. The commits after ea2a39f add only
documents, run records and the figures that the release runs produced, and
the commits between 8bc79e6 and ea2a39f change the clock tree script's
front-end scan rounding (467bae8) and the labels of the hand-off pages
(3f19a13), add the derivative's record, and change documents. The block's
flow at ea2a39f writes the same routed DEF as its release run
(``runs/release_run_1_3.rst``).

Sign-off
~~~~~~~~

Each configuration was rebuilt from a clean clone beside the locked limits
with an empty build folder, and ``make signoff SIGNOFF_FLAGS=--release``
(with ``CONFIG=pennon_ofdm_one_engine`` for the derivative) gave SIGNOFF
PASS with the release bars, ``lock`` and ``record`` among the checks, and
every own check of ``make checks`` passed. The derivative's figures in
``runs/signoff.csv`` come from its whole sign-off with ``--record``
(``runs/one_engine_layout.rst``), which built the same routed DEF. The
block's release run built the routed layout of release 1.2 and gave its
figures.

What changed since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The one-engine derivative is laid out and signed off at its own limits:
  six SRAM macros in an outline of 2644.54 by 1768.00 um (4,675,547 um2
  against a goal of 4,770,000), 45.2% utilization on a 3:2 core, setup
  +0.673 ns at ss and hold +0.096 ns at ff, decision latency 5,343 core
  cycles against 7,000, and an idle ratio of 16.1% at tt and 17.7% at ss.
  Its ports, port prefixes, clocks, modes and port budgets are the block's
  (:doc:`integration`, One-engine derivative).
* One flow builds both. ``CONFIG`` chooses a settings file
  (``flow/settings/``) with the outline, macro rows, defines, root gates'
  places, placement density and the clock tree's branch margin. The tree
  script finds the root gates and the upper splitter's gates in the design.
  ``make compare-def`` and ``make compare-release`` compare a routed layout
  with a reference, cell by cell and net by net.
* The design description ``design_one_engine.json`` sets
  ``PENNON_FFT_ENGINES`` = 1, which gives ``FFT_ENGINES`` its default in the
  RTL, and the bench reads the same define and no longer overrides the
  parameter. The two-engine netlist is unchanged byte for byte.
* The derivative's upper splitter gates its queue, accumulators and sample
  registers in three parts, and keeps its burst gate open for the edge that
  returns the engine's last buffer read (design review D1). The shared
  engine shifts its bin tags only with reads in flight.
* The clock tree script reads every ``clk_scan`` arrival with ``test_mode``
  held at 1 (design review D3), rounds the front end's scan pads to the
  nearest step, and moves decoder mux pads ahead of the mux while the
  decoder's scan branch is late. The decoder's mux pads are measured after
  legalization (F11), and F6 has its cause. None of these changes the
  block's layout.
* The clock report tells the FFT gates' enable cells from clock branches,
  and the idle power breakdown walks the scan clock after the functional
  clocks.
* ``make ci`` also runs the derivative's bench runs, its flow through
  placement and the early sign-off on its placed layout.
* The README and the run records name the worst setup and hold path of
  each mode for both configurations.

Known limits
~~~~~~~~~~~~

* Both configurations leave 0.3 points of the 18% idle ratio at ss.
* The derivative's ``clk_core`` and ``clk_scan`` skew at ss is 0.53 ns
  against 0.6 ns.
* A core reset in the middle of a transform lets the FFT pipeline's
  registers without reset take values behind a closed gate (design review
  D2), with no effect at the ports.
* The decoder mux pad loop does not take a move back that worsens the port
  gap (design review D4).
* The SRAM macros have only a typical timing view and an assumed power, so
  every figure through them is an estimate.
* The upper channel unit's ``steep`` flag mutant survives every test.
* A second draw of mutants on the derivative (``--seed 2``) caught 25 of 30
  with the top-level bench, under the 85% bar. After the tag, an SRAM
  wrapper bench catches one of the two survivors that no unit test caught,
  and ``u_frame.u_fe_reset_sync.q`` without its reset stays a miss.
* The abstract's join to a chip grid, the timing models in a chip-level
  timing run and the hand-off netlist in simulation were not tried, for
  either configuration.

Release 1.2
-----------

Release 1.2 is the tag ``v1.2``, on commit 9c82387. Its design,
flow and sign-off configuration are those of commit 4a572d1, on
which the release run was made. The commits between add only documents, run
records and the figures that the release run produced. The function seen at
the ports is that of release 1.1: the top-level bench, its SRAM models and
its cases are locked and unchanged.

Sign-off
~~~~~~~~

The release run rebuilt the block from a clean clone of commit 4a572d1 with
an empty build folder and ran ``make signoff SIGNOFF_FLAGS=--release``
(``runs/release_run_1_2.rst``). The sign-off command gave SIGNOFF PASS with
30 checks, ``lock`` and ``record`` among them, and every own check of
``make checks`` passed. The release run wrote the same routed DEF as the
whole sign-off with ``--record`` (``runs/burst_gating.rst``), whose figures
``runs/signoff.csv`` holds. The hand-off and integration figures are from
the release run.

What changed since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The two FFT branches are clocked only while their engine works. Each
  engine asks for its clock (``clock_request``: loads, transform and bin
  reads, and four more edges), and the request is ANDed with the
  decode-state enable on the root gate's enable pin, so the tree gains no
  cell. The decode-state standard-cell power at tt fell from 40.280 mW to
  26.598 mW, and the search-state power from 4.445 to 4.295 mW; the idle
  ratio is 16.1% at tt and 17.7% at ss (limit 18%), which the idle power
  check now also reports at ss. The channel and canceller branches keep
  their decode-state enables, because gating them as well would take the
  ratio to about 43% (:doc:`power`).
* ``make gate-check`` runs the bench's twelve runs with each root gate's
  clock following its state enable alone and shows that no register behind
  an FFT gate needed an edge that the gate closed; it is part of ``make
  ci`` and fails on an enable that closes one cycle early
  (:doc:`verification`).
* The idle power check breaks both states down by clock class, unit and
  branch (``runs/power_breakdown.rst``).
* The scan chains pass through the clock trees in the fixed order front
  end, core, decoder. With the FFT gating the placement-based order had
  crossed from the core into the front end and broken timing.
* Each clock tree buffer is the smallest of ``clkbuf_4``, ``clkbuf_8`` and
  ``clkbuf_16`` that drives its load, and a leaf that spans more than
  0.5 mm is halved. The clock-pin slew at tt is 134.5 ps (143.4 ps in 1.1).
* The decoder's registers are padded to its read gate's branch in fine
  steps, and the flow measures the decoder's scan branch against the core
  and pads it when early (design review K3). ``clk_scan`` reaches its
  registers 2.987 to 3.369 ns after the pin at ss, and the decoder's latest
  3.240 ns.
* Setup slack at ss is +0.670 ns (+0.814 in 1.1) and hold at ff
  +0.121 ns.

Correction to release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The README at tag ``v1.1`` says that two extractions of one layout differ
by 1 to 2 ps in the clock-pin slew. That is wrong. The two extractions of
that layout gave the same SPEF but for its date line. The differences of up
to 2 ps came from the two timers that read it, the router's timer in
``make checks`` and OpenROAD (``runs/scan_clock.rst``). The growth of the
slew from 136 to 143 ps was the layout's, as that README concludes.

Known limits
~~~~~~~~~~~~

* The idle ratio at ss is 17.7%, 0.3 points inside the limit: a later cut
  in decode power needs a cut in search power first.
* The channel and canceller branches are clocked for the whole decode
  state.
* The SRAM macros have only a typical timing view and an assumed power, so
  every figure through them is an estimate.
* The one-engine setting (``FFT_ENGINES`` = 1) is simulated only, not laid
  out.
* The upper channel unit's ``steep`` flag mutant survives every test.
* The bench's twelve runs took 58 s in the whole sign-off with
  ``--record`` and 91 s in the release run, against the 40 s that the
  sign-off command aims at.
* The abstract's join to a chip grid, the timing models in a chip-level
  timing run and the hand-off netlist in simulation were not tried.

Release 1.1
-----------

Release 1.1 is the tag ``v1.1``, on commit baf838e. Its design, flow and
sign-off configuration are those of commit ffba592, on which the release
run was made. The commits between add only documents, run records and the
figures that the release run produced. The RTL and the function are those
of release 1.0, and the functional clock trees are built by the same steps.

Sign-off
~~~~~~~~

The release run (``runs/release_run_1_1.rst``) rebuilt the block from a
clean clone of commit ffba592 with an empty build folder, beside the locked
limits, and ran ``make signoff SIGNOFF_FLAGS=--release``. The command gave
SIGNOFF PASS with the release bars (30 checks, ``lock``
included, nothing open), and every own check passed, among them the
insertion delay and skew of ``clk_scan`` in shift at every corner. Release
1.1 is signed off at every target of the specification.

What changed since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``clk_scan`` is held to the specification's limits like the other clocks.
  The clock report measures it in shift at every corner, over the core,
  decoder and front-end trees together, and ``make checks`` runs it. On the
  1.0 layout it failed (up to 4.193 ns and 1.186 ns of skew at ss).
* The core root mux takes ``clk_scan`` straight from its pin, a buffer
  beside the pin drives the decoder branch and a second one the front-end
  branch, and the front-end scan input is padded to the core's latest
  register. ``clk_scan`` now reaches its registers 3.107 to 3.441 ns after
  the pin at ss, with 0.335 ns of skew (``runs/scan_clock.rst``).
* Every ``scan_in`` pin has a buffer. In 1.0 each had one only by chance,
  from repair.
* The functional clocks keep their 1.0 insertion delay within 0.03 ns.
  Setup slack at ss is +0.814 ns (+0.871 in 1.0), hold at ff +0.101 ns, and
  the hold buffers take 0.11% of the standard-cell area.
* The idle-power check counts the activity with a compiled counter, which
  gives the same figures as before in seconds instead of about half an
  hour.
* The integration notes give ``clk_scan``'s insertion delay per corner, and
  the hand-off page says where the SRAM inputs' antenna gate area comes
  from.

Known limits
~~~~~~~~~~~~

* The SRAM macros have only a typical timing view and an assumed power, so
  every figure through them is an estimate.
* The clock-pin slew at tt is 143 ps, within the 150 ps limit but 7 ps
  above release 1.0, on one always-on leaf whose routing grew.
* ``clk_scan`` ends 0.06 ns inside its insertion limit at ss, and the
  decoder's scan branch 0.08 ns, which no flow step sizes.
* The one-engine setting (``FFT_ENGINES`` = 1) is simulated only, not laid
  out.
* The upper channel unit's ``steep`` flag mutant survives every test.
* The bench's twelve runs take 77 to 94 s of processor time, against the
  40 s that the sign-off command aims at.
* The abstract's join to a chip grid, the timing models in a chip-level
  timing run and the hand-off netlist in simulation were not tried.

Release 1.0
-----------

Release 1.0 is the tag ``v1.0``, on commit 4b71a3a. Its design, flow
and sign-off configuration are those of commit fead288, on which the release
run was made. The commits between add only documents, run records and the
figures that the release run produced.

It contains the RTL of the two-engine receiver at RTL freeze, with the
one-engine setting built in and simulated, the top-level testbench and unit
benches against the bit-exact model, the constraints for the ``func`` and
``shift`` modes, the layout flow from synthesis to GDS with scan, the clock
trees built in cells and the ECO stage, and the hand-off views (GDS, LEF,
Liberty per corner, netlist, SPEF per corner, SDC per mode) that ``make
signoff`` builds. :doc:`integration` and :doc:`handoff` tell the chip team how
to use them.

Sign-off
~~~~~~~~

The release run (``runs/release_run.rst``) rebuilt the block from a clean
checkout of commit fead288 with an empty build folder and ran the whole
sign-off with the release bars (``make signoff SIGNOFF_FLAGS=--release``),
then the project's own checks. The command gave SIGNOFF PASS with the
release bars (29 checks, nothing open), and every own check passed,
including the insertion delay of every clock at every corner. Release 1.0 is
signed off. The ``lock`` check could not run in the release clone, which
lay outside the project's folder, and passed in the whole sign-off that
recorded the figures of the same layout.

What changed since the third sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The clock trees are built in cells by the flow's own script, with the root
  mux at the ``clk_core`` pin, trunk buffers to every gate and three stages
  below each gate. The insertion delay at ss fell from 4.51 to 4.72 ns to
  within the 3.5 ns limit (``runs/clock_tree_cells.rst``).
* The hand-off views are written from the ECO round's database, with the
  antenna diodes in the netlist, and were opened as an integrator would
  (``runs/handoff_views.rst``).
* Unit tests now fail on four of the five mutants that the bench leaves
  alive, and the bench's runs take about half the processor time
  (``runs/bench_time.rst``).

Known limits
~~~~~~~~~~~~

* The SRAM macros have only a typical timing view and an assumed power, so
  every figure through them is an estimate.
* The insertion delay is measured as the midway arrival between the early
  and late derates. With the 5% late derate the latest core register reads
  about 5% more. ``clk_scan`` is not held to the insertion limit: in shift
  its mean arrival at ss is 4.00 ns, because the scan clock passes a port
  buffer ahead of the core tree.
* The one-engine setting (``FFT_ENGINES`` = 1) is simulated only, not laid
  out.
* The upper channel unit's ``steep`` flag mutant survives every test, because
  the flag is always loaded again before the only pass that reads it.
* The bench's twelve runs take 77 to 90 s of processor time, against the
  40 s that the sign-off command aims at.
* The abstract's join to a chip grid, the timing models in a chip-level
  timing run and the hand-off netlist in simulation were not tried.
