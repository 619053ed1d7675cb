Trial of the metal-only change stage
====================================

The metal-only change stage (``make metal-eco``, :doc:`../doc/eco`) was
tried on the block with a patch that changes no function but moves three
real nets onto spares, and with a second patch that uses new cells instead
of one pair of spares. The trial is not released, and nothing of it goes
into the hand-off.

The start was the block's ECO round from the first build with spare cells
(``make eco``, working tree over fa74e53 with the RTL change of design
review D2, 125 clusters), because release 1.4 is not yet built. Its
database, DEF, netlist and GDS, the SRAM views and the synthesized netlist
were copied into a build folder of their own (routed DEF SHA-256
``fa06d279050a2e9a...``). The stage ran on 4 threads with the scripts of
the same working tree.

Patch
-----

``eco/trial.patch`` puts an inverter pair into three nets at the west edge,
in the middle and at the east edge of the core. In each net one load moves
to a new net, and the two inverters of the nearest cluster stand between
the net and its moved load, through a third, new net. The nets were chosen
from the start's timing at the flow's corners: a single moved load, more
than 4 ns of setup slack and more than 0.2 ns of hold slack, and a cluster
within 25 um of the driver.

.. list-table::
   :header-rows: 1

   * - Net
     - Moved load
     - Spares (place, um)
   * - ``u_correlator.u_line.line[10][49]``
     - ``u_correlator.u_line.line[11][49]$_DFF_PP0_/D``
     - ``spare_44_inv_0``, ``spare_44_inv_1`` (70.8, 960.2)
   * - ``u_canceller.u_multiplier._0682_``
     - ``u_canceller.u_multiplier._1647_/A``
     - ``spare_50_inv_0``, ``spare_50_inv_1`` (1073.6, 960.2)
   * - ``u_output.u_fifo._0215_``
     - ``u_output.u_fifo._0734_/B``
     - ``spare_59_inv_0``, ``spare_59_inv_1`` (2641.8, 954.7)

Run
---

``make metal-eco PATCH=eco/trial.patch`` took 110 s: 37 s for the stage's
own script, of which global and detailed routing took 3 s, then 13 s for
the final report, 25 s for the GDS and 33 s for the views. Two more runs
with the final scripts, the last one with the list of spares added to the
views, gave the same DEF and netlist (SHA-256 ``4b17acba452c82f8...`` and
``1e9f3fa43090e195...``) in 114 s and 126 s. The list marks the six spares
that the patch used as ``used``. The stage printed:

.. code-block:: text

   metal_eco: 12 nets to reroute: eco_trial_east_mid eco_trial_east_out eco_trial_middle_mid eco_trial_middle_out eco_trial_west_mid eco_trial_west_out spare_44_low spare_50_low spare_59_low u_canceller.u_multiplier._0682_ {u_correlator.u_line.line\[10\]\[49\]} u_output.u_fifo._0215_
   metal_eco: 0 antenna violations after detailed routing
   metal_eco: 0 routing violations, 0 wiring faults
   metal_eco: cells added 0, removed 0, moved or resized 0
   metal_eco: layer li1 unchanged
   metal_eco: layer mcon changed on 12 nets, first eco_trial_east_mid eco_trial_east_out eco_trial_middle_mid eco_trial_middle_out eco_trial_west_mid
   metal_eco: layer met1 changed on 12 nets, first eco_trial_east_mid eco_trial_east_out eco_trial_middle_mid eco_trial_middle_out eco_trial_west_mid
   metal_eco: layer via changed on 9 nets, first eco_trial_east_mid eco_trial_east_out eco_trial_middle_out eco_trial_west_out spare_44_low
   metal_eco: layer met2 changed on 9 nets, first eco_trial_east_mid eco_trial_east_out eco_trial_middle_out eco_trial_west_out spare_44_low
   metal_eco: layer via2 unchanged

and ``via2`` to ``met5`` likewise. The rerouted nets are the three split
nets, the six new nets and the tie nets of the three clusters, which lost
two loads each. Only four masks changed (``mcon``, ``met1``, ``via``,
``met2``). The router moved no wire of another net: the NETS sections of
the start's and the changed DEF differ in exactly these 12 nets. No antenna
violation appeared, so the bridge repair and the second detailed route
were not needed.

Slack
-----

The worst slack of every mode and corner is the same before and after, on
the same paths, by the sign-off's ``slack`` check on the start and on the
changed layout (``--only slack``, extracted by sign-off):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - ss_100C_1v60
     - 0.685
     - 0.374
   * - func
     - tt_025C_1v80
     - 4.176
     - 0.214
   * - func
     - ff_n40C_1v95
     - 4.612
     - 0.103
   * - shift
     - ss_100C_1v60
     - 13.983
     - 0.503
   * - shift
     - tt_025C_1v80
     - 16.827
     - 0.214
   * - shift
     - ff_n40C_1v95
     - 17.809
     - 0.103

The slack at each moved load, before and after, was read in OpenSTA from
the sign-off's layout and parasitics of each run, one corner and mode per
session with the mode's constraints. In the functional mode:

.. list-table::
   :header-rows: 1

   * - Load
     - Corner
     - Setup before (ns)
     - Setup after (ns)
     - Hold before (ns)
     - Hold after (ns)
   * - west, ``line[11][49]/D``
     - ss
     - 10.418
     - 10.269
     - 0.807
     - 0.952
   * - west
     - tt
     - 11.169
     - 11.087
     - 0.368
     - 0.444
   * - west
     - ff
     - 11.435
     - 11.380
     - 0.207
     - 0.257
   * - middle, ``_1647_/A``
     - ss
     - 4.512
     - 4.565
     - 2.664
     - 2.697
   * - middle
     - tt
     - 8.370
     - 8.385
     - 1.319
     - 1.347
   * - middle
     - ff
     - 9.781
     - 9.778
     - 0.796
     - 0.820
   * - east, ``_0734_/B``
     - ss
     - 7.751
     - 7.692
     - 1.077
     - 1.169
   * - east
     - tt
     - 9.650
     - 9.631
     - 0.539
     - 0.593
   * - east
     - ff
     - 10.491
     - 10.470
     - 0.321
     - 0.359

In shift the setup slacks are the functional ones plus the longer period
(for example 37.370 to 37.221 ns at the west load at ss), and the hold
slacks are the same except at the east load: 0.848 to 0.940 ns at ss,
0.413 to 0.467 ns at tt and 0.245 to 0.283 ns at ff. The pair costs the
west path 0.149 ns of setup at ss. The middle path gains 0.053 ns, because
the spare inverter, with twice the drive, takes the wire from the
``o21ai_0`` that drove it. Every hold slack grows.

The stage's own figures, at the flow's slow and fast corners and through
each net's driver, which also drives the loads that stayed, agree:

.. code-block:: text

   metal_eco: before u_canceller.u_multiplier._0682_ from u_canceller.u_multiplier._1487_/Y: setup 4.400 ns, hold 0.793 ns
   metal_eco: after u_canceller.u_multiplier._0682_ from u_canceller.u_multiplier._1487_/Y: setup 4.453 ns, hold 0.818 ns
   metal_eco: before u_output.u_fifo._0215_ from u_output.u_fifo._0729_/Y: setup 7.691 ns, hold 0.229 ns
   metal_eco: after u_output.u_fifo._0215_ from u_output.u_fifo._0729_/Y: setup 7.652 ns, hold 0.267 ns

Sign-off
--------

``signoff run signoff/pennon_ofdm_metal_eco.toml -j 4 --only
frozen,equiv,rtl,drc,lvs,slack`` with the trial's build folders given by
``-D flow``, ``-D netlist``, ``-D layout`` and ``-D start`` took 2,366 s
and passed every check that it ran (SIGNOFF PARTIAL, since the rest was
left out):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 162 s
   PASS  slack        45 of 45 items passed, 292 s
   PASS  frozen       5 of 5 items passed, 314 s
   PASS  rtl          7 of 7 items passed, 956 s
           note: not a full proof: 632 of 34819 compare points rest on 20000 random cycles (u_canceller.u_multiplier.high_part[10], ...)
   PASS  lvs          11 of 11 items passed, 1277 s
   PASS  drc          3 of 3 items passed, 2355 s
           note: density was not checked

A separate ``--only lock`` run of the same configuration passed (3 of 3
items).

.. list-table::
   :header-rows: 1

   * - Frozen figure or item
     - Trial
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - 12
   * - ``base_layers``, ``pins``, ``outline``, ``layer/met5``, ``layer/via4``
     - 0 changes each

The equivalence checks compared the functional mode only, with the scan
outputs left out, as the configuration's ``[[inserted]]`` entry asks. The
``rtl`` check rests on random cycles for 632 points in the canceller's
multiplier, where release 1.3's layout had 629.

New cells in place of spares
----------------------------

``eco/trial_new_cells.patch`` is the same change with two new inverters
beside the east load instead of the spares of cluster 59. The stage
refused it:

.. code-block:: text

   metal_eco: line 27 adds the cell eco_bad_inv_0 (sky130_fd_sc_hd__inv_2), which is not a metal-only change: use a spare, or set METAL_ECO_ALLOW_CELLS=1 for a change of the base layers

With ``METAL_ECO_ALLOW_CELLS=1`` and ``METAL_ECO_VARIANT=metal_eco_new_cells``
it placed the two cells in room taken from the fill, routed clean and
reported ``cells added 2, removed 2`` (the two cells, and two fill cells
gone). ``signoff run ... --only frozen`` on that layout failed as it must:

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 154 s
           fail base_layers: 4 changes: FILLER_349_5749 (sky130_fd_sc_hd__fill_4 gone from 2659.26 960.16 MX), FILLER_349_5753 (sky130_fd_sc_hd__fill_2 gone from 2661.1 960.16 MX), eco_bad_inv_0 (sky130_fd_sc_hd__inv_2 new at 2660.64 960.16 MX), eco_bad_inv_1 (sky130_fd_sc_hd__inv_2 new at 2659.26 960.16 MX)
   SIGNOFF FAIL pennon_ofdm (not signed off): 0 passed; failed: frozen; ...

Its figures were ``cells_added`` 2 and ``nets_rerouted`` 11.

The stage also stopped, as it must, on a patch that named a working gate as
a spare (``u_output.u_fifo._0729_ is not a spare, its Y drives 1 pins``)
and on a patch with an unknown keyword. ``make eco-synth`` with a patch
that changes only a comment of ``rtl/sync_2ff.sv`` gave a netlist equal,
byte for byte, to the start's synthesized netlist.

Not run
-------

The whole sign-off of the changed layout was not run, only the six checks
above. The stage's stop on a cell that moved or was resized, on routing
violations and on antenna violations that bridges cannot cure was not seen
to act, because no patch without new cells moves a cell and the trial left
no violation. The derivative was not tried, and it has no sign-off
configuration for a metal-only change.
