Layouts of the release 1.5 sources
==================================

Both configurations were laid out once from the sources of commit d0a1044,
which carry the RTL repairs of design review T1 to T6 and the clock tree
changes of ``runs/insertion_delay_late.rst``, with ``make eco`` on 8
threads (2 min 52 s for the block). Each layout was then extracted and timed
with ``signoff run ... --only parasitics,slack,clocks`` and measured with
``make checks``. The whole sign-off (DRC, LVS, equivalence, power and the
rest) was not run on them, so they are working layouts, not signed off.

The first block run on commit e0cea41, before the clock tree changes were
merged, stopped at the global route gate on one met2 edge in the upper
channel unit's rotator (capacity 12, usage 13, with free tracks). The run on
d0a1044 routed with no overflowing edge, so the reserves were not changed:

.. code-block:: text

   route: 0 overflowing gcell edges after global routing
   route: worst setup slack 0.223 ns on global routes, gate -0.250 ns

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - Block
     - Derivative
   * - Setup, ss, ``func`` / ``shift`` (0 ns)
     - +0.287 / +9.842 ns
     - +0.431 / +10.017 ns
   * - Hold, ``func``, ss / tt / ff (0 ns)
     - +0.465 / +0.204 / +0.102 ns
     - +0.354 / +0.205 / +0.102 ns
   * - Hold, ``shift``, ss / tt / ff (0 ns)
     - +0.465 / +0.204 / +0.102 ns
     - +0.507 / +0.227 / +0.115 ns
   * - Late insertion at ss, ``clk_core`` / ``clk_dec`` (3.5 ns)
     - 2.836 to 3.291 / 2.876 to 2.894 ns
     - 2.634 to 3.327 / 2.862 to 2.973 ns
   * - Late insertion at ss, ``clk_fe`` (3.0 ns)
     - 2.191 to 2.421 ns
     - 1.956 to 2.042 ns
   * - Late insertion at ss, ``clk_scan`` in ``shift`` (3.5 ns)
     - 2.861 to 3.329 ns
     - 2.657 to 3.350 ns
   * - Latest insertion at tt / ff, every clock
     - 1.827 / 1.208 ns
     - 1.875 / 1.254 ns
   * - Skew at ss, ``clk_core`` / ``clk_dec`` / ``clk_fe`` (0.6 ns)
     - 0.434 / 0.017 / 0.220 ns
     - **0.660 (miss)** / 0.106 / 0.082 ns
   * - Skew of ``clk_scan`` in ``shift`` at ss (0.6 ns)
     - 0.446 ns
     - **0.660 ns (miss)**
   * - Skew between ``clk_core`` and ``clk_dec`` at the output port, ss
     - 0.264 ns
     - 0.249 ns
   * - Clock-pin slew at tt (150 ps)
     - 131.3 ps
     - 133.1 ps
   * - Hold buffers (8% of cell area)
     - 0.09% (676.9 um2)
     - 0.18% (1,226.2 um2)
   * - Idle ratio, tt / ss (18%)
     - 16.8% / **18.4% (miss)**
     - 15.9% / 17.5%
   * - Utilization (45% +- 2)
     - 45.9%
     - 45.4%

The derivative's ``clk_core`` skew at ss is set by the two stages of the
front-end reset catch in ``frame_capture`` (``u_frame.u_fe_reset_catch``,
2.634 ns) against the lower channel unit's dot product (3.327 ns):

.. code-block:: text

   clock_report: ss_100C_1v60 clk_scan skew: FAIL (0.660 ns over 11109 sinks in every tree, u_frame.u_fe_reset_catch.stage2$_DFF_PN0_/CLK to u_chan_lower.u_tracker.u_dot.low1[12]$_DFF_P_/CLK, limit 0.6)
   clock_report: ss_100C_1v60 clk_core skew: FAIL (0.660 ns over 10931 sinks, u_frame.u_fe_reset_catch.stage1$_DFF_PN0_/CLK to u_chan_lower.u_tracker.u_dot.low1[12]$_DFF_P_/CLK, limit 0.6)
   idle_power: idle ratio at ss: FAIL (search 3.950 mW over decode 21.497 mW, 18.4%, limit 18%)

On the same flow with the 1.4 RTL (``runs/insertion_delay_late.rst``) the
derivative's skew was 0.508 ns, so the early catch comes with the new
placement, not with a tree setting; it was not padded. The block's idle
ratio at ss rose from 18.07% to 18.4% with the 1.5 RTL and was not
analysed further. The block's setup slack fell from +0.942 ns on the 1.4 RTL
to +0.287 ns; its worst path was not read.

Not run
-------

The whole sign-off of either layout, the hand-off views' check, the reset
report and the release runs. Whether a status request in the first frame
taken after a core reset's release can meet ``port_held`` still high, now
that the port's hold ends at the fourth ``clk_dec`` edge, was not settled
for these sources (README, open items).

The layouts of the later sources of commit e53a3a1, which settle that
question with design review T7, and their whole sign-offs are recorded in
``runs/signoff_1_5.rst``.
