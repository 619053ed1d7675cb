Whole sign-offs of the release 1.5 layouts
==========================================

Both configurations were laid out again from the sources of commit e53a3a1, which
carry the RTL repairs of design review T1 to T7 and the clock tree changes
of ``runs/insertion_delay_late.rst``, with ``make eco`` on 8 threads (8 min
31 s for the block, with the derivative's run beside it). Each layout was
extracted and timed with ``signoff run ... --only parasitics,slack,clocks``
and measured with ``make checks``, and then had a whole sign-off with
``--record`` (``make signoff SIGNOFF_FLAGS=--record``): the block on commit
f04c80f and the derivative on commit b8a3cb2, whose changes after f04c80f
are the block's record and the top-level bench runs for T2 to T4, which the
layout does not read. ``make reset-report`` measured both layouts.

Both routed with no overflowing gcell edge. Neither ECO round had a miss to
repair:

.. code-block:: text

   block       route: worst setup slack 0.189 ns on global routes, gate -0.250 ns
   block       eco: routed setup 0.130 ns, hold 0.093 ns, margins 0.000 and 0.000 ns
   derivative  route: worst setup slack 0.668 ns on global routes, gate -0.250 ns
   derivative  eco: routed setup 0.512 ns, hold 0.041 ns, margins 0.000 and 0.000 ns

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - Block
     - Derivative
   * - Whole sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Setup, ss, ``func`` / ``shift`` (0 ns)
     - +0.329 / +9.587 ns
     - +0.642 / +10.844 ns
   * - Hold, ``func``, ss / tt / ff (0 ns)
     - +0.488 / +0.196 / +0.091 ns
     - +0.407 / +0.214 / +0.101 ns
   * - Late insertion at ss, ``clk_core`` / ``clk_dec`` (3.5 ns)
     - 2.818 to 3.283 / 2.865 to 2.986 ns
     - 2.813 to 3.352 / 2.839 to 2.865 ns
   * - Late insertion at ss, ``clk_fe`` (3.0 ns)
     - 1.886 to 2.111 ns
     - 2.195 to 2.321 ns
   * - Late insertion at ss, ``clk_scan`` in ``shift`` (3.5 ns)
     - 2.847 to 3.313 ns
     - 2.836 to 3.376 ns
   * - Latest insertion at tt / ff, every clock
     - 1.825 / 1.209 ns
     - 1.887 / 1.260 ns
   * - Skew at ss, ``clk_core`` / ``clk_dec`` / ``clk_fe`` (0.6 ns)
     - 0.443 / 0.115 / 0.214 ns
     - 0.514 / 0.025 / 0.120 ns
   * - Skew of ``clk_scan`` in ``shift`` at ss (0.6 ns)
     - 0.443 ns
     - 0.514 ns
   * - Skew between ``clk_core`` and ``clk_dec`` at the output port, ss
     - 0.398 ns
     - 0.267 ns
   * - Clock-pin slew at tt (150 ps)
     - 137.2 ps
     - 134.8 ps
   * - Hold buffers (8% of cell area)
     - 0.13% (940.9 um2)
     - 0.14% (996.0 um2)
   * - Idle ratio, tt / ss (18%)
     - 16.6% / **18.2% (miss)**
     - 16.0% / 17.6%
   * - Utilization (45% +- 2)
     - 46.0%
     - 45.5%
   * - Reset report, every reset, corner and mode
     - 27 of 27 pass
     - 27 of 27 pass

The block's idle ratio at ss stays over its limit:

.. code-block:: text

   idle_power: idle ratio: pass (search 4.315 mW over decode 26.041 mW, 16.6%, limit 18%)
   idle_power: idle ratio at ss: FAIL (search 3.888 mW over decode 21.366 mW, 18.2%, limit 18%)

The derivative's ``clk_core`` and ``clk_scan`` skew at ss was 0.660 ns on
the layout of commit d0a1044 (``runs/layout_1_5.rst``), set by the front-end reset catch in
``frame_capture`` against the lower channel unit. On this layout it is
0.514 ns, from ``u_correlator.prefix_energy[11]`` to
``u_chan_upper.u_tracker.store_write_data[23]``. The catch was not padded;
the RTL change of T7 moved the placement, and the flow is unchanged since
d0a1044.

The reset report's worst removal margins at ff are 0.712 ns (core), 0.829 ns
(front end) and 0.179 ns (decoder) on the block, and 0.286, 1.263 and
0.187 ns on the derivative; its worst recovery at ss in ``func`` is 1.246 ns
on the block and 3.113 ns on the derivative.

Bench runs beside the twelve
----------------------------

``make gate-check`` ran the twelve runs and the five beside them
(``reset_transform`` and the runs of design review T2 to T4) with the root
gates bypassed and not, for the block, on the sources of commit 6e88524
(the tag's sources less one unused bench constant):

.. code-block:: text

   [13/17] window_advance: bench passed, 0 violating edges (25 s)
   [14/17] reset_transform: bench passed, 0 violating edges (30 s)
   [15/17] fe_reset_search: bench passed, 0 violating edges (29 s)
   [16/17] noise_fade: bench passed, 0 violating edges (70 s)
   [17/17] sideband_return: bench passed, 0 violating edges (73 s)
   gate_check: 186 s in all
   37 passed, 0 failed

The derivative's gate check, with its forced gates, was not run on these
sources.

Not run
-------

The hand-off views' check and the release runs are recorded in
``runs/release_run_1_5.rst``. The block's idle ratio at ss was not analysed
further for this release (``signoff/pending``).
