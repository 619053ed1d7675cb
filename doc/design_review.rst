Design review
=============

The plan was reviewed before design work by readers who had no part in it and
worked concrete cases through it. A second reading of the plan added five more
cases (S1 to S5). Each row gives the failing case, its severity, the fix that
the specification carries, and the test, assertion or run that covers it.
Bench runs are named as in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A slip moves the FFT window by one narrow sample and turns bin k by
       2 pi k/512. If only the splitters know, about a third of the data
       subcarriers decide in the wrong quadrant after each slip and decision
       feedback learns the errors.
     - serious
     - The correlator passes the signed sum of slips with every window, and the
       channel unit removes exp(j 2 pi k slip/512) from the bins before it uses
       them, which is the same as turning every stored estimate.
     - runs ``drift_plus`` and ``drift_minus`` (a slip each way, hard decisions
       against the transmitted bits); the model's self-test checks the same
   * - R2
     - The correlator reads x[n-512] from the circular buffer after the
       splitter has written x[n] to the same address, so it correlates a
       sample with itself and never finds the prefix.
     - serious
     - The splitter reads the old sample before it writes the new one in the
       same slot, and takes x[n] from its output register.
     - assertion in ``sideband_splitter``; the correlator's unit test on a
       noiseless signal; every decoding run
   * - R3
     - Latency counted from the frame that completes the window's last narrow
       sample leaves out the decimation filter, the crossing and the
       canceller, so the printed figure is about 1,000 cycles too low.
     - serious
     - Latency counts from the frame that carries the symbol's last input
       sample. The window is advanced inside the prefix by enough narrow
       samples to cover the filter and canceller delay (:doc:`latency`).
     - run ``workload`` prints ``FIGURE decision_latency_cycles``; run
       ``drift_minus`` decodes at the largest delay spread with the advance
   * - R4
     - The continuous mixer turns every bin of each new symbol by
       frac(S x 2160/2048) turn (0.664 turn at S = 451), which reference-based
       tracking reads as a sign flip.
     - serious
     - The channel unit removes the whole-number mixer phase at each window
       start, which the splitter records.
     - run ``workload`` (hard decisions against the bits); the model's
       self-test on a noiseless flat channel
   * - R5
     - A tuner offset of 0.4 subcarrier leaves inter-carrier interference that
       no channel estimate removes.
     - serious
     - The splitter's mixer step adds a fine correction from the channel unit's
       frequency loop.
     - run ``offset`` (0.4 subcarrier, hard decisions after the loop settles)
   * - R6
     - With one FFT engine, copying the second window into the banks
       overwrites bins that the first channel unit has not read.
     - serious for one engine
     - No copy: the second transform reads its first stage from the circular
       buffer (:doc:`latency`). The layout is built with two engines.
     - ``make one-engine`` (the bench with one engine); assertion in
       ``fft_engine`` (at the second transform's first bank write all 191
       lower bins were asked for and no read is in flight); assertion in
       ``pennon_ofdm`` (the lower channel unit has requested every bin for as
       long as the second transform holds the banks)
   * - R7
     - ``rst_core_n`` alone takes a stale frame after release, and
       ``rst_fe_n`` alone makes the core take a duplicate.
     - serious
     - The holding register has no reset. The previous-toggle register loads
       the toggle while the core is held, and while a synchronized flag of the
       front end's reset stands.
     - runs ``reset_core`` and ``reset_fe`` (release after odd and even frame
       counts, a frame right after release)
   * - R8
     - Separate resets on the two halves of the output port let
       ``rst_dec_n`` clear pointers at a moment unrelated to ``clk_core``.
     - serious
     - The whole output port is reset from both resets, released on a
       ``clk_dec`` edge.
     - run ``reset_dec``; the output port's unit test
   * - R9
     - The front end stops ``clk_fe`` mid-window; gates never close and a window
       of old and new samples is decoded on restart.
     - serious
     - A 440-cycle frame timeout (or the front end's reset) drops the window,
       clears the gated units, closes the gates and returns to search.
     - run ``fe_stop``
   * - R10
     - The always-on flip-flops that see every clock edge are about 22% of
       those behind the root gates, over the 18% idle limit.
     - serious
     - Local gates on every always-on register group; budget derived in
       :doc:`power` and counted at the first synthesis.
     - flip-flop count in the first synthesis record; idle ratio from the
       workload's two windows
   * - R11
     - A 256-word channel store cannot hold an estimate and a history word
       for 191 subcarriers.
     - serious
     - One word per subcarrier (estimate and an 8-bit smoothed reliability)
       and the references' history in the spare words (:doc:`unit_channel`).
     - the channel unit's unit test and the model on the fading and drift
       cases
   * - R12
     - The core sized from synthesis area comes out at about 48%
       utilization once scan, taps and buffers are added.
     - serious
     - The core is sized from the projected routed area (:doc:`floorplan`).
     - floorplan check in CI on the placed database
   * - R13
     - Switching between canceller and bypass puts two samples about 11 cycles
       apart at the splitters.
     - minor
     - The bypass has the canceller's latency, and the select changes only at
       a sample.
     - assertion in ``sideband_splitter`` (at least 108 cycles between
       samples); run ``mode_change``
   * - R14
     - Each mode's constraints leave the other mode's ports unconstrained.
     - minor
     - Every port has a delay or a stated exception in every mode.
     - ``signoff run --early`` in CI on both modes
   * - R15
     - Channels of 40 um between SRAMs are too narrow to route.
     - minor
     - Channels of at least 60 um with soft placement blockages.
     - global route congestion of the first full pass
   * - R16
     - Port-1 tie-offs on the macros' north faces have no room to route when
       the macros sit on the die edge.
     - minor
     - The die extends at least 10 um beyond the core on the north and south
       sides.
     - sign-off routing check on the first routed run
   * - S1
     - Removing the fine term's phase advance as well as the whole-number
       shift's puts the tuner offset back after the splitter has removed it.
     - serious
     - Only the whole-number shift's phase is removed (R4 fix); the fine term
       is never removed.
     - run ``offset`` at the largest tuner offset after the loop settles
   * - S2
     - No timing check covers the end of valid SRAM read data at the rising
       edge after the read.
     - serious
     - Macro clock pins count in the skew limit, and the wrapper's capture is
       checked against the macro's clock arrival plus the 1 ns hold of its
       data at every corner.
     - ``scripts/clock_report.py`` on the routed layout at ss, tt and ff
       (margin 0.81 to 0.97 ns at ss on the first routed layout)
   * - S3
     - A decoder stall longer than the next window's start lets new samples
       overwrite unread bins.
     - serious
     - The longest lossless stall is specified; beyond it the rest of the
       symbol is dropped and the packet is closed with a truncated trailer,
       and symbol numbers show the loss.
     - run ``backpressure``
   * - S4
     - The front end's reset flag reaches running core logic with an
       unsynchronized assertion, and a reset pulse shorter than a core cycle
       lets a toggle flip be taken as a frame.
     - serious
     - The flag passes two more core flip-flops, is stretched by 16 cycles,
       and the toggle path is two stages longer than the flag path.
     - run ``reset_fe``; the input path's unit test with a short pulse
   * - S5
     - After a decoder reset the stream can resume in the middle of a symbol's
       packet.
     - serious
     - After the port's reset ends, words are dropped until the next decision
       header.
     - run ``reset_dec`` (release while decisions are sent); the output port's
       unit test

Clock trees in cells
--------------------

When the clock trees were rebuilt in cells to meet the insertion delay
limit (``runs/clock_tree_cells.rst``), a reader who had no part in the change
worked cases through the new structure on its first routed layouts. The
root mux moved to the ``clk_core`` pin, the local gates moved up to the
root gates' stage, every gate and root mux was resized by the flow, and delay
cells came to balance the branches. Each row gives the case as it failed, and
the fix that followed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With the decoder's pads ahead of its root mux only ``clk_dec`` was
       delayed. In shift the decoder registers saw ``clk_scan`` at 2.46 ns
       against the scan clock's mean of 4.01 ns at ss, and the decoder
       port's output hold failed by 0.049 ns at tt and 0.068 ns at ff.
     - serious
     - The pads stand behind the mux, so that they delay both clocks.
     - sign-off ``slack``, ``output_hold/shift`` at tt and ff
   * - C2
     - The front-end registers saw ``clk_scan`` 1.68 ns before its mean
       arrival at ss, over the 1.2 ns bound for port registers in shift.
     - serious
     - Delay cells on the front-end mux's scan input bring that tree to within
       0.3 ns of the latest core register on ``clk_scan``, and leave
       ``clk_fe`` as it was (pads behind the mux would have pushed it past
       3.0 ns).
     - sign-off ``clocks``, ``port_skew/shift/ss_100C_1v60/clk_scan``
   * - C3
     - Leaves were split by count alone. Leaves spread wide (the front end's,
       those with SRAM clock pins, the always-on stand-in's) drove up to
       0.27 pF, and 198 register clock pins exceeded 150 ps of slew at tt
       (283 ps at ``u_fe_rx.locked``).
     - serious
     - A leaf estimated over 0.18 pF is halved again.
     - sign-off ``clocks``, ``slew/func/tt_025C_1v80``
   * - C4
     - The floorplan page, the scan page's limits, the pending list and the
       integration notes still described the old tree and its miss.
     - minor
     - Updated with the tree. The plan's rule that the root gates lie within
       150 um of the tree root now reads as one trunk buffer from the root
       mux: the gates stay together in the middle of the band, and the trunk
       drives them directly.
     - :doc:`floorplan`, :doc:`scan`, :doc:`specification`
   * - C5
     - The insertion delay is measured as the midway arrival at ss. With the
       5% late derate the latest register read 3.54 ns on the first routed
       layout, and the padding could end past the latest unpadded branch.
     - minor
     - Padded branches aim short of the latest one. The clock report judges
       the late arrival, and the trees are built to meet 3.5 ns with it
       (run record *Insertion delay judged late*).
     - ``scripts/clock_report.py`` on each routed layout
   * - C6
     - The flow constraints give the decoder and front-end ports no shift
       budget, so the flow's hold repair cannot see a shift miss there (C1
       escaped the flow that way).
     - minor
     - Not changed. The clock tree script keeps those trees in step with the
       core on ``clk_scan``, and sign-off times the ports in shift.
     - sign-off ``slack`` and ``clocks`` in ``shift``

Cases that did not fail on those layouts: the idle ratio (about 10.7% at tt
against 18%, on the earlier run's activity), clock-gating setup and hold on
every gate's enable (+2.99 ns and +0.53 ns at worst), hold at ff between
branches padded differently (+0.079 ns at worst, with ``clk_core`` skew
0.126 ns at ff), shift hold through the lockup latches (+0.28 ns at ff), the
SRAM read-data margin (+0.86 ns at worst), ``clk_core`` to ``clk_dec`` skew
at the output port (0.31 ns at ss at worst), the front-end input hold
(+0.84 ns at ff) and the hold-buffer share (0.33%). The resizing of the
frozen RTL's gate and mux cells keeps their function, which sign-off's
equivalence, RTL and gate-level checks test on the routed netlist.

Scan clock in shift
-------------------

When ``clk_scan`` was brought within the insertion delay and skew limits
(``runs/scan_clock.rst``), a reader who had no part in the change worked
cases through the routed layout of commit e7b0ba2 in shift and func, at ss
and ff. The core root mux now takes the scan clock from its pin, one buffer
beside the pin drives the decoder branch and a second one the front-end
branch, and every ``scan_in`` pin gets a buffer. The first two rows are
cases that failed during the change, the others came from the reading.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Nothing measured ``clk_scan``. On the 1.0 layout it reached its
       registers 3.007 to 4.193 ns after the pin at ss, with a skew of
       1.186 ns over the three trees, because the port buffer that fed the
       core mux also drove about 3 mm of wire to the distant muxes.
     - serious
     - The core mux takes the scan pin directly, and the distant muxes get
       buffers of their own beside the pin.
     - ``scripts/clock_report.py``, shift session at every corner, in
       ``make checks``
   * - K2
     - The ``scan_in`` ports were never buffered on purpose. In the third
       attempt the first flip-flop of chain 1 took ``scan_in[1]`` straight
       from the pin.
     - serious
     - A ``buf_2`` is put at each ``scan_in`` pin after the tree is built.
     - sign-off ``electrical``, ``port_buffers``
   * - K3
     - The decoder's pads are sized in func against ``clk_core`` at the
       output port, and nothing sizes its scan branch. In shift the decoder
       mux's output comes 0.69 ns after the core mux's (0.42 ns in func),
       through 2.2 mm of unbuffered wire. The decoder registers then end
       0.079 ns inside the insertion limit at ss on the routed layout, and
       after the tree, on estimated wires, 0.15 ns after the core's latest.
       In the second attempt they missed the limit (3.576 ns).
     - minor
     - Not changed in 1.1. A check at the tree stage would read the
       estimated wires, which put the decoder past the core where the
       extracted ones do not. The routed figure is held to the limit at
       every corner. From 1.2 the flow measures the decoder's latest scan
       register against the core's after the decoder's pads, and pads the
       decoder mux's scan input when it is early, as the front end's, to the
       core's latest rounded to the nearest step (row F2); on
       the 1.2 layout it is not early (0.01 ns after the core's latest on
       estimated wires, 0.13 ns before it and 0.26 ns inside the limit on
       extracted ones at ss). Moving the pads ahead of the mux and padding
       the scan input alone was tried in 1.2: the decoder then came
       0.39 ns before the scan clock's mean and the scan skew reached
       0.639 ns (sign-off's ``clock_skew_ns``, limit 0.6), as C1 foresaw;
       ``runs/burst_gating.rst``.
     - ``scripts/clock_report.py``, shift session, decoder tree
   * - K4
     - The clock tree budget in the specification and the floorplan page
       gave the first version's wire lengths and delays (1.9 mm to the
       decoder mux, 0.5 ns at the buffer, "along the south edge").
     - minor
     - The budget now gives the routed layout's output arrivals, and the
       wire lengths from the placed muxes (2.2 mm and 0.9 mm, partly
       northward).
     - :doc:`specification`, :doc:`floorplan`

Cases that did not fail: hold into and out of the two lockup latches
(+0.209 ns into the latch and +20.3 ns out of it at ff, the half period
that the specification gives), hold at ``scan_in`` against the scan
clock's mean arrival (+0.162 ns at ff) and at ``scan_out`` (+0.352 ns),
every hold path in shift (+0.101 ns at ff) and in func (+0.102 ns), the
root muxes' functional inputs, whose arrivals did not move, and the clock
report's sinks (11,452 = 11,434 scan flip-flops, 2 lockup latches and 16
SRAM clock pins, each behind one of the three muxes).

Burst gating of the FFT branches
--------------------------------

Release 1.2 clocks the FFT branches in decode only while their engines ask
for the clock (:doc:`power`). The changed plan was reviewed as the first one
was, by a reader who had no part in it and got the requirements and the plan
only. The reader worked bursts in the first cycle after each reset, state and
mode changes in mid-symbol, the last bin reads, the one-engine setting, scan,
the gate's enable timing at ss and ff and the idle ratio after the cut. The
last two rows are cases that failed during the change.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The idle ratio was estimated at tt only. At ss (1.60 V, 100 C) leakage
       adds about 0.3 mW to both states and the dynamic power falls to about
       0.8 of tt, which takes the estimate from 16.5% to about 17.6%.
     - serious
     - The ratio is also computed from the same activity with the slow
       Liberty and parasitics, and judged with the typical one. On the first
       1.2 layout it read 18.0% at ss, a miss, so the clock tree's buffers
       were sized to their loads, which gives 17.7%.
     - ``scripts/idle_power.py`` in ``make checks``
   * - G2
     - The cut multiplies any ratio by about 1.49, so a layout whose ratio
       before the cut is above 12.0% would miss 18% after it.
     - minor
     - The budget states the condition, and the release gives the measured
       ratio of its own layout.
     - ``scripts/idle_power.py``
   * - G3
     - The plan gave the gate's enable path 9.5 ns and its hold margin as
       the same 2 ns at every corner. At ss the leaves trail the gate by up
       to 2.45 ns, and at ff by only 0.7 to 0.9 ns.
     - minor
     - The figures are corrected. On the 1.2 layout the enable's setup slack
       is +2.139 ns at ss and its hold slack +0.909 ns at ff.
     - sign-off ``slack``, clock gating checks at ``u_gate_fft0`` and
       ``u_gate_fft1``
   * - G4
     - The plan said that a decoder reset stalls the channel units. The
       interface drops decisions and decoding goes on.
     - minor
     - The reason is corrected. The engine's terms do not depend on the port.
     - run ``reset_dec``, clock gate check
   * - G5
     - The power page and the FFT page seemed to disagree on the cycle in
       which a window sample is written, which would put a write and the
       first transform read on bank 1 at one edge.
     - minor
     - The bank registers take the sample at the load's edge and the macro
       takes the registered write at the next, so the first read reaches the
       macro an edge later. The power page now says so.
     - FFT unit test, bit for bit
   * - G6
     - ``clock_request`` and ``reader_done`` were in no port table, and the
       plan did not say when ``bins_done`` falls, which ``hold_count`` wins
       when a load and a longer term meet, or what drives ``fft1`` with one
       engine. With the load's count winning, a ``load_first`` in mid-read
       would leave the last bin's ``bin_valid`` high until the next load.
     - minor
     - :doc:`unit_fft` gives both ports and the request (Clock request). The
       longer term wins, and ``fft1``'s request is held low with one engine.
     - FFT unit bench (request low after the reader is done and after a
       clear, two edges a load), clock gate check
   * - G7
     - Several figures disagreed with the tables (13.6 for 13.5 mW, 15.8 for
       16.2 mW, 1.8 for 1.9 mW, 1.4% for 2%).
     - minor
     - Corrected. The conclusions do not change.
     - :doc:`power`
   * - G8
     - The decoder tree may take up to 16 ``clkbuf_2`` pads, which would put
       it past the 3.5 ns limit. This predates the change.
     - minor
     - Not changed. The pads stop at the measured gap (5 on the 1.2 layout),
       and the routed insertion is held to the limit at every corner.
     - ``scripts/clock_report.py``
   * - G9
     - With the request alone, the registers without reset (bank addresses,
       bin parity, twiddle exponent, multiplier stages) would have settled
       on the first three edges of the first decode after a reset, while
       the gate was closed.
     - minor
     - ``hold_count`` is 4 after a reset, so the first four edges of decode
       pass. Since commit a8d0bfe it is 7, which also drains a transform
       cut short by a core reset (D2).
     - clock gate check
   * - G10
     - The new placement put the front-end registers near the middle of the
       core, and the scan stitch, which ordered the trees by their mean x,
       ran chain 7 from the core tree into the front-end tree. The func
       constraints time that crossing (-6.7 ns at ss), and the front-end scan
       pads, which measure the front-end registers, took the core-clocked
       lockup latch for one and overshot by 2.7 ns (shift hold -0.65 ns).
     - serious
     - The chains take the trees in the order of the data flow: front end,
       core, decoder.
     - sign-off ``slack`` in both modes, ``scripts/clock_report.py``

Cases that did not fail: a burst after each reset and a load in the cycle of
each reset release, the forced and graceful exits in mid-window,
mid-transform and mid-read, the hand-over from the transform to the bin
reads, ``load_first`` during the reads, the one-engine setting (waiting, the
second transform, ``bins_lost``), scan shift with every gate open through
its test enable, glitches on the request while the clock is high, and the
claim that gating the channel and canceller branches as well would break the
idle ratio (about 41% and 17.7%).

Clock tree flow of release 1.2
------------------------------

The leaf span bound, the decoder registers' fine pads and the measurement of
the decoder's scan branch came after the gating plan was reviewed. A reader
who had no part in them read the clock tree script of commit 82bf275
against the specification's clock tree budget and worked cases through its
padding rules with the figures of the 1.2 layout. A second reader then
worked cases through the fixes and found F4 to F6, and a third read the
fixes of F4 and F5 and found F7 to F11. For release 1.3 a fourth reader
took F6 and F11, found the cause of F6 and changed the mux pads' loop to
measure each pad after legalization (F11). None of the rows failed
on the 1.2 layout. They are cases that the rules would allow on another
placement. The fixes leave the 1.2 layout as it was: the flow with them
wrote the same routed DEF (``runs/burst_gating.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The always-on registers' stand-in buffer was padded only when it came
       more than a whole fine step (0.15 ns) before the read gate's branch,
       and the ``clkbuf_2`` pads behind the decoder mux stopped only at a
       gap under 0.15 ns. Both errors fall on the same side, so the decoder
       could end up to about 0.3 ns early against the core side of the
       output port, on top of the trees' own spread, which takes the
       ``clk_core`` to ``clk_dec`` skew toward its 0.6 ns limit.
     - serious
     - The stand-in's target is the read gate's branch plus half the
       smallest step, so each pad rounds to the nearest step, and a mux pad
       is kept only if it brings the gap closer to zero (F4, F7, F9). On the
       1.2 layout the stand-in
       stays 0.036 ns early after one pad and the last gap is 0.066 ns, so
       nothing changes.
     - ``scripts/clock_report.py``, skew between ``clk_core`` and
       ``clk_dec`` at the output port at every corner
   * - F2
     - The decoder's scan input was padded only when the decoder came more
       than 0.25 ns before the core's latest scan arrival (a margin of
       0.1 ns and a whole step), although the estimated wires put the
       decoder about 0.14 ns later against the core than the extracted ones
       do. The specification and row K3 said the margin alone.
     - minor
     - The target is the core's latest plus half the smallest step, and the
       specification and K3 say so. On the 1.2 layout the decoder comes
       0.009 ns after the core's latest on estimated wires and takes no
       pad, as before.
     - ``scripts/clock_report.py``, shift session, decoder tree
   * - F3
     - The specification's clock tree budget left out the delay cells ahead
       of the decoder's stand-in buffer and on its mux's scan input, and
       row G8 gave 8 mux pads for the 5 of the 1.2 layout.
     - minor
     - The ``clk_dec`` and ``clk_scan`` decoder rows list them, with their
       counts on the 1.2 layout, and G8 is corrected.
     - :doc:`specification`, Clock tree budget
   * - F4
     - The first ``clkbuf_2`` behind the decoder mux adds 0.293 ns at ss on
       the 1.2 layout and each later one about 0.152 ns, because the first
       also takes the long wire off the mux. With a stop at a gap under
       0.075 ns, a first gap of 0.10 ns would take one pad and end at
       -0.19 ns.
     - minor
     - First fixed by a stop at half the next pad's delay, taken as 0.3 ns
       for the first pad and as the last pad's measured delay after it,
       which F7 and F9 found wanting. Each pad is now measured and kept only
       if it brings the gap closer to zero, and taken out again otherwise.
       On the 1.2 layout a sixth pad would leave -0.086 ns and is taken
       out, so the pads and the last gap are as before.
     - ``scripts/clock_report.py``, skew between ``clk_core`` and
       ``clk_dec`` at the output port
   * - F5
     - The mux pads were measured, and the decoder's scan branch after them,
       while the pads stood unlegalized on the mux's site. Legalizing them
       moved the decoder's scan arrival from 3.155 to 3.174 ns and its
       functional one by 0.02 ns.
     - minor
     - The pads are legalized before the scan branch is measured. The pads'
       own loop measures them legalized too (F11).
     - flow's clock tree log, ``scripts/clock_report.py``
   * - F6
     - The scan clock's latest core register reads 3.351 ns where the front
       end's target is set (3.251 ns with the margin) and 3.146 ns where the
       decoder's is set, after the decoder's pads. The cause was not found.
       The arrivals of the SRAM clock pins do not explain it: on the tree
       stage's database their latest is 0.08 ns before the latest register.
     - minor
     - The cause is the parasitic estimate. The clock tree script reads
       its arrivals before the tree builder runs, while the tree's nets are
       signal nets, so their estimated wires take the signal layers' RC.
       The builder types the 1,478 tree nets as clock nets, and every later
       estimate gives them the clock layers' RC. Both reads take the same
       11,284 pins and the early arrival at ss. On the tree stage's
       database the core's latest reads 3.351 ns on the signal RC and
       3.146 ns on the clock RC, and typing the nets back as signal nets
       gives 3.351 ns again. Each target is compared with a branch read on
       the same wires. On the 1.2 tree the decoder comes 0.021 ns (signal
       RC) and 0.027 ns (clock RC) after the core's latest and takes no pad
       either way. The front end's pads depend on the model: read on the
       clock RC it took three pads instead of two, and its registers ended
       0.288 ns before the core's latest on the routed layout instead of
       0.124 ns. The front-end step stays on the signal RC, and both scripts
       say which RC each target reads.
     - ``scripts/clock_report.py``, shift session at every corner
   * - F7
     - With the first fix of F4, the second mux pad was judged against the
       first pad's measured delay (0.293 ns), not its own (0.152 ns). A
       first gap of 0.40 ns would stop after one pad at +0.107 ns, where a
       second pad gives -0.045 ns.
     - minor
     - Each pad is measured and kept only if it brings the gap closer to
       zero (F4).
     - flow's clock tree log, ``scripts/clock_report.py``
   * - F8
     - Row F1 said that the mux pads first stopped at a gap under 0.075 ns,
       where that code stopped at 0.15 ns.
     - minor
     - Row F1 gives the rule that the code now has.
     - this page
   * - F9
     - The first fix of F4 took the first pad's delay as a fixed 0.3 ns. On
       a placement where it adds 0.40 ns, a first gap of 0.16 ns would end
       at -0.24 ns, worse than no pad.
     - minor
     - No delay is assumed: each pad is measured and taken out again if it
       leaves the gap further from zero (F4).
     - flow's clock tree log, ``scripts/clock_report.py``
   * - F10
     - The specification's clock tree budget gave the mux pads 0.15 ns
       each, where the first adds about 0.29 ns.
     - minor
     - The ``clk_dec`` row gives both delays.
     - :doc:`specification`, Clock tree budget
   * - F11
     - The mux pads are measured while they stand unlegalized on the mux's
       site, about 0.02 ns off their legalized delay, so a gap within about
       0.02 ns of the turning point can keep one pad too many or too few.
     - minor
     - Each pad is measured on the legalized placement. The script
       legalizes after inserting it, reads the gap, and puts every instance
       back, and the kept pads are legalized together after the loop.
       Legalizing the same stacked pads from the same placement gives the
       same result, so the gap that decides a pad count is the gap of the
       placement that the flow keeps. On the 1.2 placement the gaps read
       0.672, 0.515, 0.358, 0.202 and 0.046 ns after one to five pads. A
       sixth pad would leave -0.114 ns and is taken out. The clock tree
       stage writes the same database as before, and the routed DEF is that
       of the release but for names (``scripts/compare_def.py``).
       Legalizing each pad where it stands was tried first: the pads took
       other sites, and the routed layout differed in 133 to 5,060 cells.
     - ``scripts/clock_report.py``, skew between ``clk_core`` and
       ``clk_dec`` at the output port

Cases that did not fail, with the fixed rules: the stand-in buffer early by
0.05, 0.08, 0.2 and 0.5 ns (no pad, or one that ends within 0.075 ns of the
read gate's branch, which is never padded itself), the mux pads' last gaps of
0.16, 0.08 and 0.07 ns, the decoder's scan branch 0.3 and 0.1 ns early and
0.01 ns late, the order of the three padding steps, and the limits with
them (about 3.30 ns of insertion at worst, 3.46 ns if the 0.14 ns between
estimated and extracted wires vanished, and about 0.44 ns of scan skew).

One-engine derivative of release 1.3
------------------------------------

The derivative ``pennon_ofdm_one_engine`` shares one FFT engine between the
sidebands, keeps the upper window in the upper splitter's buffer for the
second transform, and splits the upper splitter's registers over four local
gates (:doc:`specification`, One engine). A reader who had no part in the
derivative got the requirements, the specification with its clocking
section, :doc:`latency`, :doc:`power` and :doc:`floorplan`, and worked five
cases through them and through the RTL of commit 2da800c, which 2f8c37e
leaves as it is: the longest decoder stall, search to decode and back with
the upper splitter's new gates, each reset in the middle of the second
transform, shift with every gate transparent, and hold at ff across the
upper splitter's gates. The reader also read the change of F11 (commit
aacf2cb) and the loop that moves decoder mux pads ahead of the mux (commit
2f8c37e) in ``flow/hooks/post_cts.tcl``, with the clock tree logs of both
layouts built with 2f8c37e and the derivative's clock report and netlists.
The layout flow and sign-off were not run.

The gate check judges a local gate by its SRAM selects only, so the reader
ran it with the four gates of the upper splitter forced to their input
clock (``scripts/gate_check.py --design design_one_engine.json --force``
with the four instances), which judges every register behind them as the
root gates' registers are judged. Where a row names a copy, the run used a
copy of the RTL or of the bench outside the repository, changed as the row
says. Nothing committed was changed for these runs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A forced exit whose ``clear_gated`` falls in the second transform's
       first stage leaves the buffer's port-1 read without its returning
       edge. ``source_read`` is a register, so it is still high on the edge
       after the clear and the macro takes that read. ``read1_pending`` then
       needs the next edge, but ``source_active`` has fallen with
       ``second``, so ``u_gate`` stays closed and ``read1_pending`` and
       ``read1_data`` change only at the next burst. No output changes. The
       forced gate check finds it in ``reset_fe`` at 11,593.067 us, 135
       core cycles after ``rst_fe_n`` falls. The splitter's hold flag also
       stays set into search, because ``source_done`` never comes, until
       the fourteenth queued sample gives the window up.
     - minor
     - Fixed in commit 3e99360. A register on ``gated_clk``
       (``source_returning``) follows ``source_read`` under ``HOLD`` and
       holds the enable of ``u_gate`` for the returning edge. With it the
       forced gate check passed 34 of 34 over the twelve runs. Clearing
       ``source_read`` with ``clear`` in the engine alone had only moved the
       violation one edge earlier. The block's synthesized netlist is
       unchanged. The two-engine block has
       no port 1. The held flag costs nothing measurable, because the queue
       gate opens once a narrow sample either way, and no window starts
       before the correlator has acquired again.
     - gate check with the four gates forced, run ``reset_fe`` (fails on
       commit 2f8c37e, passes on 3e99360); ``make gate-check`` does not
       force them
   * - D2
     - A core reset in the middle of a transform leaves the engine's
       registers without reset (the multiplier's stages and the result
       registers) holding the transform's values. ``hold_count`` is 4 after
       a reset (G9), but the path from the twiddle exponent to ``result2``
       is six registers deep, so ``sum_i``, ``sum_q`` and ``result2`` still
       take new values on closed edges of ``fft0`` in the decode that
       follows. No output changes, because every transform refills the
       pipeline before it writes. The twelve runs do not show it in either
       setting, because ``reset_core`` puts its second pulse on an upper
       packet, after the transforms.
     - minor
     - Fixed in commit a8d0bfe. ``hold_count`` starts at 7 after a reset
       (``ResetHoldCycles``), one more than the six registers from the
       twiddle exponent to ``result2``, so the first opening after a reset
       drains a transform that the reset cut short. Both configurations
       take the change. The bench run ``reset_transform`` puts the second
       core pulse at step 1,208 of both transforms in the block and at step
       312 of the second transform in the derivative, with the window held
       and a port-1 read in flight (steps 1,209 and 280 were hit). With the
       1.3 ``fft_engine.sv`` in a copy of the RTL of a8d0bfe the gate
       check failed in that run alone, on ``result2``, ``sum_i`` and
       ``sum_q`` behind ``u_gate_fft0`` and ``u_gate_fft1`` at 20,281.597 us
       in the block and behind ``u_gate_fft0`` at 20,308.470 us in the
       derivative, and with the fix it passed (``runs/reset_mid_transform.rst``).
     - run ``reset_transform`` in ``make gate-check`` for both
       configurations (not in the sign-off bench check, which takes at most
       twelve runs)
   * - D3
     - The front-end step of the derivative's clock tree did not see its
       own pads. Each of its four rounds put a delay cell on the front-end
       mux's scan input and read the front-end registers at 2.759 ns on
       ``clk_scan`` against a target of 3.346 ns, so the routed netlist
       holds one ``clkdlybuf4s25`` and three ``clkdlybuf4s15`` there. The
       flow's clock report at the same stage gives ``clk_scan`` 2.87 to
       4.38 ns at ss with the derates, latest at
       ``u_clk_rst.u_fe_reset.stage1``, a skew of 1.51 ns, against limits
       of 3.5 ns and 0.6 ns. This fits the layout constraints, which time
       ``test_mode`` against ``clk_scan``. The reading takes the earliest
       arrival, and the path through the mux's select input, which no pad
       delays, can set it. In the block the same step moved with its two
       pads (3.056 and 3.189 ns).
     - serious
     - Fixed in commit c5a8176, which reads every ``clk_scan`` arrival in
       the tree script with ``test_mode`` held at 1. The derivative's front
       end then took two pads and read 3.228 ns against 3.348 ns, and the
       block's layout did not change. The rounds were not made to stop on
       an unmoved reading. Rounded down, the front end then stopped 0.11 ns
       short and set the scan skew at 0.608 ns at ss, so commit 467bae8
       rounds its pads to the nearest step (``runs/one_engine_layout.rst``).
     - ``scripts/clock_report.py``, shift session, in ``make checks`` on
       each layout of the derivative (``runs/one_engine_layout.rst``)
   * - D4
     - The loop that moves decoder mux pads ahead of the mux judges the
       scan arrival only. A move also changes the ``clk_dec`` path, since
       the new pad drives the mux's functional input alone, and the loop
       prints the port gap without acting on it. With a single pad the one
       moved is the first, which takes the long wire off the mux (0.29 ns
       against 0.15 ns for a later pad, F4), so the gap could move by about
       0.15 ns with nothing to take the move back. The slow and fast port
       figures in the log come before the loop and are stale after a move.
       The loop also reads estimated wires, which put the decoder about
       0.14 ns later against the core than extracted ones (F2), so the
       derivative's move (3.438 to 3.291 ns against a target of 3.338 ns)
       probably leaves the routed decoder about 0.1 ns before the core's
       latest, inside the core's own spread.
     - minor
     - Fixed in commit c86ee93. The move loop reads the port gap after each
       move and takes the move back, putting the pad behind the mux again,
       when the gap ends further from zero than before by more than half
       the fine steps' smallest cell (0.075 ns). It then prints the gap at
       both corners on the final pads. The take-back branch has not been
       seen to act: on every layout of release 1.4 a move brought the gap
       closer to zero or left it within the bound. The block's release
       layout moved one pad (-0.034 to -0.050 ns at ss on the estimates),
       the derivative's none (``runs/layout_1_4.rst``).
     - flow's clock tree log; ``scripts/clock_report.py``, skew between
       ``clk_core`` and ``clk_dec`` at the output port, in ``make checks``
       on both configurations
   * - D5
     - The specification still says that every decoder pad stands behind
       the root mux and delays both clocks (Clock tree budget, the
       ``clk_dec`` and decoder ``clk_scan`` rows and the paragraph on
       shift), and row K3 gives pads ahead of the mux as a failed attempt.
       The derivative's layout has one pad ahead of the mux and six behind
       it.
     - minor
     - Fixed in the specification's clock tree budget and its paragraph on
       shift, which give the pads ahead of the mux and the rule that moves
       them. K3 stands as written: its failed attempt put every pad ahead
       of the mux, where the loop moves one pad of seven.
     - :doc:`specification`
   * - D6
     - No recorded run times the derivative's routed layout at ff across
       the upper splitter's gates. The paths that cross them are short:
       ``narrow_i`` into the queue, the queue into the buffer's write data,
       ``step`` and the product into the accumulators, ``write_address``
       and the engine's ``source_position`` and ``source_read`` into port
       1, and ``read1_data`` into the engine. ``u_gate``'s enable now also
       comes from the channel branch, through ``lower_done`` and
       ``start_second``.
     - minor
     - Closed by the derivative's whole sign-off and release run (layout
       5 of ``runs/one_engine_layout.rst``). Hold at ff is +0.096 ns in both
       modes, on a path from the engine's bank read data into the upper
       channel unit, and at ss +0.494 ns, on ``u_split_upper.narrow_i[11]``
       into the queue's scan data pin. The enable pins of the four
       splitter gates hold by +0.856 ns (``u_gate``), +0.946 ns (queue),
       +0.909 ns (accumulators) and +1.238 ns (samples) at ff in ``func``,
       from the release run's timing tables.
     - sign-off ``slack`` in both modes at ss, tt and ff

Cases that did not fail, on commit 2f8c37e, follow. For the longest stall,
the upper splitter gives the window up when a fourteenth sample joins the
queue, 14 x 440 = 6,160 core cycles after the window's last sample, and the
lower channel unit asks for its last bin about 3,020 cycles after it, so a
stall of about 3,140 cycles loses nothing before the 17 words of the port
and the unit's four words of read-ahead are counted. The figure of about
3,100 cycles (1,550 ``clk_dec`` cycles) in :doc:`latency` is therefore a
safe bound. Beyond it the engine sets ``lost`` once the lower unit has asked
for its bins, the upper unit gives up before its turn with ``word_abort``
and no packet open, and the port's tracker marks the upper packet done, so
the next symbol's packets follow in order. Runs of ``backpressure`` with
``+stall_edges`` at 1,550 and 1,600 lost nothing and at 1,650 lost the upper
packet with the next symbol whole, as before the gating change. Their stall
starts at the lower packet's fourth word, where the port is empty and the
unit still has more than 21 words to write, which is as bad as any start. A
stall that starts with fewer words left cannot delay the unit's last
request, and one that starts before the packet opens leaves the unit more
time.

From search to decode and back, the forced gate check ran the twelve runs
(acquisition, graceful and forced exits, mode change, enable cleared in
decode, a lost upper window, each reset) and found no register behind
``u_queue_gate``, ``u_accumulator_gate`` or ``u_sample_gate`` that needs an
edge while its gate is closed, and behind ``u_gate`` only D1. The gates
opened on 0.23%, 7.27% and 0.91% of the edges in search, and ``u_gate`` on
19.09% in search and 19.36% in decode, as the specification's table gives.
A decoder reset at step 544 of the second transform (copy of the bench,
second pulse 10 us later) passed the bench and the forced gate check,
because that reset reaches only the port. After the core reset of D2 the
bench passed, and decoding resumed with whole packets.

In shift, the test enable of each of the four gates in the derivative's
routed netlist is ``scan_en`` through buffers and an even number of
inverters. All 11,091 flip-flops, the queue's 512 included, are scan
flip-flops in the eight chains, and ``scripts/scan_shift_sim.py`` passed 16
of 16 on that netlist.

For hold at ff, as far as the structure shows it, the four gates hang on
trunk buffers beside the root and local gates, each behind one or two
branch pads, with three buffer stages below (3/6/33 buffers for the queue's
535 loads), as the clocking section says. Their branches read 2.72 to
3.08 ns before padding and the padded core branches 3.41 to 3.79 ns on
estimated wires at ss. Their enables are launched by leaf registers, which
trail a gate by a branch's depth, so the gating hold checks should keep
about the margin that G3 gives for the FFT gates at ff (+0.909 ns). D6
leaves the figures to sign-off.

Of the pad loops, the change of F11 does what its comment says. In both
tree logs the gap that decided the pad count is the gap after the
legalization that the flow keeps. The block's loop judged 0.046 ns after
five pads and took a sixth out at -0.114 ns, and the legalized tree then
read 3.060 and 3.013 ns at the output port. The derivative's loop judged
-0.039 ns after seven pads, and the tree then read 3.175 and 3.214 ns. The
bound of 16 pads, a first gap that is not positive (no pad) and the
estimate dropped before the last legalization, which estimates again, need
nothing. The new loop is bounded by the pads kept and does nothing without
one. It takes out the pad nearest the mux, which is the last one inserted,
clears ``dont_touch`` on the pads so that their pins can be joined again
and sets it after, and names its pads apart from those behind the mux. In
the block the decoder reads 3.174 ns against a target of 3.221 ns, and no
pad moves.

Faults of release 1.4
---------------------

Top-level simulation of release 1.4 from the documents and the ports, and a
reading of its RTL, found the faults below after the release. Each was
checked against the RTL and, where the model is bit-exact, against the model,
and each repair changes the RTL, the model and the unit pages together. The
two reset crossings at the output port cannot be seen in a simulation
without delays, so their cases are cases of the output port's unit bench,
which asserts the reset pins between clock edges and fails any change of a
port output outside the time step of its own clock's edge (:doc:`unit_output`,
Verification). The tests named in the last column fail on release 1.4 and
pass on the repair.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - ``rst_dec_n`` alone on an analog-only station. The tracker set
       ``resync`` when ``port_held`` rose and cleared it only when a decision
       header was taken, and the port dropped every status request while it
       was set. In search or idle no header comes, so a request for ``ID``
       300,000 core cycles after the release gave no packet, and neither did
       any later request until a core reset or an acquisition.
     - serious
     - The drop is removed. It was never needed, because a status header is
       written only while no decision packet is open and a packet dropped by
       the hold writes nothing. A request is answered once ``port_held``
       falls, after either reset (T7).
     - unit cases ``decoder_reset_status`` (on 1.4: two expected status
       packets never arrive) and ``decoder_reset``; the top-level bench
   * - T2
     - ``WINDOW_ADVANCE`` 12 to 15 on a clean signal. The channel units
       turned each bin by the slips' phase ramp only, not by the ramp of the
       window advance itself, A narrow samples before the prefix end, k x A /
       512 turn at subcarrier k. References 19 subcarriers apart then differ
       by 19 A / 512 turn, nearly half a turn at A = 13, and the linear
       interpolation of the first symbol after acquisition and of every
       steep symbol gave wrong signs, which decision feedback kept.
     - serious
     - The top level gives the channel units the slip sum plus A, modulo 512
       (:doc:`unit_channel`, Rotation), and the model does the same.
     - the model's self-test at A = 0, 12, 13, 14 and 15 (on the 1.4 model:
       1 to 130 errors a packet at 12, 14 and 15); top-level run
       ``window_advance`` (1.4: 20 to 43 hard-decision errors a packet at
       A = 13)
   * - T3
     - The acquisition average takes peaks from two timings. With the
       sidebands back inside a grid symbol after a fade, that symbol passed
       with its peak at count 439 and the next at 539, and the grid landed
       50 samples early (P = 489), so every window missed the prefix.
       Samples lost to a front-end reset during the average were averaged
       in the same way, because only a forced exit from decode pulsed
       ``restart``, and the decisions came up to 8,350 cycles after their
       symbol (10,996 with one engine).
     - serious
     - In search a passing peak more than 16 samples from the period's
       first starts a new period, and while acquired it counts as failing,
       so a timing jump in decode ends in a new search (:doc:`unit_correlator`,
       Acquisition, tracking and loss, and Threshold and accuracy for the
       bound). ``receiver_control`` pulses ``restart`` at every front-end
       reset that follows a taken frame, in any state.
     - correlator unit cases ``jump`` (1.4: averaged peak at count 1, the
       prefix at 490) and ``jump_decode`` (1.4: acquisition never lost, 10
       drops); control unit cases ``search_reset`` (1.4: no ``restart``)
       and ``finish``; top-level runs ``fe_reset_search`` (1.4: trailers
       9,196 to 9,593 core cycles after their symbol) and
       ``sideband_return``, which does not reproduce the early grid
       (:doc:`verification`, Limits of the bench)
   * - T4
     - With the host cancelled and the sidebands gone, the narrow samples
       are a few tens of LSB. Every energy entry rounded half up to 0 while
       a few product parts rounded to 1, so Lambda stayed at +1 to +5 with
       E near 30, every symbol passed for any threshold and decode was never
       left. The random peaks of those symbols also slipped the grid.
     - serious
     - The pair energies are rounded up at 2^-16, so the energy term is
       never below its exact value and noise gives a negative Lambda at
       every level (:doc:`unit_correlator`, Threshold and accuracy). A clean
       signal passes from about 250 LSB rms per sideband.
     - correlator unit case ``noise`` (1.4: acquired through all 14 noise
       symbols); top-level run ``noise_fade`` (1.4: ``STATE`` 2 through the
       fade)
   * - T5
     - ``rst_dec_n`` falls within the setup and hold window of a
       ``clk_core`` edge while a channel unit holds a word with no slot. The
       port reset set ``port_held`` at once, so ``lower_ready`` and
       ``upper_ready`` rose between edges, and the take reached the unit's
       ``queue_count``, ``words_taken``, ``packet_open`` and queue shift, the
       tracker and the request gate of ``config_regs`` by different paths.
       Some could capture it and others not, leaving a word sent twice or
       lost, ``word_last`` a word late, or the lower and upper turns out of
       step until a core reset.
     - serious
     - Both reset pins are caught on ``clk_dec`` (``u_port_reset``) and
       synchronized again (``u_port_sync``), and ``port_held`` follows that
       hold at the next ``clk_core`` edge. The core half's registers
       (``port_held``, the open packet, the FIFO's write pointer) have no
       reset pin and are cleared while ``port_held`` is high, so the
       ``ready`` outputs and ``port_held`` change on ``clk_core`` edges only,
       and the port's writes go on until that edge.
     - unit cases ``decoder_reset_edge`` (on 1.4: a core-side output
       changes 1 ps to 12.214 ns after a ``clk_core`` edge, also with the
       drop of T1 taken out of the 1.4 copy) and ``overlapping_resets``
   * - T6
     - The port reset also took ``rst_core_n``, so ``output_fifo`` cleared
       ``dec_valid``, ``dec_last`` and ``dec_data`` at any instant of
       ``clk_dec``, the ``clk_core`` edge between two ``clk_dec`` edges
       included. The decoder could take a metastable ``dec_valid``, or a word
       with some bits already cleared, as a transfer.
     - serious
     - ``rst_core_n`` reaches the decoder half only through the hold of T5,
       which clears the read pointer and the outputs on ``clk_dec`` edges.
       ``dec_valid`` falls at the third ``clk_dec`` edge after the fall.
       Neither FIFO pointer has a reset pin, so neither half samples a
       pointer that a reset changes between edges. ``rst_dec_n`` still
       clears the outputs at once, through ``u_dec_reset``, because the
       decoder is in reset itself then.
     - unit cases ``core_reset_edge`` (on 1.4: the decoder outputs change
       1 ps to 24.429 ns after a ``clk_dec`` edge, and held outputs change
       under back-pressure) and ``overlapping_resets``
   * - T7
     - With the hold of T5, ``port_held`` falls one ``clk_core`` edge after
       the fourth ``clk_dec`` edge after a release, about the ninth core
       edge, and the first frame after a core reset can be taken at the
       seventh. The port and ``config_regs`` dropped every request while
       ``port_held`` was high, so a request in that frame gave no packet,
       where 1.4 answered it.
     - moderate
     - Requests are queued while the port is held and served after the
       hold. Only the core reset clears the queue's pointers, and a hold
       only marks an entry whose header was written to be sent again whole.
     - unit case ``held_requests`` (on the T5 port: no packet for the
       ``ID`` request in the first cycle after the core reset's release)
       and ``decoder_reset``

Two cases are left to the port's neighbours. A core reset still clears the
channel units and the tracker at once, and their ``word_valid`` and
``word_last`` reach the FIFO's write enable and word. A word that a unit
offers in the instant that ``rst_core_n`` falls can therefore be written or
not, or with a wrong ``dec_last``. It belongs to the packet in flight, which
is lost in any case, and the decoder half samples the write pointer one
``clk_core`` cycle later at the earliest. In the same way the decoder half
takes ``dec_ready`` on its edges until the hold begins, so a ``dec_ready``
that the decoder's own reset changes between edges reaches the read pointer.
The FIFO is emptied in the hold either way, and the core half sees the read
pointer only through its own register. :doc:`integration` asks for
``dec_ready`` to keep its timing through the decoder's reset.

Faults of release 1.5
---------------------

Top-level simulation of release 1.5 from the documents and the ports found
the two faults below after the release. Each was checked against the RTL,
and the second against the model too, which gave the same words. Each repair
changes the RTL, the model and the unit pages together. The tests named in
the last column fail on release 1.5 and pass on the repair.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T8
     - A ``clk_fe`` stop of 36 to 64 frame periods without a reset while
       searching, which loses 9 to 16 narrow samples. Only a front-end reset
       restarted the acquisition, so the jump was averaged as jitter, or was
       not seen at all when it fell after the period's last peak and before
       its decision. The grid landed up to 15 samples late, and the first
       lower header came up to 7,798 core cycles after its symbol's last
       frame, with up to 158 hard-decision errors a packet.
     - serious
     - ``receiver_control`` times the gap since the last taken frame in
       every state. In idle, search and the close-down, 440 cycles without
       a frame, or a front-end reset, after a taken frame pulse ``restart``
       once (:doc:`unit_control`). The model restarts its correlator at such
       a stop in any state.
     - control unit case ``search_gap`` (on 1.5: no ``restart`` after a gap
       of 440 cycles in search, in the close-down or in idle); top-level
       runs ``search_gap_decision``, ``search_gap_average`` and
       ``search_gap_wrap`` (on 1.5: first lower header 6,479, 7,249 and
       7,798 cycles after its symbol), ``search_gap_skipped`` and
       ``search_gap_period``
   * - T9
     - Both sidebands absent for the symbol under the first decoded window.
       The first symbol after clear seeded the store by interpolating its
       references' raw estimates, which were near 0, so the next symbol's
       soft values were all 0 and decision feedback then held each data
       subcarrier in the quadrant of a decision without information, about
       56% of the signs right for good. A steep symbol without sidebands
       seeded the store in the same way.
     - serious
     - A symbol whose references sum to less than 64 in |Re E| + |Im E|
       gives zero soft values, writes nothing to the store, measures no
       frequency or phase and leaves no history (:doc:`unit_channel`,
       Reference floor). The next symbol with sidebands is still the first
       after clear, or tracks on from the estimates before the fade.
     - channel unit case ``first_weak`` (on 1.5: 133 of 360 signs wrong on
       every symbol from the second with sidebands) and ``weak_middle``;
       model self-test ``fade_first_window`` (on the 1.5 model: 180 and 169
       errors on symbols 3 and 4) and ``fade_in_decode``; top-level run
       ``first_fade`` (on 1.5: 178 sign errors on the lower sideband of
       symbol 3)

One case is left. Samples that the front end loses while its frames keep
coming without a gap of 440 cycles are still seen only by the correlator's
rule that a peak more than 16 samples away starts a new period. The floor
decides by level, so a faded window in noise of about 90 LSB rms a sideband
or more passed it and seeded the store, which T10 below repairs.

Faults of release 1.6
---------------------

Top-level simulation of release 1.6 from the documents and the ports found
the fault below after the release. It was checked against the RTL and the
model, which gave the same words. The repair changes the RTL, the model and
the unit page together, and the tests named in the last column fail on
release 1.6 and pass on the repair.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T10
     - The specification's hybrid signal with 150 to 300 LSB rms of noise,
       and both sidebands absent for the symbol under the first decoded
       window while the host and the noise go on. The noise alone passed the
       reference floor, so the first symbol after clear seeded the store
       from its references, and the next symbol's decisions, made against
       estimates without a channel, were written into every data
       subcarrier's estimate. Decision feedback then held one sideband or
       both at 50 to 74% of the signs right on every later symbol, in 22 of
       48 model runs. A steep symbol of noise inside a fade seeds the store
       in the same way (``middle_fade_noise``), and one-symbol fades in noise
       one to three windows into decode left 11 of 288 model runs wrong on
       their last symbol.
     - serious
     - The channel unit keeps the level L of the symbol that seeded its
       store, and a later symbol with sidebands and at least twice that L
       is equalized as the first symbol after clear and becomes the new
       seed, with no frequency update (:doc:`unit_channel`, Seed check). The
       model does the same bit for bit.
     - top-level runs ``first_fade_noise`` (on 1.6: 145 and 119 sign errors
       on the two sidebands of symbol 3, 151 and 108 on symbols 4 and 5) and
       ``middle_fade_noise`` (on 1.6: 197 and 203 sign errors on the upper
       sideband of symbols 6 and 7); channel unit cases ``first_noise`` (on
       1.6: 161 and 138 sign errors on every later symbol) and
       ``steep_noise``; model self-test ``fade_first_window_noise`` (on the
       1.6 model: 139 errors on symbol 3)

A seed of noise is still kept when the sidebands that follow it are less
than 6 dB above the noise. After a fade of two symbols in noise that is not
steep, the stored estimates are tracked through the noise, and the signs can
take up to three symbols to come right (:doc:`unit_channel`, Seed check).
