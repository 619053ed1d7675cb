Release notes
=============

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
