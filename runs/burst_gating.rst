Release 1.2: burst gating of the FFT branches
=============================================

The power breakdown of release 1.1 (``power_breakdown.rst``) put 40.280 mW
of decode-state standard-cell power at tt, 35.7 mW of it behind the four
root gates, whose branches were clocked for the whole decode state while
the FFT engines and channel units compute for a few percent of each symbol.
Release 1.2 clocks the two FFT branches only for their engines' bursts
(:doc:`../doc/power`, "Burst gating of the FFT branches"). The channel and
canceller branches keep their decode-state enables, because the idle ratio
limit of 18% forbids a deeper cut in decode power while the search power
stays as it is ("Branches left on the decode state" there). This record
gives each layout of the change, the clock tree stage of the last one, and
its figures against release 1.1.

Every layout below was built by the flow on 8 threads from the placed
database of its commit and timed by the sign-off command's ``slack``,
``clocks`` and ``electrical`` checks (with ``corners`` and ``parasitics``)
in a folder of its own. The clock report (``scripts/clock_report.py``) and
the idle power check (``scripts/idle_power.py``, with the tt and ss
parasitics of the same sign-off run) read that run's extraction.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 6 30 40 24

   * - Version
     - Change
     - Result
     - Commit
   * - 1
     - FFT clock requests ANDed into the ``fft0`` and ``fft1`` gate enables;
       trees as in 1.1
     - The scan chains crossed from the core tree into the front-end tree,
       following the placement: setup at ss in func -6.7 ns, the front-end
       scan pads overshot, hold in shift -0.65 ns. Not taken further.
     - before a1402b4
   * - 2
     - Scan chains stitched through the trees in the fixed order front end,
       core, decoder
     - Timing met. Idle power 4.396 mW over 26.747 mW at tt (16.4%) and
       3.954 mW over 21.956 mW at ss (18.0%), which misses the limit.
       Gate enables: setup +2.14 ns at ss, hold +0.91 ns at ff.
     - a1402b4
   * - 3
     - Each tree buffer sized to its load (``clkbuf_4``, ``clkbuf_8`` or
       ``clkbuf_16``)
     - Quick sign-off passed: setup +0.433 ns, hold +0.107 ns, clock-pin
       slew at tt 141.0 ps. Clock report 51 passed. Idle power 4.267 mW over
       26.383 mW at tt (16.2%), 3.841 mW over 21.651 mW at ss (17.7%).
     - 0469146
   * - 4
     - Leaves halved past 0.75 mm of span; the decoder's pads ahead of its
       root mux, with the scan input padded alone
     - Slew 174.5 ps at ``u_split_lower.buffer_address[1]``, on a leaf of
       that register and an SRAM clock pin 0.6 mm apart. The decoder came
       0.39 ns before the scan clock's mean and the scan skew reached
       0.639 ns (sign-off's ``clock_skew_ns``), as design review C1 had
       found for pads ahead of the mux. Setup +0.704 ns.
     - not committed
   * - 5
     - Bound 0.5 mm; the decoder's pads behind the mux again, and its scan
       input measured and padded only when early
     - Slew 177.5 ps at the same pin: the load bound's limit of eight leaves
       for each group stopped the span bound too. Setup +1.011 ns, hold
       +0.119 ns, scan skew 0.388 ns.
     - not committed
   * - 6
     - Span bound past that limit
     - Slew 135.1 ps. Clock report: core to decoder skew 0.647 ns at ss,
       over 0.6: the decoder's register stand-in came 0.2 ns before its read
       gate's branch, under the smallest coarse pad step (0.30 ns).
     - not committed
   * - 7
     - The decoder's registers padded with the fine steps (0.15 to 0.9 ns)
     - Every figure in the table below.
     - 82bf275

Versions 1 to 3 were built in the session before this one, version 3 again
in this one on a new machine, where its quick sign-off gave the same setup,
hold and slew figures to the last printed digit. A bound of 0.4 mm with the
limit of eight, tried before version 4, made 123 more tree cells and put
the core's latest branch 0.09 ns later on estimated wires; its tree stage
stopped on an ``insert_buffer`` that named a cell under ``dont_touch``, and
it was not laid out.

Clock tree stage of version 7
-----------------------------

From the flow's log of the tree stage (``flow/cts.tcl`` and
``flow/hooks/post_cts.tcl``), slow corner, estimated wires:

.. code-block:: text

   cts: clk_u_clk_rst_u_gate_channel              2543 loads, 8/34/140 buffers a stage
   cts: clk_u_clk_rst_u_gate_fft0                 1033 loads, 8/17/70 buffers a stage
   cts: clk_u_clk_rst_u_gate_fft1                 1033 loads, 8/19/74 buffers a stage
   cts: branches 2.373 to 3.695 ns at slow before padding
   cts: clk_core_branch_pad round 3, 1 delay cells, 3.301 to 3.683 ns
   cts: clk_core_leaf_pad round 1, 430 delay cells, 3.199 to 3.683 ns
   cts: clk_core_leaf_pad round 2, 74 delay cells, 3.288 to 3.683 ns
   cts: clk_core_leaf_pad round 3, 1 delay cells, 3.296 to 3.683 ns
   cts: clk_dec_pad round 1, 1 delay cells, 2.335 to 2.371 ns
   cts: scan clock target 3.251 ns at the front-end registers
   cts: clk_scan_pad round 2, 1 delay cells, 3.189 to 3.189 ns
   cts: 1453 clock buffers
   cts: core side of the output port 0.066 ns later than clk_dec after 5 pads
   cts: scan clock at the latest register: core 3.146 ns, decoder 3.155 ns, target 3.046 ns
   cts: clk_scan_dec_pad round 1, 0 delay cells, 3.174 to 3.174 ns

Branch pads took 14, 9 and 1 cells in three rounds. Against version 3 the
tree has 154 more cells (1,453 against 1,299): the span bound made 17 more
leaves (684) and 18 more buffers in the stages above them, and the later
channel branch (3.695 ns against 3.621 ns before padding) left more of the
other leaves early, which took 116 more leaf pads (505). Setup after the tree's
timing repair was +0.20 ns on estimated wires, and +0.654 ns on global
routes, with no overflow.

Figures against release 1.1
---------------------------

Release 1.1 figures are from its release run (``release_run_1_1.rst``).
Version 7 figures are from the quick sign-off of its layout and the own
checks on that run's extraction; the whole sign-off with ``--record``
below gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Version 7
     - Limit
   * - Decode-state standard-cell power, tt
     - 40.280 mW
     - 26.598 mW
     - 30.0 mW (job target)
   * - Search-state standard-cell power, tt
     - 4.445 mW
     - 4.295 mW
     - 4.445 mW (job target)
   * - Idle ratio, tt / ss
     - 11.0% / 12.2%
     - 16.1% / 17.7%
     - 18%
   * - Clock cells' power, search / decode, tt
     - 2.196 / 16.666 mW
     - 2.053 / 10.457 mW
     - 
   * - Setup, ss, func (sign-off)
     - +0.814 ns
     - +0.670 ns
     - 0
   * - Hold, worst corner (sign-off)
     - +0.101 ns
     - +0.121 ns
     - 0
   * - ``clk_core`` insertion at ss, skew
     - 3.049 to 3.384 ns, 0.335 ns
     - 2.928 to 3.309 ns, 0.381 ns
     - 3.5 ns, 0.6 ns
   * - ``clk_scan`` insertion at ss (shift), skew over three trees
     - 3.107 to 3.441 ns
     - 2.986 to 3.367 ns, 0.381 ns
     - 3.5 ns, 0.6 ns
   * - ``clk_dec`` insertion at ss, skew
     - 
     - 2.848 to 2.907 ns, 0.059 ns
     - 3.5 ns, 0.6 ns
   * - ``clk_fe`` insertion at ss
     - 
     - 1.736 to 1.833 ns
     - 3.0 ns
   * - ``clk_core`` to ``clk_dec`` skew at the output port, ss
     - 0.369 ns
     - 0.458 ns
     - 0.6 ns
   * - Decoder's latest register in shift, ss
     - 3.421 ns (0.079 ns inside the limit)
     - 3.237 ns
     - 3.5 ns
   * - Clock-pin slew at tt (sign-off)
     - 143.4 ps
     - 134.5 ps
     - 150 ps (136 ps job target)
   * - SRAM read-data margin, worst corner
     - 
     - 0.814 ns (tt)
     - 0

A blank cell is a figure that the cited record does not give. The clock
report passed all 51 of its checks at the three corners. The idle power
groups added up to the totals within 0.000%.

Whole sign-off of version 7
---------------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 82bf275, from the project
folder with the locked limits beside it, found every flow stage up to date
(their inputs were those of the quick runs), built the hand-off views, ran
the whole sign-off and then the own checks. It started at 07:09 and the sign-off
ended at 07:50 (DRC 41 minutes); the own checks ended at 07:58. It wrote
the figures of ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 33 s
         note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        45 of 45 items passed, 274 s
   PASS  equiv        6 of 6 items passed, 450 s
   PASS  clocks       16 of 16 items passed, 521 s
   PASS  power        6 of 6 items passed, 707 s
   PASS  gatesim      24 of 24 items passed, 735 s
   PASS  ir           2 of 2 items passed, 834 s
   PASS  mutants      2 of 2 items passed, 843 s
   PASS  lvs          11 of 11 items passed, 1367 s
   PASS  drc          3 of 3 items passed, 2453 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_decision_latency_cycles=2665 ... synth_cells=55415 ... cell_area_um2=7.1503e+05
            wire_length_um=2.8582e+06 power_mw=45.829 period_ns=12.215 setup_slack_ns=0.66969 hold_slack_ns=0.12088
   SIGNOFF PASS pennon_ofdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off's workload power is 45.83 mW at tt (61.15 mW in 1.1), with
the SRAMs' assumed power in it. Its setup and hold figures, and its
clock-pin slew of 134.49 ps, are those of the quick sign-off above. IR drop
is 0.023% on VDD and 0.022% on VSS. Mutants: 26 of 30 caught in the ``all``
draw (one more proved equivalent) and 19 of 20 in ``control``; the
survivors are the five of release 1.1, four of which the unit tests of
``make mutant-tests`` catch. Coverage: 98.2% of lines and 97.7% of
branches.

The own checks (``make checks``) all passed:

.. code-block:: text

   check_routed: utilization: pass (45.9%: 108092 cells 0.775 mm2 and 8 macros 1.713 mm2, target 45 +- 2)
   clock_report: 51 passed, 0 failed
   hold_buffers: hold-buffer area: pass (825.8 um2 of 715032.0 um2 standard-cell area (no fill, decap or tap), 0.12%, limit 8%)
   scan_shift: 16 passed, 0 failed
   idle_power: idle ratio: pass (search 4.295 mW over decode 26.598 mW, 16.1%, limit 18%)
   idle_power: idle ratio at ss: pass (search 3.870 mW over decode 21.834 mW, 17.7%, limit 18%)

The clock report's figures and the idle power are those of the table above
to the last printed digit. The hold buffers are 163 cells (165 in 1.1).

Not checked here
----------------

Versions 1 to 6 were not taken through DRC, LVS, IR drop, the goals, the
hold buffer count or the scan shift simulation. The independent review of
release 1.2 (design review, "Burst gating of the FFT branches") read the
gating plan. The leaf span bound, the decoder's fine pads and the
measurement of its scan branch came after it and had no reader of their own
before the release run. Three readings after it are in the design review
("Clock tree flow of release 1.2") and below.

After the release
-----------------

Three readings of the clock tree script after the release run (design
review, "Clock tree flow of release 1.2") found padding rules that could
leave the decoder tree up to about 0.3 ns off the core side of the output
port, or its scan branch early, on another placement (F1, F2, F4, F5, F7,
F9). The fixes round each of the decoder registers' pads to the nearest
step, aim the scan branch at the core's latest register, keep a mux pad
only if it brings the gap closer to zero, and legalize the mux pads before
the scan branch is measured. The tree stage's log with the last fix:

.. code-block:: text

   cts: clk_dec_pad round 1, 1 delay cells, 2.335 to 2.371 ns
   cts: clk_dec_pad round 2, 0 delay cells, 2.335 to 2.371 ns
   cts: core side of the output port 0.066 ns later than clk_dec after 5 pads
   cts: pad 5 would leave -0.086 ns, taken out
   cts: at slow clk_core 3.060 ns and clk_dec 3.013 ns at the output port
   cts: scan clock at the latest register: core 3.146 ns, decoder 3.174 ns, target 3.221 ns
   cts: clk_scan_dec_pad round 1, 0 delay cells, 3.174 to 3.174 ns

The first fixes (commit dd45207) wrote the same routed DEF as the release
run (SHA-256 ``cf24386e961df95c...``). The trial pad that the last fix puts
in and takes out again uses up one number of the tool's name counters, so
every cell and net made after it has a name one higher, and the DEF's hash
differs. ``scripts/compare_def.py``, which matches cells by master, place
and orientation and then compares every net's pins and wires, special nets
included, under the matched names, reads the two as the same layout:

.. code-block:: text

   compare_def: cells: pass (487276 cells matched, 1116 under another name)
   compare_def: nets: pass (63772 nets with the same pins and wires)

It fails on a copy with one cell moved or one power wire on another layer.
It does not compare the DEF's pins, rows or via definitions.

A whole sign-off of the layout with the last fix (``make signoff`` in the
project folder, 63 minutes) gave SIGNOFF PASS with 30 checks, its
``record`` check passed its 20 items against ``runs/signoff.csv``, and every
own check passed. Its figures are those of the release run: setup
+0.670 ns, hold +0.121 ns, clock-pin slew 134.5 ps, workload power
45.83 mW, and 4.295 and 26.598 mW in search and decode.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 420 s
   PASS  clocks       16 of 16 items passed, 749 s
   PASS  drc          3 of 3 items passed, 3029 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pennon_ofdm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   idle_power: idle ratio at ss: pass (search 3.870 mW over decode 21.834 mW, 17.7%, limit 18%)
