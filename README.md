# Pennon-OFDM

Pennon-OFDM is the hybrid FM IBOC OFDM demodulator of an HD Radio receiver
chip. It takes composite baseband from the tuner's digital front end on a
4-bit forwarded-clock port, cancels the analog FM host, splits off the two
primary sidebands, tracks symbol timing on the cyclic prefix, transforms each
sideband with a 512-point FFT and sends CSI-weighted 4-bit soft decisions to
the Layer 1 decoder on a 32-bit valid/ready stream. It is one flat sky130hd
block, `pennon_ofdm`, with eight SRAM macros and four clocks (`clk_core`
81.86 MHz, `clk_dec` 40.93 MHz, `clk_fe` 11.91 MHz, `clk_scan` 25 MHz) in the
modes `func` and `shift`.

![Routed layout](runs/pennon_ofdm_routed.png)

Release 1.7 is the current release (tag `v1.7`; its release runs were made
on commit 7867f71, [runs/release_run_1_7.rst](runs/release_run_1_7.rst)).
It repairs one RTL fault of the channel units (design review T10: a faded
window in noise that seeded the channel estimates held the decisions wrong).
Both configurations, the
two-engine block `pennon_ofdm` and the one-engine derivative
`pennon_ofdm_one_engine`, are built by one flow, chosen by `CONFIG` (the
block is the default), with the differences in one settings file per
configuration (flow/settings/). The pictures above and below are of the
release 1.7 layouts. The specification is in
[doc/specification.rst](doc/specification.rst), the port-level behaviour in
[doc/interface.rst](doc/interface.rst), the power plan and measurements in
[doc/power.rst](doc/power.rst), the chip team's notes in
[doc/integration.rst](doc/integration.rst) and
[doc/handoff.rst](doc/handoff.rst), the release notes in
[doc/release_notes.rst](doc/release_notes.rst), the run records in
[runs/](runs/runs.rst).

![Routed layout of the derivative](runs/pennon_ofdm_one_engine_routed.png)

## Targets and results

Both configurations' figures are from their release runs on commit
7867f71, whole sign-offs with the release bars that rebuilt the
layouts of the sources of commit 35755bd from clean clones, and from the
project's own checks (`make checks`, `make reset-report`) on the same
layouts ([runs/release_run_1_7.rst](runs/release_run_1_7.rst),
[runs/layout_1_7.rst](runs/layout_1_7.rst)). Targets that the command does
not judge come from the project's own scripts (doc/measurements.rst). The
derivative's limits are the block's, with its own cell ceiling, latency and
die goals.

| Target | Limit | Block | Derivative | From |
|---|---|---|---|---|
| Setup slack, ss, `func` / `shift` | 0 ns, 3% uncertainty, 5% OCV | +0.209 / +10.735 ns | +0.606 / +10.815 ns | sign-off, slack |
| Hold slack, `func`, ss / tt / ff | 0 ns, 50 ps uncertainty | +0.483 / +0.212 / +0.109 ns | +0.485 / +0.220 / +0.112 ns | sign-off, slack |
| Hold slack, `shift`, ss / tt / ff | 0 ns | +0.483 / +0.212 / +0.109 ns | +0.461 / +0.210 / +0.112 ns | sign-off, slack |
| Decision latency | 4,000 (block), 7,000 (derivative) core cycles | 2,665 | 5,343 | sign-off, bench `workload` |
| Canceller loop, residual to next sample | 110 core cycles | 64 | 64 (same RTL) | canceller unit bench, `make unit` |
| Longest lossless `dec_ready` stall, always held | recorded | 4,350 `clk_dec` cycles | 1,500 (lower packet), 3,050 (upper) `clk_dec` cycles | doc/latency.rst |
| Insertion delay at ss, late, `clk_core` / `clk_dec` | 3.5 ns, 5% OCV | 2.845 to 3.334 / 2.870 to 2.877 ns | 2.847 to 3.443 / 2.912 to 2.978 ns | scripts/clock_report.py |
| Insertion delay at ss, late, `clk_fe` | 3.0 ns, 5% OCV | 1.933 to 1.984 ns | 2.079 to 2.315 ns | scripts/clock_report.py |
| Insertion delay at ss, late, `clk_scan` in `shift` | 3.5 ns, 5% OCV | 2.873 to 3.362 ns | 2.870 to 3.467 ns | scripts/clock_report.py |
| Insertion delay at tt and ff, late, every clock | 3.5 ns (`clk_fe` 3.0) | at most 1.848 ns | at most 1.946 ns | scripts/clock_report.py |
| Skew in each functional domain, ss | 0.6 ns | `clk_core` 0.465, `clk_dec` 0.007, `clk_fe` 0.049 ns | `clk_core` 0.568, `clk_dec` 0.063, `clk_fe` 0.225 ns | scripts/clock_report.py |
| Skew of `clk_scan` over the three trees in `shift`, ss / tt / ff | 0.6 ns | 0.465 / 0.278 / 0.195 ns | 0.568 / 0.369 / 0.263 ns | scripts/clock_report.py |
| Skew between `clk_core` and `clk_dec` at the output port, ss | 0.6 ns | 0.431 ns | 0.343 ns | scripts/clock_report.py |
| SRAM read data held past the capture edge | above 0 | 0.854 ns or more | 0.910 ns or more | scripts/clock_report.py |
| Clock-pin slew at tt | 150 ps | 136.5 ps | 134.1 ps | sign-off, clocks |
| Hold buffers | 8% of standard-cell area | 0.13% (950 um2) | 0.30% (2,110 um2) | scripts/hold_buffers.py |
| Standard-cell power, search / decode, tt | | 3.660 / 25.793 mW | 3.725 / 26.127 mW | scripts/idle_power.py |
| Idle power, search over decode, tt / ss | 18% | 14.2% / 15.9% | 14.3% / 15.8% | scripts/idle_power.py |
| Workload power, tt, SRAMs' assumed power included | | 45.12 mW | 40.30 mW | sign-off, power |
| Static IR drop per rail | 2% | 0.026% | 0.026% | sign-off, ir |
| Utilization, aspect | 45%, 3:2 | 46.1%, 2852 x 1901 um core | 45.6%, 2615 x 1744 um core | scripts/check_routed.py |
| Outline | goal 5,680,000 (block), 4,770,000 (derivative) um2 | 5,548,962 um2 | 4,675,547 um2 | sign-off, goals |
| Signals on met1 to met4, grid on met4 and met5 | | no signal on met5 | no signal on met5 | sign-off, routing |
| DRC, LVS | clean | 0 markers, clean | 0 markers, clean | sign-off, drc and lvs |
| Cells, synthesized / placed | ceiling of each configuration | 55,193 / 61,536 | 50,455 / 57,135 | sign-off, size and placement |
| Spare cells: clusters, spares, area of spares and ties | about 1.5% of the placed cells (plan) | 127, 1,143 (1.86%), 10,329 um2 | 133, 1,197 (2.10%), 10,817 um2 | scripts/spare_list.py |
| Coverage: lines, branches; mutants, control mutants | 90%; 85% and 70% | 97.8%, 97.4%; 86.7%, 85.0% | 97.7%, 97.3%; 86.7%, 85.0% | sign-off, coverage and mutants |
| Reset trees, recovery and removal, every corner and mode | above 0 | 27 of 27 pass, worst removal 0.162 ns | 27 of 27 pass, worst removal 0.201 ns | scripts/reset_report.py |

Figures that rest on the SRAM models are estimates: the macros have only a
typical timing view, and their power is an assumed figure. The insertion
delays are the late arrivals with the constraints' 5% derate. The power
figures are standard cells only, from the workload's search and decode
windows of one symbol each, on the routed netlist with the sign-off's
parasitics. The `shift` setup figure is the worst of setup and recovery,
which is recovery from `rst_core_n`. The spares' places are listed in
[doc/spares_pennon_ofdm.csv](doc/spares_pennon_ofdm.csv) and
[doc/spares_pennon_ofdm_one_engine.csv](doc/spares_pennon_ofdm_one_engine.csv)
and drawn in [runs/pennon_ofdm_spares.png](runs/pennon_ofdm_spares.png) and
[runs/pennon_ofdm_one_engine_spares.png](runs/pennon_ofdm_one_engine_spares.png).

### Worst paths

The worst setup, hold and removal path of each mode, from the sign-off
command's `slack` items of the release runs (slack
in ns). Hold paths into `/SCD` end on a flip-flop's scan data pin, which
both modes time.

| Configuration | Check | Slack | Start | End |
|---|---|---|---|---|
| block | setup `func` ss | +0.209 | `u_chan_lower.u_tracker.u_interpolation.product[8]` | `u_chan_lower.u_tracker.interpolated_i[11]` |
| block | hold `func` ss | +0.483 | `u_fft[0].u_engine.bank0_write_data[7]` | `u_fft[0].u_engine.u_bank0.u_macro/din0[7]` |
| block | hold `func` tt | +0.212 | `u_frame.error_delay1` | `u_canceller.u_cordic.y[16]/SCD` |
| block | hold `func` ff | +0.109 | `u_correlator.u_line.line[25][44]` | `u_correlator.u_line.line[26][44]` |
| block | removal `func` ss / tt / ff | +0.593 / +0.281 / +0.162 | `u_output.u_dec_reset.stage2` | `u_output.u_fifo.dec_valid/RESET_B` |
| block | setup `shift` ss | +15.155 | `rst_fe_n` | `u_frame.u_fe_reset_sync.stage1` |
| block | recovery `shift` ss | +10.735 | `rst_core_n` | `u_correlator.u_line.line[13][44]/RESET_B` |
| block | hold `shift` ss / tt / ff | +0.483 / +0.212 / +0.109 | as `func` | |
| derivative | setup `func` ss | +0.606 | `u_chan_lower.u_tracker.left_i[0]` | `u_chan_lower.u_tracker.interpolated_i[11]` |
| derivative | hold `func` ss | +0.485 | `u_fft[0].u_engine.bank1_address[3]` | `u_fft[0].u_engine.u_bank1.u_macro/addr0[3]` |
| derivative | hold `func` tt / ff | +0.220 / +0.112 | `u_chan_upper.u_tracker.u_rotator.step[3]` | `u_chan_upper.u_tracker.u_rotator.step[4]` |
| derivative | removal `func` ss / tt / ff | +0.563 / +0.309 / +0.201 | `u_output.u_dec_reset.stage2` | `u_output.u_fifo.dec_data[0]/RESET_B` |
| derivative | setup `shift` ss | +15.405 | `scan_lockup_0_0` | `u_correlator.u_line.line[10][50]/SCD` |
| derivative | recovery `shift` ss | +10.815 | `rst_core_n` | `u_correlator.u_line.line[8][45]/RESET_B` |
| derivative | hold `shift` ss / tt | +0.461 / +0.210 | `dec_ready` | `u_output.u_fifo.dec_valid` |
| derivative | hold `shift` ff | +0.112 | as `func` at ff | |

## What is closed and what is open

Closed for both configurations: the RTL of every unit, each against a
bit-exact Python model in its own unit bench, the one-engine parts
(`SHARED` engine and `HOLD` splitter) included; the twelve runs of the
top-level bench, which reads `PENNON_FFT_ENGINES` for its expectations; the
clock gate check over the twelve runs and fifteen runs beside them
(`reset_transform`, a core reset in mid-transform, the runs of design
review T2 to T4 and T8 to T10, and the two runs of a front-end reset in a
decoder stall followed by a decoder reset; `make gate-check`: 52 of 52 for
each configuration with the RTL, bench and cases of commit 074b095); scan
insertion with eight chains and the shift simulation on the routed netlist; the layout
from synthesis through clock trees built in cells, spare cells, routing,
GDS, hand-off views and the ECO stage; timing in both modes at ss, tt and
ff; the insertion delay and skew of every clock, `clk_scan` in shift
included; the equivalence of each placed netlist with its RTL; the
project's checks of hold buffers, utilization, the idle ratio, the
four-state reset and the spare list; the reset trees with recovery and
removal at every corner; and the design review rows D1 to D6 and T1 to T10
(doc/design_review.rst).

Closed in 1.7:

* Design review T10. A channel unit keeps the reference level of the symbol
  that seeded its store, and a symbol with sidebands at twice that level
  seeds it again, so a faded window in noise, on the first decoded window or
  as a steep symbol inside a fade, no longer leaves the decisions wrong
  (doc/unit_channel.rst, Seed check). Tests that fail on 1.6: the bench runs
  `first_fade_noise` and `middle_fade_noise`, the channel unit cases
  `first_noise` and `steep_noise`, and the model self-test item
  `fade_first_window_noise`.
* The `steep` flag mutant, which no test caught before, fails the channel
  unit case `steep_weak`, and the two new control survivors of the 1.7 draw
  fail `first_noise` and `weak_middle` (`make mutant-tests`).

Closed since 1.7, with no change to the RTL (not yet released):

* A channel unit clear that kept the queue's count would fail the
  top-level runs `fe_reset_stall` and `fe_reset_stall_upper`: `dec_ready`
  is held low in a lower (upper) packet while `rst_fe_n` forces the
  receiver out of decode, and the packet must end with a truncated trailer
  with nothing of it after. `rst_dec_n` then pulses while the receiver
  searches, and the new acquisition must give lower 2, upper 2, lower 3 and
  upper 3, each whole. `make mutant-tests` makes the fault in the module
  and in each unit, the upper unit with one and with two FFT engines, and
  every row is caught (24 of 24 mutants as expected with the RTL, bench and
  scripts of commit 074b095;
  [runs/fe_reset_stall.rst](runs/fe_reset_stall.rst),
  [runs/fe_reset_stall_decoder_reset.rst](runs/fe_reset_stall_decoder_reset.rst)).

Open:

* The sign-off command takes at most twelve bench runs, so
  `reset_transform`, the runs of T2 to T4 and T8 to T10 and the two
  `fe_reset_stall` runs run in `make gate-check` and not in the command's
  bench check (`signoff/pending`, a `tool:` row, read again with signoff
  1.6d after release 1.7). Continuous integration runs the block's gate
  check; the derivative's (`make gate-check CONFIG=pennon_ofdm_one_engine`,
  52 of 52) was run by hand with the RTL, bench and cases of commit
  074b095.
* Samples that the front end loses while its frames keep coming less than
  440 cycles apart are seen only by the correlator's rule that a peak more
  than 16 samples away starts a new period (design review, after T9).
* A channel unit keeps a seed of noise when the sidebands that follow it are
  less than 6 dB above the noise, and after a fade of two symbols in noise
  the signs can take up to three symbols to come right, with at most 9 of
  360 wrong in a packet in the model's survey (doc/unit_channel.rst, Seed
  check).
* A steep symbol of noise moves `fine_step` by up to about a quarter turn a
  symbol, which the frequency loop then removes over some symbols. No sign
  error came of it in the model's runs, all at 19 dB or more above the
  noise; lower signal-to-noise ratios were not tried.
* The `search_gap` runs place one stop at five points of the first
  acquisition on one signal, `first_fade` uses one seed, on which the
  symbol after the fade is not steep, and `first_fade_noise` and
  `middle_fade_noise` use one draw of noise each (doc/verification.rst,
  Limits of the bench).
* `sideband_return` fails on 1.4 only through T2. The project's generator
  does not make 1.4 land its grid early after the sidebands return (T3's
  first input), with sidebands 8 to 23 dB below the host; that fault is
  tested by the correlator's unit case `jump` (doc/verification.rst).
* The bench's `reset_core` run checks that requests after a core reset's
  release are answered, but its frames do not fall in the few core cycles
  where the port before T7 dropped them; the output port's unit case
  `held_requests` shows that case.
* With the energies rounded up (T4), a clean signal passes the correlator's
  search test from about 250 LSB rms per sideband, 16 dB below the nominal
  level (design review T4).
* A core reset still clears the channel units at once, so a word offered in
  that instant can reach the FIFO or not, at the end of a packet that is
  lost anyway (design review, after T6).
* The layout constraints keep the pre-tree `clk_scan` input delay on
  `test_mode` and `scan_en` beside the new one when they are read again
  after the tree, and the hold repair puts delay cells on the core reset for
  that check, which neither sign-off mode makes
  ([runs/reset_distribution.rst](runs/reset_distribution.rst)).
* The trial patches `eco/trial.patch` and `eco/trial_new_cells.patch` name
  spares and nets of the block's 1.4 release layout, so they run with
  `make metal-eco` at commit 9c6ab22, not on later sources; neither CI nor
  the build runs them. The output port gate trial
  (`runs/output_port_gate_trial.patch`) applies at commit 65eab1a only.
* The metal-only change stage was tried on the block only; the derivative
  has no metal-only sign-off configuration. Its stops on a moved cell, on
  routing violations left over and on antennas that jumpers cannot cure
  have not been seen to act.
* The decoder mux pad loop's take-back branch has not been seen to act on
  a layout.
* The channel and canceller branches keep their decode-state enables.
* A second draw of mutants on the derivative (`--seed 2`, release 1.3)
  caught 25 of 30 with the top-level bench, under the 85% bar. The unit
  tests of `make mutant-tests` now catch all six of its survivors, and the
  survivors of the later draws (24 of 24 mutants as expected on commit
  074b095); the second draw was not repeated with the top-level bench.
* The release 1.7 draw caught 26 of 30 with the twelve runs, just over the
  85% bar, and 17 of 20 in control logic. Its survivors are caught only by
  unit tests, except the reseed flag's clear, which cannot change an output
  (doc/verification.rst, Coverage and mutants).
* The core-reset release sequence is written out in several tasks of the
  output port's unit bench, with no shared task.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the model self-test and the check of the committed cases, the unit
benches, the bench with one FFT engine (`make one-engine`), the clock gate
check (`make gate-check`), `signoff run
--only lock,design,bench,mutants,coverage`, the flow
through placement with its floorplan and constraint checks, the equivalence
check of the placed netlist against the RTL, and `signoff run --early` on the
placed layout, and then for the derivative its bench runs, its flow through
placement and `signoff run --early` (`make ci-derivative`). `make signoff`
rebuilds the layout through the ECO and the hand-off views (GDS, LEF,
Liberty per corner, netlist, SPEF, SDC per mode in `build/flow/views`), runs
the whole sign-off and then the project's own checks. Add
`CONFIG=pennon_ofdm_one_engine` to a flow, sign-off or check target for the
derivative, whose build folders are under `build/pennon_ofdm_one_engine`.
`make metal-eco PATCH=FILE` changes the routed layout in metal only, on
spares (doc/eco.rst), and `make reset-report` measures the reset trees.
Other targets are listed by `make help`.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the sky130hd platform, the sky130A PDK with its
SRAM macros, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with
NumPy, gcc (for the idle-power check's activity counter), and the synthesis, place-and-route, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), which also gives their versions
and the step that each runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, unit benches, SRAM simulation models |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases and bad inputs for the project's checks |
| `constraints/` | one SDC per mode, and the layout constraints |
| `flow/` | floorplan, power grid, scan, clock tree, routing, views and ECO scripts and settings |
| `scripts/` | unit-bench runners, table generators and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, unit pages, floorplan, latency, power, review |
| `runs/` | run records, report excerpts and layout pictures |
| `tools/` | tool-specific settings and scripts |
