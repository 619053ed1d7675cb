Release notes
=============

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
