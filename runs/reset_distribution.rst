Reset distribution of release 1.3
=================================

Each domain releases its reset through a ``reset_sync``: two flops and a
test-mode bypass mux, whose output is the synchronized reset. The flow
builds no tree behind it. The net from the core synchronizer reaches about
4,900 asynchronous pins, and the repairs buffer it as they buffer any other
net of that fanout. This record measures what they built on both layouts of
release 1.3. It changes nothing in the design.

The figures come from ``make reset-report`` (``scripts/reset_report.py`` and
``scripts/reset_report.tcl``), run with ``LAYOUT``, ``SIGNOFF_OUT``,
``FLOW_BUILD`` and ``MEASURE_DIR`` set to the build folders of the release
runs in ``runs/release_run_1_3.rst``:

* block: the release run on commit 8bc79e6, its routed DEF after the ECO
  stage and the sign-off parasitics of each corner
* derivative: the release run on commit ea2a39f, in the same way

Each corner was timed in a session of its own in each mode, with
``constraints/pennon_ofdm_func.sdc`` or ``constraints/pennon_ofdm_shift.sdc``.
Both runs ended with ``27 passed, 0 failed``, in 50 s and 43 s.

Core reset tree
---------------

Depth counts the cells from the synchronizer's last flop to a pin, the
bypass mux included.

.. list-table:: From ``u_clk_rst.u_core_reset`` to the asynchronous pins
   :header-rows: 1

   * -
     - Block (8bc79e6)
     - Derivative (ea2a39f)
   * - Asynchronous pins
     - 4,887 (4,842 ``RESET_B``, 45 ``SET_B``)
     - 4,889 (4,845 ``RESET_B``, 44 ``SET_B``)
   * - Cells
     - 334: 333 buffers and the mux
     - 327: 322 buffers, 4 delay cells and the mux
   * - Buffers by type
     - ``buf_2`` 169, ``clkbuf_4`` 45, ``buf_4`` 41, ``buf_6`` 21,
       ``buf_12`` 21, ``buf_16`` 15, ``buf_8`` 6, ``clkbuf_1`` 5,
       ``clkbuf_8`` 5, ``buf_1`` 4, ``clkbuf_2`` 1
     - ``buf_2`` 150, ``clkbuf_4`` 51, ``buf_4`` 41, ``buf_6`` 33,
       ``buf_12`` 20, ``clkbuf_1`` 6, ``buf_8`` 6, ``buf_16`` 6, ``buf_1`` 5,
       ``bufbuf_16`` 1, ``clkbuf_2`` 1, ``clkbuf_8`` 1, ``clkbuf_16`` 1
   * - Delay cells
     - none
     - ``dlygate4sd3_1`` 3, ``clkdlybuf4s25_2`` 1
   * - Inverters
     - none
     - none
   * - Depth
     - 8 to 24 levels, 64% of the pins at 14 to 17
     - 9 to 23 levels, 94% of the pins at 13 to 21
   * - Design repair in placement
     - 317
     - 307
   * - Design repair in the route stage
     - 12
     - 5
   * - Timing repair
     - 1 (route stage)
     - 9 (clock tree stage), 2 (route stage)
   * - Hold repair
     - 3 (clock tree stage)
     - 3 (clock tree stage), and 2 buffers that it resized into delay cells
   * - Synthesis
     - the mux (``_1330_``)
     - the mux (``_1449_``)

Almost the whole tree is the design repair of timing-driven placement, whose
cells the router names ``rebuffer``. The script tells the repairs apart by
the stage in which each cell first appears and by the stage's logs, because
design and timing repair name their cells alike: in the derivative the 37
buffers of the clock tree stage's timing repair are named ``load_slew`` and
``max_cap``, and its log shows ``RSZ-0040 Inserted 37 buffers`` with no
design repair in that stage.

The cells of the hold repair:

.. code-block:: text

   block core: hold7737 at level 2 ahead of 4887 asynchronous pins, clkdlybuf4s50_1 in the clock tree stage, buf_2 now
   block core: hold7738 at level 3 ahead of 4887 asynchronous pins, clkdlybuf4s50_1 in the clock tree stage, clkbuf_1 now
   block core: hold7739 at level 4 ahead of 4887 asynchronous pins, dlygate4sd3_1 in the clock tree stage, buf_2 now
   derivative core: load_slew7328 at level 3 ahead of 4889 asynchronous pins, buf_8 from timing repair,
     became clkdlybuf4s25_2 in the route stage, whose hold repair resized 111 cells
   derivative core: hold7354 at level 7 ahead of 3897 asynchronous pins, dlygate4sd3_1 in the clock tree stage, dlygate4sd3_1 now
   derivative core: hold7355 at level 8 ahead of 3897 asynchronous pins, dlygate4sd3_1 in the clock tree stage, dlygate4sd3_1 now
   derivative core: hold7356 at level 9 ahead of 3897 asynchronous pins, clkbuf_2 in the clock tree stage, buf_6 now
   derivative core: load_slew5268 at level 9 ahead of 992 asynchronous pins, buf_8 from design repair,
     became dlygate4sd3_1 in the clock tree stage, whose hold repair resized 32 cells

In the block the three cells sit right behind the mux, ahead of every pin,
and the route stage sized the delay cells down to buffers (0.474 ns of the
path at ss, 0.164 ns at ff). In the derivative they stay delay cells, and
every pin has the resized buffer at level 3 and either the three hold cells
or the other resized buffer ahead of it. The logs give no cell names for a
resize, so the two resized buffers are given to the hold repair only
because it is the step of their stage that resizes toward slower cells.

Recovery and removal
--------------------

Worst slack over all asynchronous pins of the core tree, in ns, with the end
point (register names without their ``$_DFF`` suffix). Every pin was timed
in both checks in ``func`` and for recovery in ``shift``.

.. list-table:: Block (8bc79e6)
   :header-rows: 1

   * - Corner
     - ``func`` recovery
     - ``func`` removal
     - ``shift`` recovery
   * - ss
     - 3.905 ``u_split_lower.step[4]``
     - 1.009 ``u_select.split_q[2]``
     - 12.048 ``u_split_lower.step[0]``
   * - tt
     - 7.437 ``u_split_lower.step[4]``
     - 0.548 ``u_select.split_q[2]``
     - 15.574 ``u_split_lower.step[0]``
   * - ff
     - 8.927 ``u_split_lower.step[4]``
     - 0.355 ``u_select.split_q[2]``
     - 17.062 ``u_split_lower.step[0]``

.. list-table:: Derivative (ea2a39f)
   :header-rows: 1

   * - Corner
     - ``func`` recovery
     - ``func`` removal
     - ``shift`` recovery
   * - ss
     - 1.288 ``u_canceller.u_line.line[11][2]``
     - 3.724 ``u_correlator.acquired``
     - 9.488 ``u_canceller.u_line.line[17][4]``
   * - tt
     - 6.156 ``u_canceller.u_line.line[11][2]``
     - 1.953 ``u_canceller.psi[15]``
     - 14.314 ``u_canceller.u_line.line[17][4]``
   * - ff
     - 8.080 ``u_canceller.u_line.line[17][4]``
     - 1.307 ``u_canceller.psi[15]``
     - 16.226 ``u_canceller.u_line.line[17][4]``

In ``func`` the checks start at the synchronizer's last flop and are timed
against ``clk_core``. In ``shift`` the bypass mux passes ``rst_core_n`` from
its pin, recovery is the constraints' 20 ns bound from the reset ports, and
no removal check exists, because the constraints hold the resets steady
while the chains shift. The smallest recovery margin is the derivative's at
ss. Its path runs 10.5 ns from the flop's clock pin to
``u_canceller.u_line.line[11][2]/RESET_B``, and 3.3 ns of that is the
hold repair's cells:

.. code-block:: text

   0.7866    5.0592 ^ load_slew7328/X (sky130_fd_sc_hd__clkdlybuf4s25_2)
   1.1250    6.9250 ^ hold7354/X (sky130_fd_sc_hd__dlygate4sd3_1)
   1.1435    8.0686 ^ hold7355/X (sky130_fd_sc_hd__dlygate4sd3_1)
   0.2314    8.2999 ^ hold7356/X (sky130_fd_sc_hd__buf_6)
            13.6240   data arrival time
            14.9124   library recovery time
             1.2884   slack (MET)

Why the hold repair put cells on the tree
-----------------------------------------

No check of either sign-off mode asks for them. The repair view times the
clock tree stage's own DEF with the constraints that the stage wrote
(``4_cts.sdc``) and wires estimated from the placement, as the flow had
them when it repaired hold, once as built and once with the cells of that
stage's hold repair on the tree and ahead of the mux taken out. For the
block these are ``hold7737`` to ``hold7739``, ``hold7740`` to ``hold7743``
on the ``test_mode`` net ahead of the mux's select, ``hold7744`` on the
front-end tree and ``hold7751`` on the decoder tree. Worst removal slack
through each mux input, in ns:

.. list-table:: Core mux at the clock tree stage
   :header-rows: 1

   * - Input
     - Start
     - Block ss, with / without
     - Block ff, with / without
     - Derivative ss, with / without
     - Derivative ff, with / without
   * - ``A0``
     - synchronizer flop
     - 3.284 / 0.765
     - 1.243 / 0.289
     - 3.012 / 1.189
     - 1.131 / 0.435
   * - ``S``
     - ``test_mode``
     - 4.733 / -1.166
     - 1.656 / -0.468
     - 0.843 / -0.981
     - 0.311 / -0.385
   * - ``A1``
     - ``rst_core_n``
     - not timed
     - not timed
     - not timed
     - not timed

The synchronizer's own removal check (``A0``) keeps more than the repair's
0.1 ns margin without the cells. The check that fails without them starts
at ``test_mode``, passes the mux's select and ends at the core's
asynchronous pins, timed against ``clk_scan``. The layout constraints leave
``test_mode`` free, so that both modes are repaired at once, and they were
read once before the clock tree was built and once after. The scan ports'
input delays carry ``-add_delay``, so the delay set before the tree, with no
reference pin, stays beside the one at the mean arrival, and ``test_mode``
arrives at the bare ``clk_scan`` edge, without the 1.3 to 3.6 ns of the
tree (``4_cts.sdc``):

.. code-block:: text

   set_input_delay 0.0000 -clock [get_clocks {clk_scan}] -min -add_delay [get_ports {test_mode}]
   set_input_delay 0.0000 -clock [get_clocks {clk_scan}] -min -add_delay -reference_pin [get_pins {u_fft[1].u_engine.result3[12]$_DFFE_PP_/CLK}] [get_ports {test_mode}]

In ``func`` ``test_mode`` is held at 0 and in ``shift`` at 1, so sign-off
has no such path. The same pair stands for ``scan_en``, and the
derivative's clock tree stage began its hold repair at a scan enable pin,
``u_clk_rst.u_core_reset.stage1$_DFF_PN0_/SCE`` (-2.304 ns), which fits the
same cause.

Front-end and decoder resets
----------------------------

.. list-table::
   :header-rows: 1

   * - Tree
     - Pins
     - Cells
     - Depth
     - Hold repair cells
     - ``func`` recovery / removal at ss, ff
   * - front end, block
     - 9
     - 3: ``clkbuf_2``, ``clkdlybuf4s25_2``, ``mux2_8``
     - 3
     - ``hold7744``, clock tree stage
     - 80.092 / 0.885, 80.969 / 0.290
   * - front end, derivative
     - 9
     - 9: 8 buffers and the mux
     - 3
     - none
     - 80.182 / 0.650, 81.011 / 0.198
   * - decoder, block
     - 68
     - 9: 6 buffers, a delay cell, an inverter and a ``mux2i_1``
     - 5 to 6
     - ``hold7751`` (clock tree stage), ``hold8381`` and ``hold8382``
       (route stage)
     - 8.144 / 1.509, 10.641 / 0.421
   * - decoder, derivative
     - 68
     - 8: 6 buffers, an inverter and a ``mux2i_1``
     - 5 to 6
     - none
     - 8.947 / 1.073, 10.858 / 0.306

The block's front-end cell serves the same ``test_mode`` check (-2.383 ns
at ss without the cells, while the flop's own removal keeps 0.457 ns). The
decoder's ``hold7751`` serves a real check: without the cells the decoder
synchronizer's removal at ``u_output.status_tail[0]`` falls to 0.047 ns at
ff, under the repair's margin. The route stage's ``hold8381`` and
``hold8382`` have no repair view, because that stage repaired on
global-route wires, which no DEF keeps.

Conclusion
----------

The core reset tree that the repairs built meets recovery and removal at
every corner in ``func``, and recovery in ``shift``, on both layouts. It is
deep and uneven (8 to 24 levels), and its hold repair cells answer a check
that exists only in the layout constraints. In the derivative they cost
3.3 ns of the recovery path at ss, where its recovery margin is smallest
(1.288 ns).

A planned tree, driven from the synchronizer through a fixed number of
buffer levels, would bound the depth to about five levels and make the
recovery and removal margins follow from its insertion delay against the
clock tree's, rather than from what the repairs left. It would not remove
the cause of the hold cells. A tree that repair may not touch would move
the delay onto ``test_mode`` ahead of the mux, where it already stands in
the block. The cause is in the layout constraints, which keep the
``clk_scan`` input delay set before the tree on ``test_mode``, ``scan_en``
and ``scan_in``. For timing alone the present tree serves, so a planned
tree is not needed for 1.4. The constraint is worth mending first, and the
figures above are the baseline to compare against.

Not run or still open
---------------------

* The route stage's hold repair cells (the block's ``hold8381`` and
  ``hold8382`` on the decoder tree, and the derivative's resize of
  ``load_slew7328``) have no repair view, so the check that asked for them is
  not known.
* The repair view times the clock tree stage's DEF as written, after the
  repair's own resizing and legalization, so its slacks without the cells
  approximate the state that the repair saw, not reproduce it.
* The cause named above was read from the written constraints and the
  repair view. No layout was rebuilt without the stale input delays, so the
  cells' absence from such a layout is not shown.
* No reset path passes through an SRAM macro, so none of the figures rest
  on the typical-only SRAM views.
* An earlier version of the script, which changed only what it printed,
  gave 1.289 and 3.717 ns for the derivative's ss recovery and removal. The
  sessions of this version repeat to the picosecond. The cause of the
  difference was not found.
