Scan
====

Every flip-flop of ``pennon_ofdm`` is a mux-D scan flip-flop on one of eight
chains, from ``scan_in[k]`` to ``scan_out[k]``. The RTL declares the scan ports
and ties ``scan_out`` low. The layout flow swaps the flops for their scan twins
after the floorplan and stitches the chains by location after global
placement. The SRAM macros are not scanned, but the read data registers in
their wrappers are. The spare flip-flops (one in each spare cluster, see
:doc:`floorplan`) are the only exception: they are placed after the chains
are stitched, hold their clock, data and reset pins low, and join no chain.

Ports and shift mode
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Value in shift
     - Use
   * - ``test_mode``
     - 1
     - selects ``clk_scan`` at the three root muxes, bypasses the reset
       synchronizers and holds every SRAM chip select off
   * - ``scan_en``
     - 1
     - selects SCD at every scan flip-flop and opens every clock gate
       through its test enable
   * - ``clk_scan``
     - 40 ns period
     - shift clock of every tree
   * - ``rst_core_n``, ``rst_dec_n``, ``rst_fe_n``
     - 1
     - reach the flops directly while ``test_mode`` is high
   * - ``scan_in[7:0]``
     - shift data
     - taken at the rising edge of ``clk_scan``
   * - ``scan_out[7:0]``
     - shift data
     - last flop of each chain, through a buffer

Insertion in the flow
---------------------

Two scripts in ``flow/`` do the work as hooks of the layout flow. Both use
only OpenROAD and odb commands. Set them in ``flow/config.mk``::

   export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
   export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

``scan_replace.tcl`` runs at the end of the floorplan step, before macro
placement and the power grid. It replaces every plain flop by the scan cell
of the same function and drive, under the same instance name, so that
equivalence and the bench still find every register.

.. list-table::
   :header-rows: 1

   * - Plain cell
     - Scan cell
   * - ``sky130_fd_sc_hd__dfrtp_N``
     - ``sky130_fd_sc_hd__sdfrtp_N``
   * - ``sky130_fd_sc_hd__dfstp_N``
     - ``sky130_fd_sc_hd__sdfstp_N``
   * - ``sky130_fd_sc_hd__dfxtp_N``
     - ``sky130_fd_sc_hd__sdfxtp_N``
   * - ``sky130_fd_sc_hd__edfxtp_N``
     - ``sky130_fd_sc_hd__sedfxtp_N``

SCE is joined to ``scan_en`` and SCD to the flop's own Q until the chains are
stitched. Any other flop type stops the step with an error. The timing-driven
global placement and the repair after it buffer ``scan_en``, and on the
placed block the 9,697 SCE pins hang on 502 nets of at most 49 loads.

``scan_stitch.tcl`` runs after global placement. It finds each flop's tree by
tracing its clock pin back to a clock port, through buffers, through the root
gates (``CLK``) and through the root muxes (``A0``). The gated branches
therefore count as the ``clk_core`` tree. The trees are taken west to east in
the order of their mean x, and the flops of each tree are sorted by x. That
sequence is cut into eight runs of equal length, so that each chain covers a
strip of the core and leaves its tree only where the tree ends inside the
strip. Within a strip the west half is ordered in bands going north and the
east half in bands coming back south, so both ends of a chain lie near the
scan pins on the south edge. The band height is set from the density of the
flops.

Three rules override the ordering:

* The first stage of a synchronizer (an instance matching ``*.stage1*``,
  from ``sync_2ff`` and ``reset_sync``) is kept directly in front of the flop
  that it feeds. Its Q then drives only its second stage, and no chain can
  end on it.
* Where a chain passes from one tree to another, a lockup latch
  (``sky130_fd_sc_hd__dlxtn_1``, named ``scan_lockup_<chain>_<n>``) is placed
  between the two flops. Its ``GATE_N`` takes the clock of the launching flop,
  so the latch is open while that clock is low. The capture flop then has half
  a shift period of hold against the skew between the trees, and the latch
  adds no shift stage.
* The tie on each ``scan_out`` is removed, together with any port buffer that
  the flow put behind it, and the port is driven from the last flop through
  ``sky130_fd_sc_hd__buf_2`` (``scan_out[k]_buffer``).

Each ``scan_in`` pin gets a ``sky130_fd_sc_hd__buf_2`` (``scan_in_buffer_k``)
when the clock trees are built, because the chains are stitched after the
flow has buffered its ports.

The step writes ``scan_chains.rpt`` to the flow's report folder, with one line
a chain: index, length, lockup latches, trees in chain order, first flop and
last flop. The shift simulation reads that file.

Chains as built
---------------

The table is from the placed run of the current netlist, 9,697 scan flops. The
``clk_fe`` tree holds 127 flops and the ``clk_dec`` tree 46, which is too few
for a chain of their own at balanced length, so they join the first and last
chain. The total chain wire from global placement is about 184 mm, 19 um a
flop on average.

.. list-table::
   :header-rows: 1

   * - Chain
     - Length
     - Lockups
     - Trees
   * - 0
     - 1212
     - 1
     - ``clk_fe`` then ``clk_core``
   * - 1
     - 1212
     - 0
     - ``clk_core``
   * - 2
     - 1212
     - 0
     - ``clk_core``
   * - 3
     - 1213
     - 0
     - ``clk_core``
   * - 4
     - 1212
     - 0
     - ``clk_core``
   * - 5
     - 1212
     - 0
     - ``clk_core``
   * - 6
     - 1212
     - 0
     - ``clk_core``
   * - 7
     - 1212
     - 1
     - ``clk_core`` then ``clk_dec``

The synchronizers (``u_clk_rst.u_core_reset``, ``u_clk_rst.u_fe_reset``,
``u_frame.u_toggle_sync``, ``u_frame.u_error_sync``,
``u_frame.u_fe_reset_catch``, ``u_frame.u_fe_reset_sync``,
``u_output.u_port_reset``, ``u_output.u_port_sync`` and
``u_output.u_dec_reset``) are each shifted as a pair. The table above is of
the layout of release 1.4, which had the first seven. ``u_output.u_port_sync``
has no reset pin and needs no bypass.

Sign-off configuration
----------------------

Scan is absent from the RTL, so the functional comparison holds it off and
skips the rewired ports. The lockup latches are the only latches in the
netlist outside the clock gates. Add these entries to
``signoff/pennon_ofdm.toml``:

.. code-block:: toml

   [[inserted]]
   hold = { scan_en = 0, test_mode = 0 }
   ports = ["scan_in*", "scan_out*"]
   stage = "layout"
   reason = "scan flops are swapped in after the floorplan and stitched after global placement"

   [[allow]]
   what = "latch"
   names = ["scan_lockup_*"]
   reason = "lockup latches where a scan chain passes between clock trees"

Shift simulation
----------------

``scripts/scan_shift_sim.py`` shifts a pattern through all eight chains of a
placed or routed netlist and checks that each bit leaves its chain after
exactly the chain's length in ``clk_scan`` edges. Run it on the flow's
database, with ``OPENROAD_EXE`` set as the make include sets it, so that the
script can write the Verilog::

   python3 scripts/scan_shift_sim.py \
     --netlist build/flow/work/results/sky130hd/pennon_ofdm/base/3_place.odb \
     --chains build/flow/work/reports/sky130hd/pennon_ofdm/base/scan_chains.rpt

You can also give a Verilog netlist, such as the final one. The script
generates its testbench, stimulus and a run-time copy of the cell models in
``build/scan_shift`` (``--build`` moves it). The testbench holds
``test_mode``, ``scan_en`` and the resets at 1 and every other input at 0,
applies ``scan_in`` at the falling edge of a 40 ns ``clk_scan`` and reads
``scan_out`` at the next falling edge. Each chain gets a walking one and
zero of 128 bits and 128 random bits, and each of the 16 checks (two
patterns, eight chains) passes only if every bit appears at the right edge.
The script first checks that the netlist holds as many scan flops as the
report lists.

The simulation runs in Icarus Verilog with the PDK's cell models
(``-DFUNCTIONAL -DUNIT_DELAY=``) and the SRAM models in ``tb/models``. In the
run-time copy of the cell models, the flip-flop primitives get a 1 ns
clock-to-Q delay and every other cell stays at zero delay. Without it, a flop
behind a root gate sees its clock a few evaluation steps after its neighbour
on the free branch and takes that neighbour's new value, which shortens the
chain. Verilator with the unchanged models showed exactly that on 14 of the
16 checks, and took 6 minutes to compile.

The script prints its progress and ends with ``N passed, M failed``. It
exits with 0 when every check passes, 1 when a check fails and 2 when it
cannot run (a missing file, a count that does not match the report or a
failed compile).

.. list-table::
   :header-rows: 1

   * - Run on the placed block
     - Result
     - Time
   * - all chains
     - 16 passed, 0 failed
     - about 10 s to compile and 45 s to shift 1,469 cycles
   * - ``--break-chain 3``
     - 14 passed, 2 failed (chain 3, both patterns)
     - same

``--break-chain N`` ties SCD of chain N's first flop low in a copy of the
netlist. Run it after any change to the script to see that a cut chain
fails.

Limits
------

The simulation covers shift only. Capture, stuck-at coverage and test
patterns are not generated. Shift timing between the trees rests on the
flow's hold repair, which times ``clk_scan`` because the flow constraints
leave ``scan_en`` and ``test_mode`` free, and on the ``shift`` mode in
sign-off. The flow constraints give the decoder and front-end ports no shift
budget, so their shift timing rests on the clock tree script alone, which
keeps the decoder and front-end trees within 0.3 ns of the core tree on
``clk_scan``, and on sign-off's ``shift`` checks. The first-stage pattern depends on the register names of
``sync_2ff`` and ``reset_sync``. If they change, update ``first_stage_pattern``
in ``scan_stitch.tcl``.
