Metal-only changes
==================

Both configurations of Pennon-OFDM carry clusters of spare cells, placed,
tied off and routed with the rest of the layout (:doc:`specification`,
Spare cells). A fault that is found after the base layers of a release are
made can then be fixed by wiring spares into the logic, which changes only
metal and via layers. ``make metal-eco`` makes such a change on the routed
database of a release from a patch file, and
``signoff/pennon_ofdm_metal_eco.toml`` judges the changed layout against the
release. ``runs/metal_eco_trial.rst`` records a trial of both on the block.

The steps of a change are the same for every fix: change the RTL, find the
cones that the change touches, choose spares near them, write the patch,
run the stage and sign off the result.

The RTL change
--------------

You write the fix in the RTL of the release and run the test that found the
fault, as for any RTL change. The release's RTL and layout scripts stay as
they are, so that ``make eco`` still rebuilds the released database. The
fix is kept as a patch in ``eco/``, written from the project root:

.. code-block:: sh

   git diff v1.4 -- rtl > eco/NAME.rtl.patch
   make eco-synth RTL_PATCH=eco/NAME.rtl.patch

``make eco-synth`` applies the patch to a copy of ``rtl/`` and synthesizes
the copy with the synthesis script and settings of ``make synth``, into
``build/flow/eco_synth/synth/pennon_ofdm.v``. That netlist is the one that
the changed layout must be proved equal to. A test that the fix needs is
kept the same way, as a patch in ``eco/``.

Finding the changed cones
-------------------------

No tool turns an RTL change into a metal patch. Synthesis keeps every
register of the RTL under its own name and polarity, so the registers of
the resynthesized netlist carry the same names as those of the released
one, while the names of gates and nets between them do not. You compare the
two netlists register by register and port by port, and for each register
or output whose next-state function changed you trace its fan-in cone back
to the nets that both netlists still share. The logic between those nets and
the register is what the patch rebuilds in the layout. Keep the cut as close
to the register as the change allows, because every gate of the cone costs
a spare and every new net costs wire.

A fix that adds a state bit adds a register, and a fix that inverts a
condition may need no more than one inverter. A change that spreads over
many cones, or over several units, is usually cheaper as a new set of base
layers.

Choosing spares
---------------

The list of spares (``doc/spares_pennon_ofdm.csv``, handed over as
``pennon_ofdm_spares.csv``) gives each spare's instance, cell, cluster,
place and state. Spares are named ``spare_CLUSTER_KIND_COPY`` (for example
``spare_44_inv_1``), the cluster's tie cell is ``spare_CLUSTER_tie`` and its
tie net ``spare_CLUSTER_low``. Every input of a spare is on the tie net and
every output is open.

Take the spares from the clusters nearest the nets that the cone joins, one
cluster for a small cone and one at each end of a cone that spreads. Every
new wire adds delay, so read the slack of the paths through the cone before
you choose: the stage prints the setup and hold slack through every net
that the patch splits, before and after the change. An input that the new
function does not use stays on the tie net, which holds it low. For a 1,
connect it to the tie cell's ``HI`` output, which is open.

A spare flip-flop (``sky130_fd_sc_hd__dfrtp_1``) needs its ``CLK`` on a leaf
net of its domain's clock tree near the cluster and its ``RESET_B`` on the
reset net of its domain, or on ``HI`` for a bit without reset. It is not a
scan flip-flop, so the bit stays outside the scan chains and scan test
cannot reach it.

Writing the patch
-----------------

A patch is a plain text file in ``eco/``. Each line is one edit, applied in
the order of the file, and ``#`` begins a comment. Names are written as the
database writes them, which is also how the DEF writes them, with a
backslash before each bracket of a bus index.

A patch is written for one layout. The names of gates and of the nets
between them (``_0682_``) can change with any new synthesis, and the
spares' places with any new placement, so check each name against the DEF
of the start before you run the stage. Where the cut allows it, split a net
that carries a register's name and move the pin of a register, because
those names stay the same from one synthesis to the next.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Line
     - Edit
   * - ``spare INSTANCE ...``
     - Names spares that the patch uses. Each must exist, and the outputs
       of a gate must drive nothing. A tie cell counts as a spare for its
       open ``HI`` output.
   * - ``net NAME ...``
     - Creates new nets.
   * - ``split NET NEW_NET LOAD ...``
     - Creates ``NEW_NET`` and moves the given loads of ``NET`` to it, each
       as ``INSTANCE/PIN``, or every load with ``all``. ``NET`` keeps its
       driver.
   * - ``connect INSTANCE/PIN NET``
     - Takes a pin of a named spare off the net that it is on (the tie net
       for an input) and joins it to ``NET``. An output can join only a net
       without a driver.
   * - ``add INSTANCE CELL near INSTANCE``
     - Adds a new cell beside another one. This is not a metal-only change,
       and the stage refuses it unless ``METAL_ECO_ALLOW_CELLS=1`` is given.

``eco/trial.patch`` is an example. It puts an inverter pair of spares in
front of the data input of three registers: ``split`` moves that input from
the net to a new net, and the four ``connect`` lines put the two inverters
between the two nets through a third, new net.

Running the stage
-----------------

.. code-block:: sh

   make metal-eco PATCH=eco/NAME.patch

The stage reads the start database, by default the ECO round of the build
(``START=build/flow/eco/pennon_ofdm.odb``), which it never writes. It then:

#. extracts the start at the slow and fast corners and prints the slack
   through each net that the patch splits;
#. checks that every named spare is free;
#. applies the patch inside an incremental global route, and stops at the
   first line that names a missing object or breaks a rule of the table
   above;
#. destroys the wires of every net that the patch touched (the split nets,
   the new nets and the tie nets that the spares left) and routes them
   again by global and detailed routing;
#. checks the antennas, and cures them with metal bridges only;
#. compares every cell's master, place and orientation with the start, and
   every net's wires layer by layer;
#. extracts again, prints the slack through the changed nets, and writes
   the final report, the GDS and the hand-off views as ``make eco`` and
   ``make views`` do.

The stage stops when a cell was added, removed, moved or resized, when an
antenna violation or a routing violation remains, or when the wiring has a
fault. It then writes its database as ``metal_eco-failed.odb`` for you to
inspect. Fill stays as the release placed it, since no cell moves. An
antenna violation that bridges cannot cure would need a diode, which is a
new cell: route the net differently, or use a spare nearer the gate.

Its results are in a variant of their own beside the start:

.. list-table::
   :header-rows: 1

   * - File in ``build/flow/metal_eco``
     - Content
   * - ``metal_eco.log``
     - every step, with the lines of the stage's own that begin with
       ``metal_eco:`` (spares, edits, nets rerouted, cells compared, layers
       that changed, slack before and after)
   * - ``pennon_ofdm.odb``, ``.def``, ``.v``, ``.gds``
     - the changed layout, which sign-off judges
   * - ``views/``
     - the hand-off views of :doc:`handoff`, written from the changed
       layout, and its list of spares, in which each spare that the change
       used has the state ``used``

The extraction of each corner, the router's report and the antenna report
are in ``build/flow/work/results/sky130hd/pennon_ofdm/metal_eco``. The stage
runs again only when the start, the patch or its scripts have changed.
``METAL_ECO_VARIANT`` gives the variant another name, so that two patches
can stand side by side, and ``METAL_ECO_THREADS`` sets the threads (4). The
stage empties its variant folder before it reads the patch, even a patch
that it then refuses, so give each patch a separate variant. A second
change on top of a first takes the first one's database as ``START`` and
another variant. The stage takes ``CONFIG=pennon_ofdm_one_engine``
for the derivative, on which it has not been tried.

Signing off the change
----------------------

``signoff/pennon_ofdm_metal_eco.toml`` includes the block's locked limits and
the settings that it shares with the derivative, and keeps the block's name,
so the ``lock`` check applies to it as to the release. Its layout is
``build/flow/metal_eco``, and its ``[frozen]`` section compares that layout
with the release's routed DEF (``build/flow/eco/pennon_ofdm.def``). The DEF
is the start because the sign-off tools cannot read the router's database.
``frozen`` keeps:

.. list-table::
   :header-rows: 1

   * - Kept
     - Meaning
   * - ``base_layers``
     - the same cells in the same places, fill included
   * - ``pins``
     - the shapes of the block's pins
   * - ``outline``
     - die and core
   * - ``met5``, ``via4``
     - the top layer of the grid and its vias, which no signal uses

.. code-block:: sh

   signoff run signoff/pennon_ofdm_metal_eco.toml --out build/signoff/pennon_ofdm_metal_eco

Give ``--out`` each time. The configuration has the block's name, so
without it the run would empty the block's sign-off folder
(``build/signoff/pennon_ofdm``). For the same reason do not add
``--record``, which would write the change's figures over the block's in
``runs/signoff.csv``. The ``record`` check compares the change with the
block's figures there, so run the whole sign-off of a change after the
release's recorded run.

For a functional change, give ``-D netlist=build/flow/eco_synth/synth``, so
that ``equiv`` proves the changed layout equal to the resynthesized
netlist. The ``rtl`` and ``bench`` checks read the RTL that ``design.json``
names, so run the sign-off in a checkout with the RTL patch applied
(``git apply eco/NAME.rtl.patch``) and ``-D flow`` pointing at the build of
the release. The frozen start stays the release's DEF for a second change
too, since the base layers must still be the release's. ``-D start`` names
it where the release was built elsewhere. The derivative has no such
configuration yet: it would include the derivative's limits in the same
way.

What the stage can and cannot do
--------------------------------

The stage rewires what the release holds. It can build any function that
the spares of a cluster make, put gates into a net, move loads from one net
to another, tie inputs high or low, and add a state bit on a spare
flip-flop. The patch is written by hand from the cones, and the stage
checks only that it is a metal-only change and that it routes clean.
Function is proved by the sign-off's equivalence checks, not by the stage.

It cannot add, resize or move a cell, so a timing miss that needs a larger
driver, a hold miss that needs delay cells, and an antenna violation that
needs a diode are all outside its reach. A pair of spare inverters can
stand in for a buffer or a small delay. It changes no pin, port, macro,
clock tree cell or scan chain, and a spare flip-flop cannot join a chain.
Only the touched nets are ripped up, but the router may move the wires of
neighbouring nets to make room, and the stage prints every layer whose
wiring changed, which is the set of masks that the change needs.
