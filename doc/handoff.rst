Hand-off
========

``pennon_ofdm`` goes to chip integration as the views below, together with
:doc:`integration`. ``make views`` writes them from the database of the ECO
round (``build/flow/eco``), which is the layout that sign-off judges, into
``build/flow/views``. ``make signoff`` builds them on its way to the sign-off
run.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/flow/views``
     - Written by
   * - GDS, with the SRAM layouts merged and the pins on drawn metal
     - ``pennon_ofdm.gds``
     - ``make eco``, copied by ``make views``
   * - Abstract
     - ``pennon_ofdm.lef``
     - ``make views``, typical-corner session
   * - Timing model per corner
     - ``pennon_ofdm_ss_100C_1v60.lib``, ``pennon_ofdm_tt_025C_1v80.lib``,
       ``pennon_ofdm_ff_n40C_1v95.lib``
     - ``make views``, one session per corner
   * - Parasitics per corner
     - ``pennon_ofdm_CORNER.spef``
     - ``make views``, one session per corner
   * - Netlist
     - ``pennon_ofdm.v``
     - ``make views``, typical-corner session
   * - Constraints per mode
     - ``pennon_ofdm_func.sdc``, ``pennon_ofdm_shift.sdc``
     - ``make views``, one session per mode
   * - SRAM views that the layout used
     - ``sky130_sram_2kbyte_1rw1r_32x512_8.lib`` and ``.lef``,
       ``sky130_sram_1kbyte_1rw1r_32x256_8.lib`` and ``.lef``
     - ``make flow-views``
   * - List of spare cells
     - ``pennon_ofdm_spares.csv``
     - ``make eco``, copied by ``make views``

How the views are written
-------------------------

Each timing model is written in a session that loads one corner's cell
library and the SRAMs' typical views, and nothing else, so that no model
takes another corner's delays. Its constraints are the functional ones
without the ``set_driving_cell`` line (``model.sdc``), because the model
would otherwise count the clock port's driver into every arc. The clocks are
propagated, so the model's clock pins carry the block's insertion delays as
minimum and maximum clock tree paths.

The constraints per mode are the sign-off constraints, read on the layout with
the slow corner's parasitics and written back as plain SDC. The port budgets
are then fixed to the register nearest the mean clock arrival at ss, so the
files need nothing from the sign-off installation. Sign-off resolves the same
budgets at each corner by itself and may pick another register near the same
mean.

The netlist is written from the same database with every cell that has a
signal pin, the antenna diodes included, so that it names every instance
that the parasitics and the GDS hold. The parasitics are extracted at each
corner with the PDK's rules for that corner.

The SRAM LEFs differ from the PDK's own only in ``ANTENNAGATEAREA 0.06 ;``
on every input pin, which antenna repair needs to see the macro inputs. The
PDK's LEF and Liberty views of the macros give no antenna data, and neither
does the OpenRAM compiler that generated them, so 0.06 um2 is an assumption
chosen below every real value. In the transistor netlist that the PDK ships
with each macro, every address, data, write-mask, chip-select and
write-enable pin drives the two gates of one input flip-flop (W = 1 um and
3 um, L = 0.15 um, 0.60 um2), and each clock pin drives the first inverter of
the clock buffer (W = 0.36 um and 1.12 um, L = 0.15 um, 0.222 um2). Magic's
extraction of the GDS gives the same devices for the flip-flop and for the
clock, chip-select and write-enable pins of the control logic. Because the
assumed area is at least 3.7 times smaller than the real one, the router
computes a higher antenna ratio than the chip has, and its repair can only
add diodes that are not needed.

Spare cells
-----------

The layout carries clusters of spare cells over its standard-cell area, so
that a fault found after the base layers are made can be fixed in metal
alone. :doc:`eco` says how such a change is made and signed off, and the
specification gives the plan (:doc:`specification`, Spare cells). At the
end of ``make eco``, ``scripts/spare_list.py`` reads the ECO round's DEF and
writes the list of spares, one row per cell with its instance, cell,
cluster, place (lower left corner in um), orientation and state (``tied``
for an unused spare, ``tie`` for the cluster's tie cell). The list is
committed as ``doc/spares_pennon_ofdm.csv`` and handed over as
``pennon_ofdm_spares.csv``. The script fails, and with it ``make eco``,
when a cluster lacks a cell of its planned mix or a spare is no longer
tied. It also prints the spares' area and leakage and how many placed cells
find 30 spare gates and 4 spare flip-flops within 200 um, which
:doc:`floorplan` records.

Figures for the hand-off
------------------------

.. include:: handoff_figures.rst

The idle ratio above is the one at tt. At ss the block's ratio is 15.9%
(3.361 mW over 21.173 mW) on the release layout, within the 18% limit, and
the derivative's is 15.8% (:doc:`power`, Release 1.6 measured).

Views of the one-engine derivative
----------------------------------

``make views CONFIG=pennon_ofdm_one_engine`` writes the derivative's views,
with the same names and by the same sessions, into
``build/pennon_ofdm_one_engine/flow/views``. Its list of spares is committed
as ``doc/spares_pennon_ofdm_one_engine.csv``. Its timing models describe the
cell ``pennon_ofdm`` as the block's do, so a chip takes one or the other and
never both. The SRAM views are the two kinds above, six macros in all.
``make handoff CONFIG=pennon_ofdm_one_engine`` opens them and writes the
figures below and those of the derivative in :doc:`integration`.

.. include:: one_engine/handoff_figures.rst

How the views were opened
-------------------------

``scripts/open_views.py`` opens the views as the chip would and writes its
session logs to ``build/measure/views``. ``scripts/handoff_figures.py`` then
reads those logs, the sign-off output, the project's own checks and the views
themselves, and writes the figures above and those of :doc:`integration`. It
fails when an input is missing or cannot be read, and also when a timing model
was written with more than one corner loaded or from constraints with driving
cells, when the views come from another database than the ECO round's, when a
pin is off its side, or when the GDS is not the file that sign-off judged.

.. list-table::
   :header-rows: 1

   * - View
     - Opened with
     - How
   * - LEF
     - OpenROAD, Python
     - read with the kit's LEFs, placed in a test top 400 um larger than the
       block with a port for each pin, routed on met1 to met4, and every net
       checked for wire. Pin sides, layers and obstructions read from the
       text.
   * - Liberty
     - OpenSTA, Python
     - each file read alone. Corner, voltage, temperature and clock tree
       paths read from the text, and the session that wrote it from its log.
   * - Netlist, SPEF, SDC
     - OpenSTA, Python
     - the netlist linked with each corner's cell library, that corner's
       SPEF read, then each mode's SDC. Worst slack overall, at each group of
       ports and between ``clk_core`` and ``clk_dec``, and drivers with loads
       but no parasitics. Every instance that a SPEF names looked up in the
       netlist.
   * - GDS
     - Python, KLayout
     - SHA-256 against the GDS that sign-off judged. Once, by hand, KLayout's
       layout comparison of the final and the ECO round's GDS, and the met5
       shapes in the 14.72 um margins west and east of the core (none).

These were not opened or tried:

* the abstract with a chip's power grid joined to its met5 straps,
* the timing models against the flat netlist in a chip-level timing run,
  which sign-off does not judge either,
* the GDS in a chip layout, or in any DRC or LVS beyond sign-off's own run
  on the same file,
* a timing model for the shift mode, which is not written,
* the hand-off netlist in simulation. The shift simulation ran on the ECO
  round's netlist, which differs from it only by the antenna diodes.

With the driving cells taken out, the sessions that write the timing models
report a worst hold of +0.02 ns at ff, +0.07 ns at tt and +0.22 ns at ss on
the layout of the release run (commit fead288), with ideal input edges. On
the views of the third whole sign-off they reported -0.01 ns at ff and
0.01 ns at tt, on ``scan_in`` to the first flip-flop of a chain. With the
hand-off constraints, whose inputs are driven by ``sky130_fd_sc_hd__buf_4``,
the release run's views time at +0.101 ns of hold at ff at worst in both
modes (``open_views.py``).

Faults found in the views
-------------------------

The first opening of the views of the third whole sign-off (commit f669653)
found three faults in how they were written. The Hand-off views record in
the run records gives the figures before and after.

* They were written from the final database, not from the ECO round's that
  sign-off judges. Here the ECO round changed nothing, and the two GDS files
  hold the same layout, but the GDS handed over was not the file that sign-off
  judged, and any ECO repair would have been missing from every view.
* The netlist was the flow's, which leaves out the 73 antenna diodes. Each
  SPEF names them, so netlist and parasitics did not match.
* The mode constraints chose their reference registers on the layout without
  parasitics. The register then stands only near the mean of the unwired
  tree. At ss every ``clk_dec`` register lies within 9 ps of the others, so
  the decoder port's budgets moved by less than that.

Writing the figures again
-------------------------

After a release run, with the views built and the own checks run, write the
figures of both pages again, naming the run and its commit::

   make handoff RUN="release sign-off" COMMIT=abc1234

The target runs ``scripts/open_views.py`` and then::

   python3 scripts/handoff_figures.py --run "release sign-off" --commit abc1234

To see the generator fail, give it the broken sign-off report in
``tests/cases/handoff_figures_bad``::

   python3 scripts/handoff_figures.py --run test --commit none \
     --signoff tests/cases/handoff_figures_bad/signoff --out build/handoff_bad
