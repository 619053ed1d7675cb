Trial of the metal-only change stage
====================================

The metal-only change stage (``make metal-eco``, :doc:`../doc/eco`) was
tried on the block's release candidate for 1.4 with a patch that changes no
function but moves three real nets onto spares, and with a second patch
that uses new cells instead of one pair of spares. The trial is not
released, and nothing of it goes into the hand-off.

The start was the ECO round of the release candidate (``make eco``, 125
spare clusters, 61,003 placed cells). Its database, DEF, netlist, GDS and
list of spares, the SRAM views and the synthesized netlist were copied into
a build folder of their own, and the stage and sign-off ran there on 4
threads.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - start, ``eco/pennon_ofdm.def``
     - ``ff143ca0b0b17fd32b883565305c6bafb4d9a69518224376dd50029a1b1b27a5``
   * - start, ``eco/pennon_ofdm.odb``
     - ``dd7fa8a4d43f6d4a05011d17a76d8d74b830a5fa2edb4da95c0ce3afe7a178e7``
   * - changed, ``metal_eco/pennon_ofdm.def``
     - ``ad5806677ad2eece34f378602e2e7c9598f87df3fa33ef4873bac2715cbc3b71``
   * - changed, ``metal_eco/pennon_ofdm.v``
     - ``46d2a0ff5fd2c85adf360f8ec753433fd7df9bcff84d9b244ae8cac5a00447f0``

Patch
-----

``eco/trial.patch`` puts an inverter pair in front of the data input of
three registers, at the west edge, in the middle and at the east side of
the core. In each net the register's input moves to a new net, and the two
inverters of the nearest cluster stand between the two nets through a
third, new net. Every net and moved pin carries a register's name, so that
it can be found again after another synthesis. The nets were chosen from
the start's own extraction at the flow's slow and fast corners: a register
driving a register, a cluster within 25 um of both, more than 9 ns of setup
slack and more than 0.18 ns of hold slack at the moved input.

.. list-table::
   :header-rows: 1

   * - Net
     - Moved load
     - Spares (place, um)
   * - ``u_correlator.u_line.line[9][49]``
     - ``u_correlator.u_line.line[10][49]$_DFF_PP0_/D``
     - ``spare_44_inv_0``, ``spare_44_inv_1`` (70.84, 960.16)
   * - ``u_fe_rx.shift_data[8]`` (``clk_fe``)
     - ``u_fe_rx.shift_data[12]$_DFF_P_/D``
     - ``spare_37_inv_0``, ``spare_37_inv_1`` (1526.74, 802.40)
   * - ``u_chan_upper.u_tracker.held_h_i[1]``
     - ``u_chan_upper.u_tracker.old_h_i[1]$_DFFE_PP_/D``
     - ``spare_102_inv_0``, ``spare_102_inv_1`` (2513.44, 1438.88)

Run
---

The stage took 128 s: 37 s for its own script, of which global and
detailed routing took 3.5 s, then 13 s for the final report, 28 s for the
GDS, 38 s for the views and 12 s for the list of spares. The list marks
the six spares as ``used``. Two more runs on the same start, in other
variants, the second with the patch's final comments, gave the same DEF and
netlist in 132 s and 113 s. The stage printed:

.. code-block:: text

   metal_eco: 12 nets to reroute: eco_trial_east_mid eco_trial_east_out eco_trial_middle_mid eco_trial_middle_out eco_trial_west_mid eco_trial_west_out spare_102_low spare_37_low spare_44_low {u_chan_upper.u_tracker.held_h_i\[1\]} {u_correlator.u_line.line\[9\]\[49\]} {u_fe_rx.shift_data\[8\]}
   metal_eco: 0 antenna violations after detailed routing
   metal_eco: 0 routing violations, 0 wiring faults
   metal_eco: cells added 0, removed 0, moved or resized 0
   metal_eco: layer li1 unchanged
   metal_eco: layer mcon changed on 12 nets, first eco_trial_east_mid eco_trial_east_out eco_trial_middle_mid eco_trial_middle_out eco_trial_west_mid
   metal_eco: layer met1 changed on 12 nets, first eco_trial_east_mid eco_trial_east_out eco_trial_middle_mid eco_trial_middle_out eco_trial_west_mid
   metal_eco: layer via changed on 9 nets, first eco_trial_east_mid eco_trial_east_out eco_trial_middle_out eco_trial_west_out spare_102_low
   metal_eco: layer met2 changed on 9 nets, first eco_trial_east_mid eco_trial_east_out eco_trial_middle_out eco_trial_west_out spare_102_low
   metal_eco: layer via2 changed on 2 nets, first spare_102_low {u_chan_upper.u_tracker.held_h_i\[1\]}
   metal_eco: layer met3 changed on 2 nets, first spare_102_low {u_chan_upper.u_tracker.held_h_i\[1\]}
   metal_eco: layer via3 unchanged

and ``met4``, ``via4`` and ``met5`` likewise. The rerouted nets are the
three split nets, the six new nets and the tie nets of the three clusters,
which lost two loads each. Six masks changed (``mcon``, ``met1``, ``via``,
``met2``, ``via2``, ``met3``). The east change needed ``met3``, which the
earlier trial did not. The router moved no wire of another net: the NETS
sections of the start's and the changed DEF differ in exactly these 12
nets, and their COMPONENTS sections are the same. No antenna violation
appeared, so the bridge repair and the second detailed route were not
needed.

Slack
-----

The worst slack of every mode and corner is the same before and after, on
the same paths. The figures are those of the sign-off's ``slack`` check,
extracted by sign-off, on the start (``--only slack``) and on the changed
layout (``--only frozen,slack``). Setup is the worst of the setup, recovery
and output paths, and hold the worst of the hold, removal and output paths.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before and after (ns)
     - Hold before and after (ns)
   * - func
     - ss_100C_1v60
     - 0.809
     - 0.441
   * - func
     - tt_025C_1v80
     - 4.224
     - 0.216
   * - func
     - ff_n40C_1v95
     - 4.642
     - 0.109
   * - shift
     - ss_100C_1v60
     - 10.221
     - 0.519
   * - shift
     - tt_025C_1v80
     - 14.545
     - 0.216
   * - shift
     - ff_n40C_1v95
     - 16.396
     - 0.109

The slack at each moved input was read in OpenSTA from the layout and
parasitics of the same two sign-off runs, one corner and mode per session,
with the mode's constraints and their 5% derates. The hold slack is the
same in both modes.

.. list-table::
   :header-rows: 1

   * - Input
     - Corner
     - func setup (ns)
     - shift setup (ns)
     - Hold (ns)
   * - west, ``line[10][49]/D``
     - ss
     - 10.408 to 10.251
     - 37.360 to 37.203
     - 0.745 to 0.893
   * - west
     - tt
     - 11.162 to 11.076
     - 38.114 to 38.028
     - 0.332 to 0.410
   * - west
     - ff
     - 11.429 to 11.372
     - 38.381 to 38.324
     - 0.184 to 0.236
   * - middle, ``shift_data[12]/D``
     - ss
     - 80.319 to 80.160
     - 37.678 to 37.519
     - 0.797 to 0.941
   * - middle
     - tt
     - 80.896 to 80.812
     - 38.255 to 38.171
     - 0.364 to 0.452
   * - middle
     - ff
     - 81.100 to 81.043
     - 38.459 to 38.402
     - 0.201 to 0.258
   * - east, ``old_h_i[1]/D``
     - ss
     - 9.511 to 9.365
     - 36.463 to 36.317
     - 1.631 to 1.735
   * - east
     - tt
     - 10.784 to 10.711
     - 37.736 to 37.663
     - 0.789 to 0.803
   * - east
     - ff
     - 11.222 to 11.176
     - 38.174 to 38.128
     - 0.458 to 0.466

Each pair costs its path 0.15 to 0.16 ns of setup at ss, and every hold
slack grows. The east input gains only 8 ps of hold at ff. The pair adds
52 ps to its arrival there, but the inverter's sharper edge at the input
(0.020 ns against 0.251 ns from the register's four-load net) raises the
register's library hold time by 44 ps (``report_checks -path_delay min`` on
both layouts).

The stage's own figures, at the flow's slow and fast corners and through
each net's driver, which also drives the loads that stayed, agree:

.. code-block:: text

   metal_eco: before u_correlator.u_line.line\[9\]\[49\] from u_correlator.u_line.line\[9\]\[49\]$_DFF_PP0_/Q: setup 10.223 ns, hold 0.187 ns
   metal_eco: before u_fe_rx.shift_data\[8\] from u_fe_rx.shift_data\[8\]$_DFF_P_/Q: setup 37.484 ns, hold 0.206 ns
   metal_eco: before u_chan_upper.u_tracker.held_h_i\[1\] from u_chan_upper.u_tracker.held_h_i\[1\]$_DFFE_PP_/Q: setup 7.045 ns, hold 0.393 ns
   metal_eco: after u_correlator.u_line.line\[9\]\[49\] from u_correlator.u_line.line\[9\]\[49\]$_DFF_PP0_/Q: setup 10.179 ns, hold 0.239 ns
   metal_eco: after u_fe_rx.shift_data\[8\] from u_fe_rx.shift_data\[8\]$_DFF_P_/Q: setup 37.457 ns, hold 0.239 ns
   metal_eco: after u_chan_upper.u_tracker.held_h_i\[1\] from u_chan_upper.u_tracker.held_h_i\[1\]$_DFFE_PP_/Q: setup 7.007 ns, hold 0.411 ns

Sign-off
--------

``signoff run signoff/pennon_ofdm_metal_eco.toml -j 4 --only frozen,slack``,
with ``-D flow``, ``-D netlist``, ``-D layout`` and ``-D start`` naming the
trial's build folder, took 282 s and passed both checks (SIGNOFF PARTIAL,
since the rest was left out):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 169 s
   PASS  slack        45 of 45 items passed, 280 s
   figures: period_ns=12.215 setup_slack_ns=0.80854 hold_slack_ns=0.10877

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

Whole sign-off
--------------

The stage was run again on the main build folder, whose ECO round is the
start above, and gave the changed DEF's SHA-256 again
(``ad5806677ad2eece...``, 86 s). The whole sign-off of the changed layout
then ran from the project root on commit 42e7341 (22:29 to 22:57 UTC,
1,660 s):

.. code-block:: sh

   make metal-eco PATCH=eco/trial.patch
   signoff run signoff/pennon_ofdm_metal_eco.toml -j 8 -D flow=build/flow -D netlist=build/flow/synth -D layout=build/flow/metal_eco -D start=build/flow/eco/pennon_ofdm.def --out build/signoff/pennon_ofdm_metal_eco

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 271 s
   PASS  equiv        6 of 6 items passed, 308 s
   PASS  lvs          11 of 11 items passed, 1038 s
   PASS  rtl          7 of 7 items passed, 1289 s
   PASS  drc          3 of 3 items passed, 1650 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pennon_ofdm: 31 passed; not applicable: rebuilt, levels, faults

``equiv`` proved 34 of 34 outputs and 11,445 of 11,445 registers' next
states equal to the synthesized netlist. The ``record`` check compared the
changed layout with the block's figures in ``runs/signoff.csv`` and found
every one unchanged within its bar (setup +0.80854 ns and hold +0.10877 ns
as recorded, wire length 2.8329e+06 against 2.8328e+06 um as the check prints them). The run had its
own ``--out`` and no ``--record`` (:doc:`../doc/eco`, Signing off the
change).

New cells in place of spares
----------------------------

``eco/trial_new_cells.patch`` is the same change with two new inverters
beside the east register instead of the spares of cluster 102. The stage
refused it:

.. code-block:: text

   metal_eco: line 27 adds the cell eco_bad_inv_0 (sky130_fd_sc_hd__inv_2), which is not a metal-only change: use a spare, or set METAL_ECO_ALLOW_CELLS=1 for a change of the base layers

With ``METAL_ECO_ALLOW_CELLS=1`` and ``METAL_ECO_VARIANT=metal_eco_new_cells``
it placed the two cells in room taken from the fill, routed clean in 122 s
and reported ``cells added 2, removed 0, moved or resized 1`` (the two
cells, and ``FILLER_527_5441`` cut from ``fill_8`` to ``fill_2``).
``signoff run ... --only frozen`` on that layout failed as it must:

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 150 s
           fail base_layers: 4 changes: FILLER_527_5441 (sky130_fd_sc_hd__fill_8 gone from 2517.58 1444.32 MX), FILLER_527_5441 (sky130_fd_sc_hd__fill_2 new at 2517.58 1444.32 MX), eco_bad_inv_0 (sky130_fd_sc_hd__inv_2 new at 2519.88 1444.32 MX), eco_bad_inv_1 (sky130_fd_sc_hd__inv_2 new at 2518.5 1444.32 MX)
   SIGNOFF FAIL pennon_ofdm (not signed off): 0 passed; failed: frozen; ...

Its figures were ``cells_added`` 2 and ``nets_rerouted`` 11. The resized
fill cell counts in ``base_layers``, not in ``cells_resized``.

Earlier trial
-------------

A first trial ran on the first block layout with spares (routed DEF
SHA-256 ``fa06d279050a2e9a...``). Two of its three nets were gate outputs
(``u_canceller.u_multiplier._0682_``, ``u_output.u_fifo._0215_``), whose
names synthesis does not keep. In this release candidate's netlist both
names still stand on the same gates and loads, because those units did not
change, but this trial uses registers' nets so that no such name is needed.
On that layout the same kind of patch passed ``frozen``,
``equiv``, ``rtl``, ``lvs``, ``drc`` and ``slack`` in one run of 2,366 s
(SIGNOFF PARTIAL), and its new-cell patch failed ``frozen`` on four
base-layer changes.

Not run
-------

The stage's stop on a cell that moved or was resized, on routing
violations and on antenna violations that bridges cannot cure was not seen
to act. The GDS of the first repeated run differs from that of the first
run byte for byte and was not compared further. The derivative was not
tried, and it has no sign-off configuration for a metal-only change.
