Idle power of the one-engine derivative
=======================================

The derivative had never been measured for power. Its upper splitter holds
the upper window for the shared engine and gains a 16-entry queue, and the
buffer's second port with its read registers, all on the splitter's burst
gate. The runs below break its search and decode power down beside the
block's, find where each new flip-flop group is clocked, and measure the
gating that followed (:doc:`../doc/power`, One-engine derivative).

Every run was made on commits a67249d and aacf2cb, which have the same RTL,
bench and scripts, with the changes of this record in the work tree, in
folders outside the project's build folder. Synthesis used the
layout's script and constraints with 4 threads. The block's netlist
synthesized with 4 threads is the same, byte for byte, as the one in the
project's build folder, which was synthesized with 8.

Inputs and commands
-------------------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Made by
   * - block, synthesized
     - ``make synth FLOW_BUILD=two_flow``
   * - derivative, synthesized, before (one splitter gate)
     - ``make one-engine-synth`` on the RTL of a67249d, the same netlist as
       the first layout's synthesis
   * - derivative, synthesized, queue gate
     - ``make one-engine-synth`` with the queue gate only
   * - derivative, synthesized, two gates
     - ``make one-engine-synth`` with the queue and accumulator gates, which
       gave the same netlist, byte for byte, as ``make synth
       CONFIG=pennon_ofdm_one_engine`` of the same RTL
   * - derivative, synthesized, final
     - ``make synth CONFIG=pennon_ofdm_one_engine`` with the queue,
       accumulator and sample gates
   * - block, routed
     - the release 1.2 layout (``build/flow/eco``), with sign-off's
       ``tt_025C_1v80`` and ``ss_100C_1v60`` parasitics
   * - derivative, first layout
     - ``build/pennon_ofdm_one_engine/flow/eco`` from the RTL of a67249d
       (before the gates), with the flow's own extraction (``6_final.spef``
       at tt, ``slow.spef`` at ss)

Each synthesized netlist was measured with the whole script, which runs the
workload, dumps both windows and counts their activity::

   python3 scripts/idle_power.py --netlist NETLIST --slow \
     [--design design_one_engine.json] --out OUT

The routed netlists were measured the same way with ``--spef`` and
``--slow-spef`` in place of ``--slow``. The script's new ``--design`` option
reads the defines of a design description and passes them to the
simulator, so that the bench sees ``PENNON_FFT_ENGINES`` = 1 as the netlist
does. Its new ``--slow`` option gives the ratio at ss for a netlist without
parasitics. The windows were the same in every derivative run (search 3.7
to 2906.0 us, decode 8693.8 to 11596.0 us) and in the block's, which ends
its decode window 32.7 us earlier.

Totals
------

.. code-block:: text

   block, synthesized       idle ratio: pass (search 2.144 mW over decode 16.349 mW, 13.1%, limit 18%)
                            idle ratio at ss: pass (search 2.024 mW over decode 13.256 mW, 15.3%, limit 18%)
   derivative, before       idle ratio: pass (search 2.604 mW over decode 16.809 mW, 15.5%, limit 18%)
                            idle ratio at ss: pass (search 2.366 mW over decode 13.594 mW, 17.4%, limit 18%)
   derivative, first layout idle ratio: FAIL (search 5.015 mW over decode 27.018 mW, 18.6%, limit 18%)
                            idle ratio at ss: FAIL (search 4.450 mW over decode 22.171 mW, 20.1%, limit 18%)
   block, routed            idle ratio: pass (search 4.295 mW over decode 26.598 mW, 16.1%, limit 18%)
                            idle ratio at ss: pass (search 3.870 mW over decode 21.834 mW, 17.7%, limit 18%)
   derivative, two gates    idle ratio: pass (search 2.065 mW over decode 16.273 mW, 12.7%, limit 18%)
                            idle ratio at ss: pass (search 1.942 mW over decode 13.173 mW, 14.7%, limit 18%)
   derivative, final        idle ratio: pass (search 1.980 mW over decode 16.180 mW, 12.2%, limit 18%)
                            idle ratio at ss: pass (search 1.874 mW over decode 13.099 mW, 14.3%, limit 18%)

The block's routed figures are those of the release 1.2 record to the last
digit. With the flow's extraction in place of sign-off's, the same activity
gave the block 4.320 mW over 26.826 mW (16.1%) and 3.910 mW over 22.062 mW
(17.7%), so the derivative's first layout can be set beside it. Every
breakdown held its groups to the totals within 0.000%.

By class
--------

.. list-table:: Standard-cell power by class at tt, mW (search / decode)
   :header-rows: 1

   * - Class
     - Block, routed
     - Derivative, first layout
     - Block, synthesized
     - Derivative, synthesized, before
     - Derivative, synthesized, final
   * - Clock port buffers, root muxes, trunk
     - 0.415 / 0.415
     - 0.421 / 0.421
     - 0.070 / 0.070
     - 0.069 / 0.069
     - 0.072 / 0.072
   * - Root and local gates
     - 0.050 / 0.099
     - 0.048 / 0.085
     - 0.207 / 1.868
     - 0.263 / 1.923
     - 0.196 / 1.855
   * - Pad cells
     - 0.193 / 0.492
     - 0.179 / 0.439
     - 
     - 
     - 
   * - Stage buffers
     - 0.572 / 2.892
     - 0.631 / 2.416
     - 
     - 
     - 
   * - Leaf buffers
     - 0.824 / 6.559
     - 1.036 / 7.014
     - 
     - 
     - 
   * - Flip-flops and latches
     - 1.811 / 15.020
     - 2.252 / 15.463
     - 1.581 / 13.673
     - 1.986 / 14.075
     - 1.423 / 13.507
   * - Logic
     - 0.431 / 1.120
     - 0.448 / 1.180
     - 0.285 / 0.737
     - 0.286 / 0.740
     - 0.290 / 0.745
   * - Standard cells
     - 4.295 / 26.598
     - 5.015 / 27.018
     - 2.144 / 16.349
     - 2.604 / 16.809
     - 1.980 / 16.180

A synthesized netlist has no tree, so each gate drives its clock pins
directly and that load is booked to the gates.

By branch
---------

.. list-table:: Branches that changed, tt, mW (tree and flip-flops, search / decode)
   :header-rows: 1

   * - Branch
     - Block, routed
     - Derivative, first layout
     - Block, synthesized
     - Derivative, synthesized, before
     - Derivative, synthesized, final
   * - ``u_split_upper.u_gate``
     - 703 flip-flops, 0.957 / 0.956
     - 1,271, 1.677 / 1.692
     - 703, 0.566 / 0.566
     - 1,271, 1.028 / 1.037
     - 352, 0.301 / 0.304
   * - ``u_split_upper.u_accumulator_gate``
     - 
     - 
     - 
     - 
     - 264, 0.079 / 0.079
   * - ``u_split_upper.u_queue_gate``
     - 
     - 
     - 
     - 
     - 535, 0.008 / 0.008
   * - ``u_split_upper.u_sample_gate``
     - 
     - 
     - 
     - 
     - 120, 0.008 / 0.008
   * - ``fft0``
     - 1,029, 0.002 / 0.132
     - 1,142, 0.002 / 0.263
     - 1,029, 0.002 / 0.085
     - 1,142, 0.002 / 0.163
     - 1,142, 0.002 / 0.163
   * - ``fft1``
     - 1,029, 0.002 / 0.144
     - none
     - 1,029, 0.002 / 0.092
     - 0, 0.002 / 0.002
     - 0, 0.002 / 0.002
   * - always on (``clk_core``, trunk and stand-in)
     - 74, 1.202 / 1.202
     - 73, 1.190 / 1.190
     - 74, 0.309 / 0.309
     - 73, 0.305 / 0.305
     - 73, 0.308 / 0.308

In decode the derivative's ``fft0`` gate was open on 3.0% of the edges,
against 1.7% and 1.9% for the block's two gates. The first layout has no
``fft1`` gate. Every other branch of the synthesized netlists is within
0.02 mW of the block's. On the layouts the canceller branch draws 0.27 mW
less in decode than the block's, and the channel branch 0.04 mW less, from
their trees.

By flip-flop group
------------------

The groups inside the upper splitter and the engine were added up by name
from the same activity, with the timer's power of each cell, in a session
of the same inputs as the script's (typical Liberty, synthesized netlists).

.. list-table:: Flip-flop groups, synthesized, tt, mW (search / decode)
   :header-rows: 1

   * - Group
     - Flip-flops
     - Before
     - Queue gate
     - Two gates
     - Final
   * - ``g_hold.queue``
     - 512
     - 0.370 / 0.374
     - 0.005 / 0.005
     - 0.005 / 0.005
     - 0.005 / 0.005
   * - queue pointers, ``write_address``, ``hold``
     - 23
     - 0.015 / 0.015
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
   * - ``u_buffer.read1_data``, ``read1_pending``
     - 33
     - 0.024 / 0.024
     - 0.024 / 0.024
     - 0.024 / 0.024
     - 0.024 / 0.024
   * - ``accumulator_i``, ``accumulator_q``
     - 264
     - 0.173 / 0.174
     - 0.173 / 0.174
     - 0.067 / 0.067
     - 0.067 / 0.067
   * - ``sample_i``, ``sample_q``, ``phase``, ``whole_phase``, ``angle``,
       ``whole_sample``, ``fine_held``
     - 120
     - 0.083 / 0.084
     - 0.083 / 0.084
     - 0.083 / 0.084
     - 0.005 / 0.005
   * - engine ``source0`` to ``source2``, ``source_position``,
       ``source_read``
     - 106
     - 0.000 / 0.011
     - 0.000 / 0.011
     - 0.000 / 0.011
     - 0.000 / 0.011
   * - engine ``second``, ``waiting``, ``lost``, ``data_source``,
       ``bin_owner``
     - 7
     - 0.000 / 0.001
     - 0.000 / 0.001
     - 0.000 / 0.001
     - 0.000 / 0.001
   * - upper splitter's gates and their outputs
     - 
     - 0.122 / 0.124
     - 0.076 / 0.076
     - 0.063 / 0.063
     - 0.055 / 0.055

At ss the queue drew 0.300 mW in search before and 0.013 mW after, and
the accumulators 0.144 mW and 0.059 mW.

By unit
-------

.. list-table:: Flip-flops and logic by unit, synthesized, tt, mW (search / decode)
   :header-rows: 1

   * - Unit
     - Block
     - Derivative, before
     - Derivative, final
   * - ``u_split_upper``
     - 0.497 / 0.497 and 0.126 / 0.124
     - 0.906 / 0.914 and 0.131 / 0.129
     - 0.342 / 0.344 and 0.134 / 0.132
   * - ``u_split_lower``
     - 0.497 / 0.496 and 0.134 / 0.131
     - 0.496 / 0.496 and 0.129 / 0.127
     - 0.497 / 0.496 and 0.130 / 0.127
   * - ``u_fft[0]``
     - 0.000 / 0.074 and 0.000 / 0.027
     - 0.000 / 0.143 and 0.000 / 0.056
     - 0.000 / 0.143 and 0.000 / 0.055
   * - ``u_fft[1]``
     - 0.000 / 0.080 and 0.000 / 0.027
     - none
     - none

Every other unit is within 0.02 mW of the block's.

Gating and its checks
---------------------

``u_queue_gate`` clocks the queue, its pointers and the hold flag on a buffer
write, a queued sample, ``hold_start`` or ``source_done``.
``u_accumulator_gate`` clocks the accumulators on steps 13 to 20 of each
burst, and ``u_sample_gate`` the sample, phase and fine step registers when
they load. All three are ``clock_gate`` cells on the splitter's input clock
with ``scan_en`` on the test enable, and all three stand under ``HOLD``, so
the block's splitters are unchanged. The gate check also failed on two
faults in RTL that the gates did not touch, and both were fixed:

.. code-block:: text

   [2/12] workload: bench passed, 4 violating edges (115 s)
   [3/12] offset: bench passed, 8 violating edges (147 s)
   ...
   gate_check: gate u_split_upper.u_gate (macro selects): FAIL (1 violations, 1 registers or macro ports)
       u_split_upper.u_buffer.u_macro.csb1 selected: 1 closed edges in 1 run, first in reset_fe at 11593.055 us

The register behind ``fft0`` was ``g_owner.bin_owner``, the steering tags,
which shifted ``second`` on every edge and so took new values after the
request had ended. They now shift only while a bin read is in flight, the
only time ``bin_upper`` is used. The macro select was ``source_read``, a
register that is still high for one cycle after a clear has stopped the
second transform, while ``source_active`` is already low. The burst gate
now also opens on ``source_read``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - block netlist, ``cmp`` against ``build/flow/synth/pennon_ofdm.v``
       after every RTL change (queue gate, accumulator gate, ``bin_owner``,
       ``source_read``, sample gate), the last through ``make synth``
     - identical (SHA-256 ``bf8aa5e8219ab27c...``)
   * - ``scripts/gate_check.py --design design_one_engine.json --force
       u_split_upper.g_hold.u_queue_gate
       u_split_upper.g_accumulator_gate.u_accumulator_gate
       u_split_upper.g_sample_gate.u_sample_gate``
     - 34 passed, 0 failed, 12 runs, no violating edge; the workload opened
       the queue gate on 0.23% of the edges, the accumulator gate on 7.15%
       and the sample gate on 0.89%
   * - ``scripts/one_engine.py`` (14 runs)
     - 14 passed, latency 5,343 cycles
   * - ``scripts/unit_splitter.py``
     - 15,664 passed, 0 failed, the holding splitter's windows read and
       given up (2, 1) in both cases
   * - ``scripts/unit_fft.py`` (after the ``bin_owner`` change)
     - dedicated 15 passed, shared 16 passed

The gate check ran with the three new gates forced to their input clock,
so that every edge they closed was judged. The first lines above are from
a run with the queue and accumulator gates, stopped after eight of its
runs, in which every violating edge was one of ``bin_owner``. The last two
are from the whole check after the ``bin_owner`` fix, which gave 32 passed
and 1 failed. The unit benches and the gate check were
run on the RTL as it was at the end of this record. ``unit_fft.py`` ran
before the last change, which touched only the splitter.

The script's new option was seen to fail on bad input. A missing design
description gave ``idle_power: inputs: FAIL (missing design_missing.json)``
and a broken one ``inputs: FAIL (... is not valid JSON ...)``, each with
exit 1. The default stayed as it was: the old and new script read the same
activity of the block's synthesized netlist and wrote the same
``power_breakdown.csv``, byte for byte. The session now takes only
``sdlclkp`` cells as root gates, which drops three lines that counted 0
flip-flops behind the ``fft`` gates' enable cells.

Note that the workload run gave the same output on the derivative's netlist
without the define, so the define does not change the activity of that run.
It keeps the bench's expectations those of the netlist.

Not measured
------------

The layout with the gates was not measured. A layout of the RTL with the
queue and accumulator gates, in a folder of its own, stopped in global
routing with the work tree's floorplan as it stood then, which was being
changed at the same time:

.. code-block:: text

   route: 1 overflowing gcell edges after global routing
   Error: global_route.tcl, 121 route: global routing left 1 overflowing edges, detailed routing not started

The netlist from before the gates stopped at the same place with the same
floorplan (1 overflowing edge), so the overflow does not come from the
gates. The layout figures with the gates in the power page are therefore
an estimate. The first layout's parasitics come from the flow, not from
sign-off. The ss figures of synthesized netlists have no wires. The SRAM
power is the typical-only models' estimate and is left out of the ratio. No
scan shift simulation or equivalence check was run on the new gates, and
their clock gating checks are timed only once the derivative is laid out.
