Reset distribution
==================

Each domain releases its reset through a ``reset_sync``: two flops and a
test-mode bypass mux, whose output is the synchronized reset. The flow
builds no tree behind it. The net from the core synchronizer reaches about
4,900 asynchronous pins, and the repairs buffer it as they buffer any other
net of that fanout. This record measures what they built on the release
candidate layouts of 1.4, with release 1.3's layouts as the comparison. It
changes nothing in the design.

Runs
----

The figures come from ``make reset-report`` (``scripts/reset_report.py`` and
``scripts/reset_report.tcl``, unchanged since commit f3b89f6), run in the
main build with the defaults of ``LAYOUT``, ``SIGNOFF_OUT``, ``FLOW_BUILD``
and ``MEASURE_DIR``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Command
     - Layout
     - Parasitics
   * - Block
     - ``make reset-report``
     - ``build/flow/eco/pennon_ofdm.def``
     - ``build/signoff/pennon_ofdm/parasitics``
   * - Derivative
     - ``make reset-report CONFIG=pennon_ofdm_one_engine``
     - ``build/pennon_ofdm_one_engine/flow/eco/pennon_ofdm.def``
     - ``build/signoff/pennon_ofdm_one_engine/parasitics``

Both layouts are the release 1.4 candidates, built by the flow of commit
ec80987. The block's routed DEF has SHA-256
ff143ca0b0b17fd32b883565305c6bafb4d9a69518224376dd50029a1b1b27a5 and the
derivative's
6e7eb7d126cd745de37887e6f9f5c71166313f3fdea87b5feb0e592c4cdf6361. The
parasitics are each corner's SPEF from the whole sign-off with ``--record``
of that layout. The derivative's run on commit ec80987 passed. The block's
run had passed its ``parasitics`` check but had not ended when the block
was measured. Each corner was timed in a session of its own in each mode,
with ``constraints/pennon_ofdm_func.sdc`` or
``constraints/pennon_ofdm_shift.sdc``. Both runs ended with
``27 passed, 0 failed``.

Core reset tree
---------------

Depth counts the cells from the synchronizer's last flop to a pin, the
bypass mux included. The synchronizer's output also feeds the scan data
input (``SCD``) of the next flop in its chain, which is not counted among
the pins.

.. list-table:: From ``u_clk_rst.u_core_reset`` to the asynchronous pins, release 1.4
   :header-rows: 1

   * -
     - Block
     - Derivative
   * - Asynchronous pins
     - 4,887 (4,838 ``RESET_B``, 49 ``SET_B``)
     - 4,889 (4,843 ``RESET_B``, 46 ``SET_B``)
   * - Cells
     - 297 (294 buffers, 2 delay cells and the mux)
     - 320 (316 buffers, 3 delay cells and the mux)
   * - Buffers by type
     - ``buf_2`` 159, ``buf_4`` 67, ``buf_6`` 24, ``clkbuf_4`` 19,
       ``clkbuf_8`` 10, ``buf_8`` 5, ``buf_12`` 4, ``buf_1`` 2,
       ``clkbuf_1`` 2, ``clkbuf_2`` 2
     - ``buf_2`` 177, ``clkbuf_4`` 40, ``buf_4`` 37, ``buf_6`` 25,
       ``buf_12`` 25, ``buf_16`` 7, ``buf_1`` 1, ``clkbuf_1`` 1,
       ``clkbuf_2`` 1, ``clkbuf_8`` 1, ``clkbuf_16`` 1
   * - Delay cells
     - ``clkdlybuf4s50_1`` 1, ``dlygate4sd1_1`` 1
     - ``clkdlybuf4s50_1`` 3
   * - Inverters
     - none
     - none
   * - Depth
     - 5 to 17 levels, 63% of the pins at 11 to 14
     - 10 to 21 levels, 83% of the pins at 13 to 18
   * - Design repair in placement
     - 283
     - 307
   * - Design repair in the route stage
     - 12
     - 6
   * - Timing repair
     - none
     - 2 (clock tree stage)
   * - Hold repair
     - 1 (clock tree stage), and 2 placement buffers that the route stage
       resized into delay cells
     - 4 (clock tree stage)
   * - Synthesis
     - the mux (``_1336_``, ``mux2_1``)
     - the mux (``_1427_``, ``mux2_4``)

Almost the whole tree is still the design repair of timing-driven
placement, whose cells the router names ``rebuffer``. The script gives each
cell to a repair by the stage DEF in which it first appears and by the
repairs that the stage's logs show, because design and timing repair name
their cells alike.

The hold repair's cells on the core trees:

.. code-block:: text

   block core: load_slew4811 at level 2 ahead of 4887 asynchronous pins, buf_6 from design repair,
     became clkdlybuf4s50_1 in the route stage, whose hold repair resized 80 cells
   block core: rebuffer3622 at level 4 ahead of 992 asynchronous pins, clkbuf_4 from design repair,
     became dlygate4sd1_1 in the route stage, whose hold repair resized 80 cells
   block core: hold repair cell hold7601 at level 5 ahead of 7 asynchronous pins, clkbuf_1 in the clock tree stage, clkbuf_1 now
   derivative core: hold repair cell hold8535 at level 4 ahead of 4889 asynchronous pins, clkdlybuf4s50_1 in the clock tree stage, clkdlybuf4s50_1 now
   derivative core: hold repair cell hold8536 at level 5 ahead of 4889 asynchronous pins, clkdlybuf4s50_1 in the clock tree stage, clkdlybuf4s50_1 now
   derivative core: hold repair cell hold8537 at level 6 ahead of 4889 asynchronous pins, clkdlybuf4s50_1 in the clock tree stage, clkdlybuf4s50_1 now
   derivative core: hold repair cell hold8538 at level 7 ahead of 4889 asynchronous pins, clkbuf_1 in the clock tree stage, buf_6 now

In the block the clock tree stage's hold repair left a single cell,
``hold7601``, ahead of seven pins of ``u_select.line_q``. It takes 0.765 ns of
its shortest path at ss and 0.238 ns at ff. The delay ahead of every pin is
``load_slew4811`` right behind the mux, a placement buffer that now is a
``clkdlybuf4s50_1`` and takes 0.967 ns of the worst recovery path at ss.
The route stage's timing repair sized 3,672 cells (68 of them down) and
its hold repair resized 80, and the logs name neither set. The two resized
cells are given to the hold repair only because a delay cell is what a hold
repair chooses.

In the derivative the four cells stand behind the mux and two buffers,
ahead of every pin, and three of them are still delay cells. They take
2.754 ns of the worst recovery path at ss and 0.974 ns of the worst
removal path at ff.

Recovery and removal
--------------------

Worst slack over all asynchronous pins of the core tree, in ns, with the end
point (register names without their ``$_DFF`` suffix). Every pin was timed
in both checks in ``func`` and for recovery in ``shift``.

.. list-table:: Block, release 1.4
   :header-rows: 1

   * - Corner
     - ``func`` recovery
     - ``func`` removal
     - ``shift`` recovery
   * - ss
     - 2.601 ``u_correlator.u_line.line[9][48]``
     - 1.977 ``u_split_lower.narrow_valid``
     - 10.219 ``u_correlator.u_line.line[9][48]``
   * - tt
     - 6.704 ``u_correlator.u_line.line[9][48]``
     - 1.114 ``u_split_lower.narrow_valid``
     - 14.545 ``u_correlator.u_line.line[9][48]``
   * - ff
     - 8.454 ``u_split_lower.buffer_address[2]``
     - 0.732 ``u_split_lower.narrow_valid``
     - 16.395 ``u_correlator.u_line.line[9][48]``

.. list-table:: Derivative, release 1.4
   :header-rows: 1

   * - Corner
     - ``func`` recovery
     - ``func`` removal
     - ``shift`` recovery
   * - ss
     - 1.942 ``u_split_lower.accumulator_q[1][31]``
     - 3.496 ``u_select.split_i[2]``
     - 10.309 ``u_split_lower.narrow_i[13]``
   * - tt
     - 6.293 ``u_split_lower.accumulator_q[1][31]``
     - 1.995 ``u_select.split_i[2]``
     - 14.534 ``u_split_lower.narrow_i[13]``
   * - ff
     - 8.168 ``u_split_lower.accumulator_q[1][31]``
     - 1.326 ``u_select.split_i[2]``
     - 16.369 ``u_split_lower.narrow_i[13]``

In ``func`` the checks start at the synchronizer's last flop and are timed
against ``clk_core``. In ``shift`` the bypass mux passes ``rst_core_n`` from
its pin, recovery is the constraints' 20 ns bound from the reset ports, and
no removal check exists, because the constraints hold the resets steady
while the chains shift.

The smallest recovery margin is the derivative's at ss. Its path runs
9.84 ns from the flop's clock pin through 17 levels, and the hold repair's
four cells are 2.754 ns of it:

.. code-block:: text

   0.3355    4.1448 ^ _1427_/X (sky130_fd_sc_hd__mux2_4)
   0.1867    4.3314 ^ rebuffer3830/X (sky130_fd_sc_hd__buf_6)
   0.1955    4.5269 ^ load_slew8630/X (sky130_fd_sc_hd__buf_12)
   0.8481    5.3750 ^ hold8535/X (sky130_fd_sc_hd__clkdlybuf4s50_1)
   0.8364    6.2114 ^ hold8536/X (sky130_fd_sc_hd__clkdlybuf4s50_1)
   0.8715    7.0829 ^ hold8537/X (sky130_fd_sc_hd__clkdlybuf4s50_1)
   0.1983    7.2812 ^ hold8538/X (sky130_fd_sc_hd__buf_6)
            12.9689   data arrival time
            14.9104   data required time
             1.9415   slack (MET)

The block's worst recovery path at ss runs 9.36 ns through 17 levels. It
holds ``load_slew4811`` (0.967 ns) and ends in six levels of 0.74 to
0.79 ns each, five of them ``buf_2``.

Why the hold repair put cells on the trees
------------------------------------------

No check of either sign-off mode asks for them. The repair view times the
clock tree stage's own DEF with the constraints that the stage wrote
(``4_cts.sdc``) and wires estimated from the placement, at the two corners
that the flow repairs at, once as built and once with that stage's hold
repair cells on the trees and on ``test_mode`` ahead of the muxes taken
out. For the block these are ``hold7597`` to ``hold7599`` (front end),
``hold7601`` (core) and ``hold7607`` (decoder). For the derivative they are
``hold8535`` to ``hold8538`` (core), ``hold8543`` to ``hold8545`` on the
``test_mode`` net ahead of the front-end and decoder muxes' selects,
``hold8546`` (front end) and ``hold8556`` (decoder).

Synthesis mapped the bypass muxes differently in the two configurations.
The synchronizer enters the block's core and front-end muxes at ``A0`` and
the derivative's core mux at ``A1``, whose select goes through an inverter.
It enters both decoder muxes at ``A1``. No path from a reset port through
the other data input is timed in the repair view. Worst removal slack in
ns, with the cells and without them:

.. list-table:: Repair view of the clock tree stage, release 1.4
   :header-rows: 1

   * - Tree
     - Start
     - ss, with / without
     - ff, with / without
   * - core, block
     - synchronizer flop
     - 0.936 / 0.571
     - 0.376 / 0.243
   * - core, block
     - ``test_mode``
     - 0.643 / 0.278
     - 0.184 / 0.052
   * - core, derivative
     - synchronizer flop
     - 3.410 / 0.890
     - 1.319 / 0.332
   * - core, derivative
     - ``test_mode``
     - 1.177 / -1.343
     - 0.496 / -0.491
   * - front end, block
     - synchronizer flop
     - 3.168 / 0.458
     - 1.209 / 0.146
   * - front end, block
     - ``test_mode``
     - 0.893 / -1.821
     - 0.304 / -0.759
   * - front end, derivative
     - synchronizer flop
     - 1.228 / 1.094
     - 0.400 / 0.356
   * - front end, derivative
     - ``test_mode``
     - 1.236 / -2.076
     - 0.380 / -0.788
   * - decoder, block
     - synchronizer flop
     - 0.542 / 0.414
     - 0.130 / 0.088
   * - decoder, block
     - ``test_mode``
     - 3.366 / 3.238
     - 1.133 / 1.092
   * - decoder, derivative
     - synchronizer flop
     - 0.677 / 0.579
     - 0.174 / 0.152
   * - decoder, derivative
     - ``test_mode``
     - 4.018 / 0.606
     - 1.425 / 0.224

The repair keeps a hold margin of 0.1 ns (``HOLD_SLACK_MARGIN``). For most
cells the check under that margin starts at ``test_mode``, passes the mux's
select and ends at the asynchronous pins, timed against ``clk_scan``:

* derivative core, ``hold8535`` to ``hold8538``: -1.343 ns at ss without
  them, while the synchronizer's own removal keeps 0.890 ns
* block front end, ``hold7597`` to ``hold7599``: -1.821 ns at ss without
  them, against 0.458 ns from the synchronizer
* derivative front end, ``hold8543`` to ``hold8545`` on ``test_mode``:
  -2.076 ns at ss without them and 1.236 ns with them, of which they hold
  3.225 ns
* block core, ``hold7601``: 0.052 ns at ff without it at
  ``u_select.line_q[8][4]``, one of its seven pins, under the margin, while
  the synchronizer keeps 0.243 ns there

The block's decoder cell ``hold7607`` serves a real check, as ``hold7751``
did in release 1.3. Without it the decoder synchronizer's removal at
``u_output.u_fifo.read_pointer_core[4]`` falls to 0.088 ns at ff. The view
does not show what asked for the derivative's ``hold8546`` and ``hold8556``.
With every cell taken out, its front-end synchronizer keeps 0.356 ns at ff,
its decoder synchronizer 0.152 ns and the decoder's ``test_mode`` check
0.224 ns, all above the margin.

The cause is the one that the record of release 1.3 found. The layout
constraints (``constraints/pennon_ofdm_flow.sdc``, unchanged in this
release) leave ``test_mode`` and ``scan_en`` free, so that both modes are
repaired at once, and they are read once before the clock tree is built
and once after. Their input delays carry ``-add_delay``, so the delay set
before the tree, with no reference pin, stays beside the one at the mean
arrival, and both ports arrive at the bare ``clk_scan`` edge, without the
tree's insertion delay. The block's ``4_cts.sdc`` holds:

.. code-block:: text

   set_input_delay 0.0000 -clock [get_clocks {clk_scan}] -min -add_delay [get_ports {test_mode}]
   set_input_delay 0.0000 -clock [get_clocks {clk_scan}] -min -add_delay -reference_pin [get_pins {u_output.u_fifo.storage[0][24]$_DFFE_PP_/CLK}] [get_ports {test_mode}]

The derivative's holds the same pair with its own reference pin, and both
hold it for ``scan_en``. In ``func`` ``test_mode`` is held at 0 and in
``shift`` at 1, so sign-off has no such path. The hold repair of both clock
tree stages began at a scan enable pin, and in the block its second row
ends at the front-end pin of the ``test_mode`` check above (block, then
derivative, ``4_1_cts.log``):

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% |  -2.313 | -2265.509 | u_fe_rx.shift_data\[35\]$_DFF_P_/SCE
           1 |       0 |       5 |            0 |    +0.0% |  -1.476 | -12.943 | u_fe_rx.beat_count\[3\]$_DFFE_PP0P_/RESET_B

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% |  -2.259 | -1867.284 | u_clk_rst.u_core_reset.stage1$_DFF_PN0_/SCE

The scan inputs (``scan_in``) carry only the pair with a reference pin in
both releases. The record of release 1.3 named them with ``test_mode`` and
``scan_en``, which its own ``4_cts.sdc`` does not bear out.

Front-end and decoder resets
----------------------------

.. list-table:: Release 1.4
   :header-rows: 1

   * - Tree
     - Pins
     - Cells
     - Depth
     - Hold repair cells
   * - front end, block
     - 9
     - 5: ``buf_2``, ``mux2_8``, 2 ``clkdlybuf4s50_1``, ``dlygate4sd3_1``
     - 5
     - ``hold7597`` to ``hold7599`` behind the mux (clock tree stage)
   * - front end, derivative
     - 9
     - 9: 8 buffers and the ``mux2_8``
     - 4
     - ``hold8546`` ahead of the mux (clock tree stage)
   * - decoder, block
     - 68
     - 8: 5 buffers, a delay cell, an inverter and a ``mux2i_1``
     - 4 to 5
     - ``hold7607`` (clock tree stage, resized into ``clkdlybuf4s50_1`` in
       the route stage), ``hold7931`` (route stage)
   * - decoder, derivative
     - 68
     - 22: 20 buffers, an inverter and a ``mux2i_1``
     - 7 to 9
     - ``hold8556`` (clock tree stage), ``hold8646``, ``hold8723`` and
       ``hold8741`` (route stage)

Worst slack in ns at ss, tt and ff:

.. list-table::
   :header-rows: 1

   * - Tree
     - ``func`` recovery
     - ``func`` removal
     - ``shift`` recovery
   * - front end, block
     - 77.075, 79.005, 79.796
     - 3.155, 1.758, 1.187
     - 15.439, 17.407, 18.232
   * - front end, derivative
     - 79.716, 80.537, 80.852
     - 1.197, 0.609, 0.382
     - 18.023, 18.892, 19.252
   * - decoder, block
     - 8.853, 10.202, 10.773
     - 1.293, 0.731, 0.463
     - 15.635, 17.539, 18.363
   * - decoder, derivative
     - 9.034, 10.329, 10.872
     - 0.856, 0.448, 0.259
     - 16.588, 18.077, 18.728

The worst end points are ``u_fe_rx.frame_toggle`` (block) and
``u_fe_rx.error_toggle`` (derivative, ``frame_toggle`` in ``shift`` at
ff) for front-end recovery,
``u_fe_rx.beat_strobe`` and ``u_fe_rx.locked`` for its removal,
``u_output.u_fifo.read_pointer_core[4]`` and ``[1]`` (``[0]`` in ``shift``
on the derivative) for decoder recovery, and
``u_output.u_fifo.write_pointer[0]`` and ``u_output.status_tail[1]``
(``[0]`` at ff) for its removal. The smallest removal margin of all the
trees is the derivative decoder's 0.259 ns at ff, with 0.175 ns of hold
repair cells on the path. The block's front-end cells take 2.930 ns of its
removal path at ss.

Against release 1.3
-------------------

Release 1.3's figures come from the same script on the release runs of
commits 8bc79e6 (block) and ea2a39f (derivative). The whole set is in this
record as of commit f3b89f6.

.. list-table:: Core reset tree
   :header-rows: 1

   * -
     - Block 1.3
     - Block 1.4
     - Derivative 1.3
     - Derivative 1.4
   * - Cells
     - 334
     - 297
     - 327
     - 320
   * - Depth in levels
     - 8 to 24
     - 5 to 17
     - 9 to 23
     - 10 to 21
   * - Hold repair cells ahead of every pin
     - 3, sized down to buffers in the route stage
     - ``load_slew4811``, resized in the route stage
     - ``load_slew7328``, resized in the route stage
     - 4
   * - Hold repair delay on the worst recovery path at ss
     - 0.474 ns
     - 0.967 ns
     - 3.3 ns
     - 2.754 ns
   * - ``func`` recovery at ss
     - 3.905 ns
     - 2.601 ns
     - 1.288 ns
     - 1.942 ns
   * - ``func`` removal at ff
     - 0.355 ns
     - 0.732 ns
     - 1.307 ns
     - 1.326 ns
   * - ``shift`` recovery at ss
     - 12.048 ns
     - 10.219 ns
     - 9.488 ns
     - 10.309 ns

The reset synchronizers, their muxes and the layout constraints did not
change between the releases. The trees differ because the repairs built
them anew on a new placement, with the spare clusters and this release's
clock tree stage.

Conclusion
----------

Both core reset trees of release 1.4 meet recovery and removal at every
corner in ``func``, and recovery in ``shift``. The smallest margins are
1.942 ns of recovery (derivative, ss) and 0.732 ns of removal (block, ff).
The trees are still deep and uneven (5 to 17 and 10 to 21 levels), and
with no change to the reset design their margins moved by up to 1.3 ns
from release 1.3.

Hold delay cells sit on the reset nets in 1.4 as well: four ahead of every
core pin in the derivative, three on the block's front-end tree, one on
seven of the block's core pins, and two placement buffers on the block's
core tree that the route stage resized into delay cells. Where the repair
view shows the check behind a cell of the clock tree stage, it is the
removal check from ``test_mode`` through the muxes' selects, which exists
only in the layout constraints because of the stale ``clk_scan`` input
delay on ``test_mode``. The one exception is the block decoder's
``hold7607``, which serves the decoder synchronizer's own removal at ff.
In the derivative the core tree's cells cost 2.754 ns of the recovery path
at ss, where its recovery margin is smallest.

A planned tree, driven from the synchronizer through a fixed number of
buffer levels, would bound the depth to about five levels and make the
recovery and removal margins follow from its insertion delay against the
clock tree's, so that they would not move from layout to layout. It would
not remove the cause of the hold cells. A tree that repair may not touch
would push the delay onto ``test_mode`` ahead of the mux, which is where
the derivative's repair put ``hold8543`` to ``hold8545`` for its front-end
tree in this release. For timing alone the present trees serve, so a
planned tree is not needed. The constraint is worth mending first, and the
figures above are the baseline to compare against.

Not run or still open
---------------------

* The route stage's cells (the block's ``hold7931``, the resizes of
  ``load_slew4811``, ``rebuffer3622`` and ``hold7607``, and the
  derivative's ``hold8646``, ``hold8723`` and ``hold8741``) have no repair
  view, because that stage repaired on global-route wires, which no DEF
  keeps. The check that asked for them is not known, and the resizes are
  given to the hold repair by inference only.
* The repair view does not show the check that asked for the derivative's
  ``hold8546`` and ``hold8556``.
* The repair view times the clock tree stage's DEF as written, after the
  repair's own resizing and legalization, so its slacks without the cells
  approximate the state that the repair saw, not reproduce it.
* The cause named above was read from the written constraints, the repair
  view and the repair logs. No layout was rebuilt without the stale input
  delays, so the cells' absence from such a layout is not shown.
* The block was measured on the parasitics of its whole sign-off before
  that run had ended. Its verdict is not part of this record.
* No reset path passes through an SRAM macro, so none of the figures rest
  on the typical-only SRAM views.
* For release 1.3 an earlier version of the script gave 1.289 and 3.717 ns
  for the derivative's ss recovery and removal. The cause of the difference
  was not found.
