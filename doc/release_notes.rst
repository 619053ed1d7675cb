Release notes
=============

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
