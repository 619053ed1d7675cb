Hand-off views
==============

Before the hand-off pages were written, the views of the third whole
sign-off's layout (commit f669653) were opened as the chip would open them
(``scripts/open_views.py``). Three faults in how the views step wrote them
came out, and the views step was changed (``flow/views.tcl`` and the views
target). The views were then written again from a copy of that layout's ECO
database, by the views recipe's commands run by hand on 4 threads, because
``make views`` checks every earlier stage first. No other stage of the flow
and no sign-off run was started.

The first opening gave:

.. code-block:: text

   open_views: abstract: pass (65 of 65 pins reached from a test top, 0 router markers)
   open_views: timing_func_ss_100C_1v60: pass (setup 0.890 ns, hold 0.579 ns, ...)
   open_views: spef_ss_100C_1v60: FAIL (63280 nets, 519.3 pF, 73 instances absent from the netlist: ANTENNA_1, ANTENNA_10, ANTENNA_11)
   open_views: spef_tt_025C_1v80: FAIL (63280 nets, 463.6 pF, 73 instances absent from the netlist: ...)
   open_views: spef_ff_n40C_1v95: FAIL (63280 nets, 414.5 pF, 73 instances absent from the netlist: ...)
   10 passed, 3 failed

OpenSTA reads a SPEF whose instances the netlist lacks without a warning, so
the names are compared by the script. The flow's netlist leaves out physical
cells, and counts the antenna diodes among them.

The views were read from ``build/flow/final`` while sign-off judges
``build/flow/eco``. The ECO round of this run repaired nothing, and KLayout's
comparison found the two GDS files to hold the same layout, but the GDS in the
views was not the file that sign-off judged.

The mode constraints were written in a session without parasitics, so the
register that stands for the mean clock arrival was chosen on an unwired
tree. The decoder port's registers lie within 9 ps of each other at ss, so
the effect on its budgets is below that.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Database that the views read
     - ``build/flow/final``
     - ``build/flow/eco``
   * - GDS SHA-256, first 16 digits (sign-off judged ``579268ee6786ae75``)
     - ``7957b7aa2def8286``
     - ``579268ee6786ae75``
   * - Netlist instances
     - 60,140
     - 60,213, the 73 antenna diodes added
   * - SPEF instances missing from the netlist, each corner
     - 73
     - 0
   * - Reference register for ``clk_dec``, ``func``
     - ``u_output.u_fifo.dec_data[13]``
     - ``u_output.u_fifo.dec_data[30]``
   * - Reference register for ``clk_core``, ``func``
     - ``u_correlator.symbol_number[14]``
     - ``u_correlator.u_multiplier.high_partial[12]``
   * - Reference register for ``clk_scan``, ``shift``
     - ``u_correlator.operand_a[0]``
     - ``u_select.line_q[0][1]``
   * - Worst hold on the views, ``func``, ss / tt / ff (ns)
     - +0.579 / +0.261 / +0.143
     - +0.556 / +0.240 / +0.143
   * - Worst hold on the views, ``shift``, ss / tt / ff (ns)
     - +0.435 / +0.186 / +0.098
     - +0.426 / +0.184 / +0.093
   * - Abstract, timing models, parasitics
     - 
     - unchanged, byte for byte

The hold figures fell by up to 23 ps because the diodes now load their nets
in the netlist too. Sign-off, which reads the DEF with the diodes, gave +0.567,
+0.257 and +0.119 ns in ``func`` and +0.370, +0.166 and +0.092 ns in
``shift``, on its own extraction.

The timing models were written from the same database, constraints and
libraries as before, and came out the same. The views of the release layout
will come from the changed step directly. Not checked here: a chip's power
grid joined to the abstract, and the timing models against the flat netlist.
