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

Release 1.6 is the current release (tag `v1.6`; its release runs were made
on commit 4637117, [runs/release_run_1_6.rst](runs/release_run_1_6.rst)).
It repairs two RTL faults (design review T8 and T9: samples lost to a stop
of `clk_fe` while searching, and a first decoded symbol without sidebands),
gates the accumulators and sample registers of every splitter, which brings
the block's idle ratio at ss to 16.6%, and gives the block's channel gate a
trunk buffer of its own. Both configurations, the
two-engine block `pennon_ofdm` and the one-engine derivative
`pennon_ofdm_one_engine`, are built by one flow, chosen by `CONFIG` (the
block is the default), with the differences in one settings file per
configuration (flow/settings/). The pictures above and below are of the
release 1.6 layouts. The specification is in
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
4637117, whole sign-offs with the release bars that rebuilt the
layouts of the sources of commit 751a22c from clean clones, and from the
project's own checks (`make checks`, `make reset-report`) on the same
layouts ([runs/release_run_1_6.rst](runs/release_run_1_6.rst),
[runs/layout_1_6.rst](runs/layout_1_6.rst)). Targets that the command does
not judge come from the project's own scripts (doc/measurements.rst). The
derivative's limits are the block's, with its own cell ceiling, latency and
die goals.

| Target | Limit | Block | Derivative | From |
|---|---|---|---|---|
| Setup slack, ss, `func` / `shift` | 0 ns, 3% uncertainty, 5% OCV | +0.381 / +10.930 ns | +0.618 / +12.323 ns | sign-off, slack |
| Hold slack, `func`, ss / tt / ff | 0 ns, 50 ps uncertainty | +0.347 / +0.160 / +0.092 ns | +0.376 / +0.222 / +0.114 ns | sign-off, slack |
| Hold slack, `shift`, ss / tt / ff | 0 ns | +0.377 / +0.188 / +0.110 ns | +0.561 / +0.222 / +0.114 ns | sign-off, slack |
| Decision latency | 4,000 (block), 7,000 (derivative) core cycles | 2,665 | 5,343 | sign-off, bench `workload` |
| Canceller loop, residual to next sample | 110 core cycles | 64 | 64 (same RTL) | canceller unit bench, `make unit` |
| Longest lossless `dec_ready` stall, always held | recorded | 4,350 `clk_dec` cycles | 1,500 (lower packet), 3,050 (upper) `clk_dec` cycles | doc/latency.rst |
| Insertion delay at ss, late, `clk_core` / `clk_dec` | 3.5 ns, 5% OCV | 2.798 to 3.318 / 2.921 to 3.088 ns | 2.750 to 3.343 / 2.815 to 2.979 ns | scripts/clock_report.py |
| Insertion delay at ss, late, `clk_fe` | 3.0 ns, 5% OCV | 1.900 to 1.991 ns | 2.140 to 2.252 ns | scripts/clock_report.py |
| Insertion delay at ss, late, `clk_scan` in `shift` | 3.5 ns, 5% OCV | 2.823 to 3.343 ns | 2.774 to 3.366 ns | scripts/clock_report.py |
| Insertion delay at tt and ff, late, every clock | 3.5 ns (`clk_fe` 3.0) | at most 1.842 ns | at most 1.879 ns | scripts/clock_report.py |
| Skew in each functional domain, ss | 0.6 ns | `clk_core` 0.495, `clk_dec` 0.159, `clk_fe` 0.086 ns | `clk_core` 0.564, `clk_dec` 0.156, `clk_fe` 0.107 ns | scripts/clock_report.py |
| Skew of `clk_scan` over the three trees in `shift`, ss / tt / ff | 0.6 ns | 0.495 / 0.281 / 0.183 ns | 0.564 / 0.353 / 0.251 ns | scripts/clock_report.py |
| Skew between `clk_core` and `clk_dec` at the output port, ss | 0.6 ns | 0.361 ns | 0.263 ns | scripts/clock_report.py |
| SRAM read data held past the capture edge | above 0 | 0.845 ns or more | 0.859 ns or more | scripts/clock_report.py |
| Clock-pin slew at tt | 150 ps | 142.1 ps | 135.5 ps | sign-off, clocks |
| Hold buffers | 8% of standard-cell area | 0.13% (907 um2) | 0.19% (1,300 um2) | scripts/hold_buffers.py |
| Standard-cell power, search / decode, tt | | 3.801 / 25.556 mW | 3.735 / 25.978 mW | scripts/idle_power.py |
| Idle power, search over decode, tt / ss | 18% | 14.9% / 16.6% | 14.4% / 15.9% | scripts/idle_power.py |
| Workload power, tt, SRAMs' assumed power included | | 45.03 mW | 40.22 mW | sign-off, power |
| Static IR drop per rail | 2% | 0.023% | 0.024% | sign-off, ir |
| Utilization, aspect | 45%, 3:2 | 46.0%, 2852 x 1901 um core | 45.3%, 2615 x 1744 um core | scripts/check_routed.py |
| Outline | goal 5,680,000 (block), 4,770,000 (derivative) um2 | 5,548,962 um2 | 4,675,547 um2 | sign-off, goals |
| Signals on met1 to met4, grid on met4 and met5 | | no signal on met5 | no signal on met5 | sign-off, routing |
| DRC, LVS | clean | 0 markers, clean | 0 markers, clean | sign-off, drc and lvs |
| Cells, synthesized / placed | ceiling of each configuration | 55,508 / 61,706 | 50,681 / 56,779 | sign-off, size and placement |
| Spare cells: clusters, spares, area of spares and ties | about 1.5% of the placed cells (plan) | 127, 1,143 (1.85%), 10,329 um2 | 130, 1,170 (2.06%), 10,573 um2 | scripts/spare_list.py |
| Coverage: lines, branches; mutants, control mutants | 90%; 85% and 70% | 97.9%, 97.4%; 86.7%, 90.0% | 97.8%, 97.3%; 86.7%, 95.0% | sign-off, coverage and mutants |
| Reset trees, recovery and removal, every corner and mode | above 0 | 27 of 27 pass, worst removal 0.091 ns | 27 of 27 pass, worst removal 0.153 ns | scripts/reset_report.py |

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
command's `slack` items of the recording runs of the release layouts (slack
in ns). Hold paths into `/SCD` end on a flip-flop's scan data pin, which
both modes time.

| Configuration | Check | Slack | Start | End |
|---|---|---|---|---|
| block | setup `func` ss | +0.381 | `u_fft[0].u_engine.u_butterfly.c_i[0]` | `u_fft[0].u_engine.u_butterfly.y0_i[16]` |
| block | hold `func` ss / tt | +0.377 / +0.188 | `u_fft[0].u_engine.bank1_address[7]` | `u_fft[0].u_engine.u_bank1.u_macro/addr0[7]` |
| block | hold `func` ff | +0.110 | `u_split_lower.u_multiplier.low_partial[3]` | `u_split_lower.u_multiplier.product[3]` |
| block | removal `func` ss / tt / ff | +0.347 / +0.160 / +0.092 | `u_output.u_dec_reset.stage2` | `u_output.u_fifo.dec_valid/RESET_B` |
| block | setup `shift` ss | +15.499 | `scan_lockup_0_0` | `u_correlator.u_line.line[14][47]/SCD` |
| block | recovery `shift` ss | +10.930 | `rst_core_n` | `u_correlator.u_line.line[13][7]/RESET_B` |
| block | hold `shift` ss / tt / ff | +0.377 / +0.188 / +0.110 | as `func` | |
| derivative | setup `func` ss | +0.618 | `u_canceller.psi[0]` | `u_canceller.psi[21]` |
| derivative | hold `func` ss | +0.376 | `fe_data[1]` | `u_fe_rx.beat_data[1]` |
| derivative | hold `func` tt / ff | +0.222 / +0.114 | `u_chan_upper.u_tracker.interpolated_i[6]` | `u_chan_upper.u_tracker.interpolated_h_q[5]/SCD` |
| derivative | removal `func` ss / tt / ff | +0.560 / +0.265 / +0.154 | `u_output.u_dec_reset.stage2` | `u_output.u_fifo.dec_valid/RESET_B` |
| derivative | setup `shift` ss | +15.230 | `rst_fe_n` | `u_frame.u_fe_reset_sync.stage1` |
| derivative | recovery `shift` ss | +12.323 | `rst_core_n` | `u_split_lower.accumulator_i[0][24]/RESET_B` |
| derivative | hold `shift` ss | +0.561 | `u_fe_rx.frame_data[60]` | `u_frame.frame_core[60]` |
| derivative | hold `shift` tt / ff | +0.222 / +0.114 | as `func` at tt and ff | |

## What is closed and what is open

Closed for both configurations: the RTL of every unit, each against a
bit-exact Python model in its own unit bench, the one-engine parts
(`SHARED` engine and `HOLD` splitter) included; the twelve runs of the
top-level bench, which reads `PENNON_FFT_ENGINES` for its expectations; the
clock gate check over the twelve runs and eleven runs beside them
(`reset_transform`, a core reset in mid-transform, and the runs of design
review T2 to T4, T8 and T9; `make gate-check`: 48 of 48 for each
configuration, [runs/layout_1_6.rst](runs/layout_1_6.rst)); scan insertion
with eight chains and the shift simulation on the routed netlist; the layout
from synthesis through clock trees built in cells, spare cells, routing,
GDS, hand-off views and the ECO stage; timing in both modes at ss, tt and
ff; the insertion delay and skew of every clock, `clk_scan` in shift
included; the equivalence of each placed netlist with its RTL; the
project's checks of hold buffers, utilization, the idle ratio, the
four-state reset and the spare list; the reset trees with recovery and
removal at every corner; and the design review rows D1 to D6 and T1 to T9
(doc/design_review.rst).

Closed in 1.6:

* Design review T8. In idle and search, 440 core cycles without a frame
  after a taken frame restart the acquisition, so a stop of `clk_fe`
  without a reset no longer lands the grid late. Tests that fail on 1.5:
  the control unit case `search_gap` and the bench runs
  `search_gap_decision`, `search_gap_average` and `search_gap_wrap` (first
  lower header 6,479 to 7,798 core cycles after its symbol on 1.5).
* Design review T9. A channel unit keeps a symbol whose references carry
  almost no signal out of its store and frequency loop, and gives it zero
  soft values, so a fade on the first decoded window no longer leaves the
  decisions wrong. Tests that fail on 1.5: the channel unit case
  `first_weak`, the model self-test item `fade_first_window` and the bench
  run `first_fade`.
* The block's idle ratio at ss is 16.6% (1.5: 18.2%), with the accumulator
  and sample gates in every splitter (doc/power.rst, Release 1.6 measured).
  A gate on the output port's core half was tried and left out
  ([runs/layout_1_6.rst](runs/layout_1_6.rst)).
* The block's channel gate has a trunk buffer of its own, which keeps
  `clk_core` and `clk_scan` under 3.5 ns with the splitters' new gates.
* The integration notes point to the figures pages for the insertion
  delays.

Open:

* The sign-off command takes at most twelve bench runs, so
  `reset_transform` and the runs of T2 to T4, T8 and T9 run in
  `make gate-check` and not in the command's bench check
  (`signoff/pending`, a `tool:` row). Continuous integration runs the
  block's gate check; the derivative's (`make gate-check
  CONFIG=pennon_ofdm_one_engine`, 48 of 48) was run by hand on the sources of
  commit 751a22c, before the bench's `FRAME_ERRORS` read.
* Samples that the front end loses while its frames keep coming less than
  440 cycles apart are seen only by the correlator's rule that a peak more
  than 16 samples away starts a new period (design review, after T9).
* A channel unit cannot tell noise from signal above its reference floor, so
  a first window of noise alone at about 90 LSB rms a sideband or more still
  seeds its store (design review, after T9).
* The `search_gap` runs place one stop at five points of the first
  acquisition on one signal, and `first_fade` uses one seed, on which the
  symbol after the fade is not steep (doc/verification.rst, Limits of the
  bench).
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
* The upper channel unit's `steep` flag mutant survives every test
  (doc/verification.rst), and the sign-off command, which counts only the
  top-level bench, lists its survivors.
* A second draw of mutants on the derivative (`--seed 2`, release 1.3)
  caught 25 of 30 with the top-level bench, under the 85% bar. The unit
  tests of `make mutant-tests` now catch all six of its survivors, and the
  two new survivors of the release 1.6 draw (18 of 18 mutants as expected on
  commit 4637117); the second draw was not repeated with the top-level bench.
* The release 1.6 draw on the block caught 26 of 30 with the twelve runs,
  just over the 85% bar, once `config_status` read `FRAME_ERRORS` after its
  saturation; the gap timer's and the reference floor's survivors are
  caught only by unit tests.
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
