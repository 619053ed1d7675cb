Power breakdown of release 1.1
==============================

The idle power check gave only two totals, 4.445 mW in search and
40.280 mW in decode. Before any change to the clock gating, the same two
windows of the release 1.1 layout were broken down by clock class, by unit
and by clock branch. The power session (``scripts/idle_power.tcl``) now
walks every clock from its port through the root muxes, buffers and gates
to the register and SRAM clock pins, sorts the clock cells into classes, and
adds each cell's power from the timer to a group of class, unit and branch.
``scripts/idle_power.py`` holds the groups to the report's totals within
0.1%, prints the tables below and writes them to ``power_breakdown.csv`` in
its work folder, so every run of ``make checks`` gives the breakdown too. Its
new ``--activity`` option reads the activity files of an earlier run and
skips the simulations, and the two sessions then take about 11 s.

Inputs and command
------------------

The run read the release run of 1.1 (commit ffba592) as it stood after its
own checks: the routed netlist of the ECO stage, the ``tt_025C_1v80``
parasitics that its sign-off extracted, and the search and decode activity
files that its idle power check had counted from the workload (one symbol
in each window). The libraries, the functional constraints and the
annotation are those of the idle power check. ``OPENROAD_EXE`` was set as
the Makefile sets it, and the build folder was that of the release clone::

   python3 scripts/idle_power.py --netlist build/flow/eco/pennon_ofdm.v \
     --spef build/signoff/pennon_ofdm/parasitics/tt_025C_1v80.spef \
     --activity build/measure/power/search.activity build/measure/power/decode.activity \
     --out build/measure/breakdown

.. code-block:: text

   idle_power: search breakdown: pass (groups 4.445 mW against standard cells 4.445 mW, +0.000%, limit 0.1%)
   idle_power: search: clock cells 2.196 mW, the timer's clock group 2.196 mW
   idle_power: decode breakdown: pass (groups 40.280 mW against standard cells 40.280 mW, +0.000%, limit 0.1%)
   idle_power: decode: clock cells 16.666 mW, the timer's clock group 16.666 mW
   idle_power: idle ratio: pass (search 4.445 mW over decode 40.280 mW, 11.0%, limit 18%)
   3 passed, 0 failed

The groups add up to the totals of the release run's power logs to the last
printed digit. A full run of the script on the same netlist and parasitics,
without ``--activity`` (workload, both dumps, counting and the two sessions,
48 minutes), counted activity files identical to the release run's and wrote
the same groups. The clock classes also match the timer's own clock group,
the flip-flops its sequential group and the logic its combinational group,
except for 0.8 uW in search. That is the scan clock's buffers, which the
functional constraints do not time as a clock.

Classes
-------

Pad cells are the delay cells and small buffers that ``flow/cts.tcl`` puts
ahead of gates and leaf buffers. Stage buffers are the tree buffers between
a gate and its leaves, with the stand-in buffers of the always-on and
decoder registers. Clock port buffers include three antenna inverters, on
the ``clk_dec``, ``clk_fe`` and ``clk_scan`` nets.

.. list-table:: Power by class, mW
   :header-rows: 1

   * - Class
     - Cells
     - Search internal
     - Search switching
     - Search
     - Decode internal
     - Decode switching
     - Decode
   * - Clock port buffers
     - 7
     - 0.011
     - 0.032
     - 0.043
     - 0.010
     - 0.032
     - 0.042
   * - Root muxes
     - 3
     - 0.007
     - 0.011
     - 0.019
     - 0.007
     - 0.011
     - 0.019
   * - Trunk
     - 4
     - 0.062
     - 0.290
     - 0.351
     - 0.062
     - 0.290
     - 0.351
   * - Root gates
     - 4
     - 0.009
     - 0.000
     - 0.009
     - 0.028
     - 0.066
     - 0.094
   * - Local gates
     - 14
     - 0.033
     - 0.007
     - 0.041
     - 0.038
     - 0.010
     - 0.047
   * - Pad cells
     - 500
     - 0.127
     - 0.081
     - 0.207
     - 0.422
     - 0.521
     - 0.943
   * - Stage buffers
     - 212
     - 0.248
     - 0.325
     - 0.573
     - 1.674
     - 2.692
     - 4.365
   * - Leaf buffers
     - 664
     - 0.408
     - 0.545
     - 0.954
     - 4.989
     - 5.816
     - 10.804
   * - Flip-flops and latches
     - 11,436
     - 1.751
     - 0.058
     - 1.809
     - 22.283
     - 0.172
     - 22.455
   * - Logic
     - 47,304
     - 0.140
     - 0.300
     - 0.439
     - 0.379
     - 0.780
     - 1.159
   * - Standard cells
     - 60,148
     - 2.796
     - 1.649
     - 4.445
     - 29.890
     - 10.390
     - 40.280
   * - SRAM macros (estimate)
     - 8
     - 1.726
     - 0.000
     - 1.818
     - 20.568
     - 0.000
     - 20.661

.. list-table:: Clock cells by class and branch in decode, mW (free: ahead
   of every gate and the always-on, decoder and front-end trees; local: the
   14 local gates and their trees)
   :header-rows: 1

   * - Class
     - Free
     - Canceller
     - Channel
     - FFT 0
     - FFT 1
     - Local
   * - Port buffers, root muxes, trunk
     - 0.412
     - 
     - 
     - 
     - 
     - 
   * - Gates
     - 
     - 0.023
     - 0.025
     - 0.021
     - 0.025
     - 0.047
   * - Pad cells
     - 0.146
     - 0.099
     - 0.216
     - 0.205
     - 0.216
     - 0.061
   * - Stage buffers
     - 0.269
     - 0.689
     - 1.635
     - 0.663
     - 0.771
     - 0.338
   * - Leaf buffers
     - 0.329
     - 1.258
     - 4.548
     - 1.983
     - 2.031
     - 0.655
   * - Clock cells
     - 1.157
     - 2.069
     - 6.423
     - 2.873
     - 3.043
     - 1.101

In search the free column is the same, each closed root gate draws 2.3 uW
with nothing behind it, and the local branches draw 1.030 mW. The pad cells
ahead of the four root gates draw 8 uW in all.

Decode
------

All four root gates were open on every edge of the decode window (the
activity of each gate's output is that of ``clk_core``), while the FFT
engines and channel units compute for about 1.4% of the symbol. The four
root branches take 35.677 mW, 88.6% of the decode power, and almost all of
it is clock: their trees 14.408 mW and their flip-flops 20.568 mW against
0.700 mW of logic. The flip-flops' power is nearly all internal power,
and in the FFT and channel branches it is that of the clock pin, since their
data changes seldom.

.. list-table:: Root branches in decode, mW (logic: that of the units behind
   the gate; the channel branch also holds one scan lockup latch)
   :header-rows: 1

   * - Branch
     - Flip-flops
     - Tree
     - Flip-flops
     - Logic
     - Sum
     - SRAM (estimate)
   * - Canceller (``u_canceller``)
     - 767
     - 2.069
     - 3.121
     - 0.587
     - 5.777
     - 0
   * - Channel (``u_chan_lower``, ``u_chan_upper``)
     - 2,539
     - 6.423
     - 9.834
     - 0.023
     - 16.280
     - 6.300
   * - FFT 0 (``u_fft[0]``)
     - 1,026
     - 2.873
     - 3.806
     - 0.045
     - 6.724
     - 6.300
   * - FFT 1 (``u_fft[1]``)
     - 1,026
     - 3.043
     - 3.807
     - 0.045
     - 6.896
     - 6.300
   * - Four root branches
     - 5,358
     - 14.408
     - 20.568
     - 0.700
     - 35.677
     - 18.900

The clock cost of one flip-flop in decode is its internal power plus its
share of the leaf buffers, which drive the leaf wire and the clock pins. The
whole tree's share adds the gate, the pads and the stage buffers.

.. list-table:: Clock cost of a flip-flop clocked on every edge, decode, uW
   :header-rows: 1

   * - Branch
     - Flip-flop internal
     - Leaf share
     - Flip-flop and leaf
     - Whole tree share
     - Flip-flop and whole tree
   * - Canceller
     - 3.97
     - 1.64
     - 5.61
     - 2.70
     - 6.67
   * - Channel
     - 3.87
     - 1.79
     - 5.66
     - 2.53
     - 6.40
   * - FFT 0
     - 3.70
     - 1.93
     - 5.63
     - 2.80
     - 6.50
   * - FFT 1
     - 3.70
     - 1.98
     - 5.68
     - 2.97
     - 6.67
   * - Always on (74 flip-flops)
     - 3.87
     - 3.51
     - 7.38
     - 
     - 

A branch whose gate is open for a share of the edges therefore costs about
that share of its tree and flip-flop power, plus 2.3 uW for the gate itself.
The splitter branches show it: their gates are open on 19.1% of the edges,
and they cost 1.13 uW a flip-flop (0.78 internal and 0.35 leaf), 5.9 uW
for each open edge.

Search
------

.. list-table:: Search power by branch, mW (open: the gate's share of core
   edges; logic: that of the units with most of their flip-flops there)
   :header-rows: 1

   * - Branch
     - Open
     - Flip-flops
     - Tree
     - Flip-flops
     - Logic
     - Sum
   * - Always on, ``clk_core`` (trunk, root mux, 74 flip-flops)
     - 1
     - 74
     - 0.982
     - 0.288
     - 0
     - 1.270
   * - Splitters (two gates)
     - 0.191
     - 1,406
     - 0.790
     - 1.142
     - 0.393
     - 2.325
   * - Correlator (two gates)
     - 0.061 and 0.002
     - 3,202
     - 0.209
     - 0.260
     - 0.025
     - 0.494
   * - Front end, ``clk_fe``
     - 1
     - 128
     - 0.099
     - 0.083
     - 0.013
     - 0.194
   * - Decoder clock, ``clk_dec`` (without its read gate)
     - 1
     - 8
     - 0.076
     - 0.016
     - 0
     - 0.091
   * - Sample select and frame capture gates
     - 0.009
     - 404
     - 0.014
     - 0.019
     - 0.005
     - 0.039
   * - Other local gates (configuration, control, output)
     - 0
     - 856
     - 0.017
     - 0
     - 0
     - 0.018
   * - Four root branches, closed
     - 0
     - 5,358
     - 0.009
     - 0.001
     - 0.004
     - 0.013
   * - Scan clock buffers
     - 
     - 
     - 0.001
     - 
     - 
     - 0.001
   * - Search
     - 
     - 11,436
     - 2.196
     - 1.809
     - 0.439
     - 4.445

The search power is half clock cells (2.196 mW) and the rest is flip-flops
(1.809 mW) and logic (0.439 mW). The splitters take more than half of it,
and the always-on tree and its 74 flip-flops another 1.270 mW, of which
0.351 mW is the trunk.

Units
-----

.. list-table:: Power by unit, mW (clock cells are in the branch tables)
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Flip-flops, search
     - Flip-flops, decode
     - Logic cells
     - Logic, search
     - Logic, decode
     - SRAM, decode (estimate)
   * - ``u_chan_lower``
     - 1,269
     - 0.000
     - 4.916
     - 9,071
     - 0.000
     - 0.012
     - 3.150
   * - ``u_chan_upper``
     - 1,269
     - 0.000
     - 4.915
     - 9,141
     - 0.000
     - 0.012
     - 3.150
   * - ``u_fft[0]``
     - 1,026
     - 0.000
     - 3.806
     - 5,812
     - 0.000
     - 0.045
     - 6.300
   * - ``u_fft[1]``
     - 1,026
     - 0.000
     - 3.807
     - 5,798
     - 0.000
     - 0.045
     - 6.300
   * - ``u_canceller``
     - 767
     - 0.000
     - 3.121
     - 3,770
     - 0.004
     - 0.587
     - 0
   * - ``u_split_lower``
     - 703
     - 0.570
     - 0.569
     - 3,342
     - 0.200
     - 0.196
     - 0.881
   * - ``u_split_upper``
     - 703
     - 0.572
     - 0.571
     - 3,255
     - 0.193
     - 0.189
     - 0.881
   * - ``u_correlator``
     - 3,202
     - 0.260
     - 0.276
     - 5,013
     - 0.025
     - 0.050
     - 0
   * - ``u_output``
     - 742
     - 0.122
     - 0.123
     - 919
     - 0.000
     - 0.000
     - 0
   * - ``u_control``
     - 25
     - 0.044
     - 0.107
     - 119
     - 0.000
     - 0.005
     - 0
   * - ``u_frame``
     - 76
     - 0.090
     - 0.090
     - 56
     - 0.001
     - 0.001
     - 0
   * - ``u_fe_rx``
     - 125
     - 0.081
     - 0.081
     - 115
     - 0.013
     - 0.013
     - 0
   * - ``u_select``
     - 361
     - 0.057
     - 0.057
     - 72
     - 0.003
     - 0.003
     - 0
   * - ``u_clk_rst``
     - 4
     - 0.009
     - 0.009
     - 353
     - 0.000
     - 0.000
     - 0
   * - ``u_config``
     - 136
     - 0.004
     - 0.004
     - 468
     - 0.000
     - 0.000
     - 0
   * - Scan lockup latches
     - 2
     - 0.000
     - 0.003
     - 
     - 
     - 
     - 

Logic outside the units (timing repair and hold buffers, port buffers) is
counted with the unit that drives it. The script's own table of every
flip-flop group by unit and branch, with the power of each flip-flop, is in
its output and in ``power_breakdown.csv``.

Failure on a bad input
----------------------

To see the check fail, a copy of the session script was made whose
classifier drops the pad cells, so that they fall in no group. The copy ran
on the same inputs from a folder of its own (the repository's constraints
and testbench linked in). Both windows failed, and the script exited with 1
while the ratio was judged as before:

.. code-block:: text

   idle_power: search breakdown: FAIL (groups 4.238 mW against standard cells 4.445 mW, -4.663%, limit 0.1%;
     all groups 6.056 mW against the total 6.263 mW; 59656 cells in the groups, 60156 in the netlist)
   idle_power: decode breakdown: FAIL (groups 39.337 mW against standard cells 40.280 mW, -2.341%, limit 0.1%;
     all groups 59.998 mW against the total 60.941 mW; 59656 cells in the groups, 60156 in the netlist)
   idle_power: idle ratio: pass (search 4.445 mW over decode 40.280 mW, 11.0%, limit 18%)
   1 passed, 2 failed

A session whose breakdown stops on an error (a missing timer command was
tried) fails the same way, with the error in the line, and a missing
netlist or activity file fails the ``inputs`` check.

Not measured
------------

The SRAM power comes from the typical-only SRAM Liberty models and is an
estimate. It is left out of the ratio. Only the typical corner was read. The
activity comes from a zero-delay simulation of one symbol in each window, so
glitches in the logic are not counted. Tap, decap and fill cells are not in
the netlist, and their leakage is missing. The breakdown was not taken in
the shift mode, and the estimates above for branches that are clocked part
of the time assume that power scales with the share of open edges, which
only the splitter branches show on this layout.
