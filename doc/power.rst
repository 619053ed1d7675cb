Idle power
==========

Most listening is to analog-only stations, so the receiver spends most of its
time searching. In search only the input path, the splitters and the
correlator run. The search-state standard-cell power must be at most 18% of
the decode-state power, measured from the workload run's activity.

Where the power goes
--------------------

The figures below were measured on the release 1.1 layout with the typical
corner's extracted parasitics and the workload's search and decode windows,
one symbol each (``runs/power_breakdown.rst``). Every standard cell falls in
exactly one group of class, unit and clock branch, and the groups add up to
the standard-cell totals, 4.445 mW in search and 40.280 mW in decode. A
branch is the part of a clock tree behind one gate. Free branches are ahead
of every gate, or behind the stand-in buffers of the always-on, decoder and
front-end registers, and see every edge of their clock.

.. list-table:: Standard-cell power by class, mW
   :header-rows: 1

   * - Class
     - Search
     - Decode
   * - Clock port buffers, root muxes and trunk
     - 0.413
     - 0.412
   * - Root and local gates
     - 0.050
     - 0.141
   * - Pad cells
     - 0.207
     - 0.943
   * - Stage buffers
     - 0.573
     - 4.365
   * - Leaf buffers
     - 0.954
     - 10.804
   * - Flip-flops and latches
     - 1.809
     - 22.455
   * - Logic
     - 0.439
     - 1.159
   * - Standard cells
     - 4.445
     - 40.280

In release 1.1 the root gates stay open on every edge of decode, although the
FFT engines and channel units work for about 2% of each symbol. The four root
branches therefore take 88.6% of the decode power, and nearly all of it is
clock.

.. list-table:: Decode power of the root branches, mW
   :header-rows: 1

   * - Branch
     - Flip-flops
     - Tree
     - Flip-flops
     - Logic
     - Sum
   * - Canceller
     - 767
     - 2.069
     - 3.121
     - 0.587
     - 5.777
   * - Channel
     - 2,539
     - 6.423
     - 9.834
     - 0.023
     - 16.280
   * - FFT 0
     - 1,026
     - 2.873
     - 3.806
     - 0.045
     - 6.724
   * - FFT 1
     - 1,026
     - 3.043
     - 3.807
     - 0.045
     - 6.896

A flip-flop clocked on every core edge costs 3.7 to 4.0 uW of its own
internal power and 1.6 to 2.0 uW of leaf buffer and wire, about 5.6 uW, or
6.4 to 6.7 uW with its share of the gate, pads and stage buffers. To
estimate a branch whose gate is open for a share of the edges, multiply its
tree and flip-flop power by that share and add 2.3 uW for the closed gate.
The splitter branches, open on 19.1% of the edges, cost 1.13 uW a
flip-flop, which fits that estimate.

In search the root branches draw 13 uW in all. The splitters take
2.325 mW, the always-on tree with its 74 flip-flops 1.270 mW (0.351 mW of
it the trunk), the correlator 0.494 mW, and the front-end and decoder
clocks 0.285 mW.

Note that the ratio divides the search power by the decode power, so a
change that lowers the decode power raises the ratio unless the search power
falls with it. You can see the breakdown of any layout in a few seconds from
the activity files of an earlier run::

   python3 scripts/idle_power.py --netlist NETLIST --spef SPEF \
     --activity build/measure/power/search.activity build/measure/power/decode.activity

The script prints the tables by class, branch, flip-flop group and unit, and
writes every group to ``power_breakdown.csv`` in its work folder. It fails
when the groups do not add up to the report's totals within 0.1%.

Budget from the first synthesis
-------------------------------

The counts below come from the first synthesis (``runs/first_synthesis.rst``).
The duty of each local gate is the share of core cycles in which it is open.

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clock duty
     - Flip-flops clocked every cycle, equivalent
   * - Behind the root gates (decode only)
     - 5,355
     - 1
     - 5,355
   * - Always on, free running
     - 73
     - 1
     - 73
   * - Splitters' arithmetic, burst gate
     - 1,406
     - 21 of 110
     - 268
   * - Correlator, burst and delay-line gates
     - 1,471
     - 17 to 31 of 440
     - about 60
   * - Sample select, delay line gate
     - 352
     - 1 of 110
     - 3
   * - Output port, configuration, on their write enables
     - about 870
     - well under 1%
     - under 10

The always-on branch takes about 415 flip-flop equivalents against 5,355
behind the root gates, 7.8%, well inside the 20% budget. The correlator was
later given a second delay line (:doc:`unit_correlator`), which adds 1,687
flip-flops behind gates that open once a narrow sample, about 4 equivalents.

Burst gating of the FFT branches
--------------------------------

From release 1.2 the root gates ``fft0`` and ``fft1`` pass the clock in
decode only while their engine works. Each engine asks for its clock with
``clock_request``, and the gate's enable is the decode-state enable
``gate_fft`` ANDed with it in ``clock_reset``. The AND sits on the enable
pin, so no cell is added to the clock tree, and the insertion delay, the
skew and the tree budget of the specification are unchanged.

.. list-table:: Terms of ``clock_request`` (``fft_engine``)
   :header-rows: 1

   * - Term
     - Keeps the clock for
   * - ``load_valid``
     - the edge at which the bank registers take a window sample
   * - ``hold_count`` of 1 after a load
     - the next edge, at which the macro takes the registered write, which
       it completes in that cycle, and the bank registers drop the select
   * - ``running``
     - the transform, 2,573 edges from ``load_last``
   * - ``bins_ready`` while ``reader_done`` is low
     - the bin reads, from the end of the transform until the channel unit
       of the engine's sideband has asked for its last bin (``bins_done``)
   * - ``waiting`` (one engine only)
     - the wait for the lower reader, up to the second transform or to
       ``bins_lost``
   * - ``clear``
     - the close-down clear at the end of each decode session
   * - ``hold_count`` of 4 after any of the last four
     - the return of the last bin (three edges) and one more edge for the
       multiplier and result registers to settle

``reader_done`` is the lower channel unit's ``bins_done`` for ``u_fft[0]``
and the upper one's for ``u_fft[1]``. With one engine it is the upper unit's
while ``second`` is high and the lower unit's otherwise, and the request of
``fft1``, which has no load then, is held low. ``bins_done`` rises in the
cycle after the unit has asked for its last bin and falls with the next
``window_first`` (:doc:`unit_channel`). When a load and one of the longer
terms meet, ``hold_count`` takes 4, so a ``load_first`` in the middle of the
reads still lets the last requests return.
Every term is high in the cycle whose closing edge makes the load, and the
latch of the gate takes the enable while the clock is low in that cycle, so
no term needs a cycle of warning.

No load is lost in the following cases.

* After a reset of the core the state enable is low, as before, until the
  receiver enters decode. No window sample reaches the engine before that,
  since ``window_write`` needs ``decode``, and ``decode`` is high only while
  ``gate_fft`` is. A load in the first cycle after a reset ends would open
  the gate in that cycle.
* A reset of the front end or a timeout ends decode through the close-down.
  ``gate_fft`` stays high until the clear has been taken, and ``clear``
  opens the gate.
* A reset of the decoder side drops decisions while decoding goes on
  (:doc:`interface`). The channel units keep reading bins, and the engine's
  terms do not depend on the port.
* Search to decode: the first load comes at the earliest one narrow sample
  (440 cycles) after ``gate_fft`` rises. Decode to search: the close-down
  keeps the state enable high, as above.
* A new window while the reader is still busy (``load_first``) is itself a
  load, and the stopped reader's last requests are taken before it, because
  ``bins_ready`` and ``reader_done`` hold the gate open until that cycle.
* In scan shift ``scan_en`` opens every gate through the test enable. In
  capture the enable works as in the functional mode.

The enable is launched by registers at the leaves, which see the clock 2.0 to
2.45 ns after the root gate does at ss. The path from those registers through
the request and the AND to the gate therefore has about 9.1 ns for
clock-to-output, logic and wire (12.215 ns less 0.367 ns of uncertainty,
2.45 ns of clock skew and 0.3 ns of latch setup), against a few gates of
logic. At ff the whole tree takes 1.05 to 1.20 ns, so the leaves trail the
gate by 0.7 to 0.9 ns, which is the hold margin at the gate's enable pin
before the clock-to-output and logic delay. Sign-off times both as clock
gating checks at every corner.

Power budget
~~~~~~~~~~~~

The engines work for about 4,700 of each symbol's 237,600 cycles (1,024 for
the 512 loads, 2,573 for the transform and about 1,100 for the reads), 2% of
the edges. The two FFT branches then take about 0.3 mW in decode instead of
13.5 mW (tree and flip-flops, release 1.1), and the decode-state
standard-cell power falls from 40.3 mW to about 27 mW. The search power does
not change, so the idle ratio rises from 11.0% to about 16.5%, inside the
limit of 18%. The cut multiplies any ratio by about 1.49, so it holds only
for a layout whose ratio before the cut is at most 12.0%. The macros' own
clock power in the FFT banks (6.3 mW for each engine in the Liberty's
decode figure) falls with the clock as well.

The ratio is measured with the typical Liberty and parasitics. At ss
(1.60 V, 100 C) leakage adds about 0.3 mW to both states and the switching
power falls to about 0.8 of its typical value, which takes the ratio to
about 17.6%. ``scripts/idle_power.py`` therefore also reports the ratio
from the same activity with the slow Liberty and parasitics.

Branches left on the decode state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The channel and canceller branches keep their decode-state enables. The idle
limit divides the search power by the decode power, so the decode power must
stay above 4.445 / 0.18 = 24.7 mW while the search power stays as it is.
Gating the channel branch as well, whose units work for about 1,100 cycles
of each symbol, would take 16.2 mW more and leave about 11 mW, a ratio of
about 41%. The canceller works on 68 of every 110 cycles and would give
about 1.9 mW, which leaves too little margin (17.7%). With all three branches
gated for their bursts, the synthesized netlist without wires gave 2.165 mW
in search and 5.015 mW in decode, 43.2%. The search power is set by the
splitters (2.3 mW, behind their burst gates) and the always-on tree
(1.3 mW), so more of the decode power can be recovered only after those
fall, by about 0.18 mW of search power for each 1 mW of decode power.

Measurement
-----------

``scripts/idle_power.py`` simulates the workload on a netlist, takes the
activity in a search window and in a decode window that the bench marks with
``FIGURE`` lines, and reports the standard-cell power of each and their
ratio (:doc:`measurements`). The SRAM macros are left out, since their power
is an assumed figure. On the synthesized netlist of the first synthesis, with
typical Liberty and no wire parasitics, it gave 1.98 mW in search and 24.3 mW
in decode, a ratio of 8.2%. On the routed netlist of commit 32a8cf1, with the
typical corner's extracted parasitics, it gave 4.60 mW in search and
38.92 mW in decode, 11.8% (``runs/own_checks.rst``). The clock tree accounts
for most of the rise: its trunk and the always-on branch's buffers toggle in
search too.

Release 1.2 measured
~~~~~~~~~~~~~~~~~~~~

The first layout of release 1.2, with the FFT branches gated for their
bursts and the clock trees as in 1.1, gave 4.396 mW in search and 26.747 mW
in decode at tt, 16.4%, and 3.954 mW over 21.956 mW at ss, 18.0%, which
misses the limit by a hair. The tree's buffers were then sized to their
loads (:doc:`specification`, Clock tree budget), which took off 0.13 mW in
search and 0.36 mW in decode. The span bound on the leaves, which brought
the clock-pin slew back under 136 ps, added 0.03 mW in search and 0.22 mW
in decode. Each layout is in the run record ``runs/burst_gating.rst``.

.. list-table:: Standard-cell power, routed netlist, workload windows (mW)
   :header-rows: 1

   * - Layout
     - Search, tt
     - Decode, tt
     - Ratio, tt
     - Search, ss
     - Decode, ss
     - Ratio, ss
   * - release 1.1
     - 4.445
     - 40.280
     - 11.0%
     - 3.998
     - 32.839
     - 12.2%
   * - 1.2, trees as in 1.1
     - 4.396
     - 26.747
     - 16.4%
     - 3.954
     - 21.956
     - 18.0%
   * - 1.2, sized buffers
     - 4.267
     - 26.383
     - 16.2%
     - 3.841
     - 21.651
     - 17.7%
   * - release 1.2
     - 4.295
     - 26.598
     - 16.1%
     - 3.870
     - 21.834
     - 17.7%

The clock cells (port buffers, muxes, trunk, gates, pads and tree buffers)
take 2.053 mW in search and 10.457 mW in decode at tt on the release 1.2
layout, against 2.196 mW and 16.666 mW in 1.1. The two FFT branches take
about 0.36 mW of decode power instead of 13.6 mW. The decode window holds
one symbol, and the gates of ``fft0`` and ``fft1`` were open on 1.7% and
1.9% of its edges. The idle ratio at ss leaves 0.3 points of margin, so any
later change that lowers the decode power must first lower the search
power.

Release 1.4 measured
--------------------

Release 1.4 changes the clock trees of both configurations and adds spare
cells (``runs/layout_1_4.rst``). The derivative's channel gate stands
beside the root again and drives a trunk stage behind it, so the long wire
to the channel units no longer runs in search. Its free ``clk_core`` tree
took 1.076 mW in search at tt on the first such layout, against 1.211 mW
on release 1.3, and the ratio at ss came back to 17.1%. The block's ratio
at ss is 18.1%, over the limit. Its search power is within 0.03 mW of
release 1.3's, but its decode power fell by 0.56 mW: with the new placement
the canceller branch's stage buffers drive short wires (0.285 against
0.629 mW in decode at tt) and the channel branch, now the latest, takes
almost no pads (0.007 against 0.203 mW). The spares' inputs are tied and
their leakage is 6 nW at tt and 6 uW at ss.

.. list-table:: Standard-cell power, release 1.4 layouts, workload windows (mW)
   :header-rows: 1

   * - Layout
     - Search, tt
     - Decode, tt
     - Ratio, tt
     - Search, ss
     - Decode, ss
     - Ratio, ss
   * - block, release 1.4
     - 4.285
     - 26.041
     - 16.5%
     - 3.865
     - 21.373
     - 18.1%
   * - derivative, release 1.4
     - 4.132
     - 26.489
     - 15.6%
     - 3.727
     - 21.748
     - 17.1%

A wider padding margin, a trunk stage on the block's channel gate and the
trunk on the default rule each moved the ratio by under 0.1 point, or broke
an insertion or skew limit. The trunk buffers moved to the gates, with one
wire from the root mux instead of four, took 0.12 mW off search at tt
(17.7% at ss) but put every ``clk_core`` register past 3.5 ns
(``runs/layout_1_4.rst``).

Release 1.6 measured
--------------------

Release 1.5 left the block at 18.2% at ss (search 3.888 over decode
21.366 mW on its release layout). Both splitters clocked their 264
accumulator bits and 120 sample, phase and fine step bits on all 21 edges of
each burst, in search as in decode, and the splitters are most of the search
power. Release 1.6 gives every splitter the two gates that the derivative's
upper splitter already had: ``u_accumulator_gate`` opens on the 8 steps in
which the accumulators add and ``u_sample_gate`` on the edge that loads the
sample (:doc:`unit_splitter`, Clock gates). The registers take the same
values on every edge, which ``make gate-check`` shows with the gates forced
(:doc:`verification`). The gap timer of ``receiver_control`` (design review
T8) adds two flip-flops on every edge and seven on one edge in four, and
takes off ``frames_taken``.

.. list-table:: Standard-cell power, release 1.5 to 1.7 layouts, workload windows (mW)
   :header-rows: 1

   * - Layout
     - Search, tt
     - Decode, tt
     - Ratio, tt
     - Search, ss
     - Decode, ss
     - Ratio, ss
   * - block, release 1.5
     - 4.315
     - 26.041
     - 16.6%
     - 3.888
     - 21.366
     - 18.2%
   * - block, splitter gates only (commit 3895d9c)
     - 3.719
     - 25.447
     - 14.6%
     - 3.405
     - 20.889
     - 16.3%
   * - block, release 1.6
     - 3.801
     - 25.556
     - 14.9%
     - 3.473
     - 20.979
     - 16.6%
   * - derivative, release 1.5
     - 4.233
     - 26.377
     - 16.0%
     - 3.812
     - 21.650
     - 17.6%
   * - derivative, release 1.6
     - 3.735
     - 25.978
     - 14.4%
     - 3.399
     - 21.321
     - 15.9%
   * - block, release 1.7
     - 3.660
     - 25.793
     - 14.2%
     - 3.361
     - 21.173
     - 15.9%
   * - derivative, release 1.7
     - 3.725
     - 26.127
     - 14.3%
     - 3.396
     - 21.443
     - 15.8%

The gates also take about 0.5 mW off decode at tt, since the splitters run
the same bursts in both states, so the ratio falls by less than the search
power alone would give. The release 1.6 rows come from ``make checks`` on
the layouts of commit 751a22c, and the release 1.7 rows from the layouts of
``runs/layout_1_7.rst``, each of which its release runs rebuild. Release 1.7
changes only the channel units, which are clocked in decode, and the
block's search power moved by 0.14 mW with the new layout.

A gate on the output port's free-running core registers (25 flip-flops,
0.092 mW at tt with their leaf share on the 1.5 layout) was also tried
alone on the 1.5 sources. It gave 17.2% at ss and was left out, because the
splitter gates meet the limit without a change to the port's clocking.

The 1.5 RTL itself moved the search power very little. It added four
flip-flops on the free ``clk_dec`` (the port's two synchronizers) and
``frames_taken`` on the free ``clk_core``, and took off the tracker's two
resync flip-flops, about 0.01 mW at tt either way, 0.05 points of ratio, as
estimated from the 1.5 breakdown's power per flip-flop and not measured on
a layout of its own.
The two layouts of the 1.5 sources, whose RTL differed only by the status
queue of T7, read 0.062 mW apart in search, so most of the rise from 18.1%
to 18.2% and 18.4% was the layout's. The 1.4 layout's breakdown was not
kept, so the rise was not split by branch.

One-engine derivative
---------------------

With ``FFT_ENGINES`` = 1 the derivative has no ``u_fft[1]``, and three groups
of flip-flops are new (:doc:`specification`, One engine). The shared
engine's operand and steering registers (113) sit on ``fft0`` and are never
clocked in search. The upper splitter's queue with its pointers (535) and
the second port's read registers (33) sat on the splitter's burst gate,
which opens on 19.1% of the core edges in both states. Those 568
flip-flops therefore added the same power to search and decode, and the
first layout of the derivative missed the limit at both corners.

The figures below come from ``scripts/idle_power.py`` with the derivative's
design description (``--design design_one_engine.json``), so that the
bench is built with the same define as the netlist. Synthesized netlists
have no wires or clock tree, so their ratios are lower than a layout's. The
record ``runs/one_engine_power.rst`` names each netlist and command.

.. list-table:: Standard-cell power, workload windows (mW)
   :header-rows: 1

   * - Netlist
     - Search, tt
     - Decode, tt
     - Ratio, tt
     - Search, ss
     - Decode, ss
     - Ratio, ss
   * - block, synthesized
     - 2.144
     - 16.349
     - 13.1%
     - 2.024
     - 13.256
     - 15.3%
   * - derivative, synthesized, one splitter gate
     - 2.604
     - 16.809
     - 15.5%
     - 2.366
     - 13.594
     - 17.4%
   * - derivative, synthesized, queue gate
     - 2.189
     - 16.389
     - 13.4%
     - 2.042
     - 13.266
     - 15.4%
   * - derivative, synthesized, queue and accumulator gates
     - 2.065
     - 16.273
     - 12.7%
     - 1.942
     - 13.173
     - 14.7%
   * - derivative, synthesized, queue, accumulator and sample gates
     - 1.980
     - 16.180
     - 12.2%
     - 1.874
     - 13.099
     - 14.3%
   * - block, release 1.2 layout
     - 4.295
     - 26.598
     - 16.1%
     - 3.870
     - 21.834
     - 17.7%
   * - derivative, first layout, one splitter gate
     - 5.015
     - 27.018
     - 18.6%
     - 4.450
     - 22.171
     - 20.1%
   * - derivative, layout with the three gates (estimate)
     - 4.00
     - 25.99
     - 15.4%
     - 3.65
     - 21.36
     - 17.1%
   * - derivative, third layout (three gates)
     - 4.023
     - 26.166
     - 15.4%
     - 3.627
     - 21.451
     - 16.9%
   * - derivative, fifth layout (release 1.3)
     - 4.250
     - 26.386
     - 16.1%
     - 3.823
     - 21.649
     - 17.7%

The first layout's figures use the flow's own extraction, which gives the
block the same ratios as sign-off's (16.1% and 17.7%). The estimate takes
the first layout and removes the change that synthesis measured, multiplied
by 1.63, the ratio of the upper splitter's clock and flip-flop power on that
layout to the same figure in its synthesized netlist (1.677 mW against
1.028 mW in search at tt). The third and fifth layouts were measured with
the sign-off command's extraction (``runs/one_engine_layout.rst``). The
third met the estimate. The fifth moved the channel root gate east to meet
the insertion delay limit, and the new placement lengthened the wires of
the always-on branch's stage buffers, which run in both states: search rose
by 0.23 mW and decode by 0.22 mW, so the ratio at ss is 17.7%, as the
block's.

.. list-table:: Flip-flop groups of the upper splitter and the engine, synthesized netlist at tt (mW)
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clock
     - Search before
     - Search after
     - Decode before
     - Decode after
   * - queue (``queue``)
     - 512
     - ``u_gate``, then ``u_queue_gate``
     - 0.370
     - 0.005
     - 0.374
     - 0.005
   * - queue pointers and hold flag
     - 23
     - ``u_gate``, then ``u_queue_gate``
     - 0.015
     - 0.000
     - 0.015
     - 0.000
   * - second port read registers (``read1_data``, ``read1_pending``)
     - 33
     - ``u_gate``
     - 0.024
     - 0.024
     - 0.024
     - 0.024
   * - engine operands (``source0`` to ``source2``, ``source_position``,
       ``source_read``)
     - 106
     - ``fft0``
     - 0.000
     - 0.000
     - 0.011
     - 0.011
   * - engine steering (``second``, ``waiting``, ``lost``, ``data_source``,
       ``bin_owner``)
     - 7
     - ``fft0``
     - 0.000
     - 0.000
     - 0.001
     - 0.001
   * - accumulators (not new)
     - 264
     - ``u_gate``, then ``u_accumulator_gate``
     - 0.173
     - 0.067
     - 0.174
     - 0.067
   * - sample, phase and fine step registers (not new)
     - 120
     - ``u_gate``, then ``u_sample_gate``
     - 0.083
     - 0.005
     - 0.084
     - 0.005
   * - the splitter's gates and their outputs
     - 
     - 
     - 0.122
     - 0.055
     - 0.124
     - 0.055

The flip-flop figures are each group's own power. The last row is the
power of the gates and of their outputs into the clock pins, which become
the leaf trees on a layout. In decode the engine holds ``u_gate`` open for
its 521 reads of the held window each symbol, 0.2% of the edges, which adds
about 5 uW to the splitter in decode and nothing in search.

Gating plan
~~~~~~~~~~~

The plan gates the new groups only where they cost search power, and keeps
the decode power where it is, since a lower decode power raises the ratio.

* The queue and its pointers move to ``u_queue_gate``, which opens only on
  the edges that change them. No window is held in search, so the gate
  opens once for each narrow sample (1 of 440 edges) to advance the write
  address.
* The engine's operand and steering registers stay on ``fft0``, which is
  closed in search. Gating them further would lower only the decode power.
* The second port and its read registers stay on ``u_gate``, because the
  SRAM wrapper clocks both ports from one pin. They cost 0.024 mW in search
  on the synthesized netlist, about 0.04 mW on a layout.
* The upper splitter's accumulators move to ``u_accumulator_gate``, open on
  8 of 110 edges instead of 21, and its sample, phase and fine step
  registers to ``u_sample_gate``, open on 1 of 110. Together they take back
  about twice what the second port and the new gates cost, so the upper
  splitter draws less in search than either splitter of the block.

The queue gate alone brings the synthesized ratio back to that of the block
(13.4% and 15.4% against 13.1% and 15.3%). With the three gates the
derivative's layout was estimated at 15.4% at tt and 17.1% at ss, and the
released layout gives 16.1% and 17.7%. The margin
at ss (0.9 points) is set by the rest of the derivative, whose decode power
is lower than the block's without the second engine's tree. Without the
upper splitter's new groups the first layout would give about 4.30 mW over
26.30 mW at tt, 16.3% against the block's 16.1%.

Release 1.6 puts the accumulator and sample gates in every splitter of both
configurations (`Release 1.6 measured`_). A gate in the SRAM wrapper for the
second port's read registers, about 0.03 mW at ss on a layout, was not
taken.

You can measure the derivative's layout with the same script::

   python3 scripts/idle_power.py --design design_one_engine.json \
     --netlist build/pennon_ofdm_one_engine/flow/eco/pennon_ofdm.v \
     --spef SPEF_TT --slow-spef SPEF_SS --out build/pennon_ofdm_one_engine/measure/power

For a synthesized netlist, ``--slow`` gives the ratio at ss without
parasitics.
