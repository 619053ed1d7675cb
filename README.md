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

This is release 1.3 (tag `v1.3`). It adds the one-engine derivative
`pennon_ofdm_one_engine`, the same RTL with one FFT engine that serves both
sidebands in turn, six SRAM macros and its own outline, and keeps the
two-engine block as released in 1.2. One flow builds both, chosen by
`CONFIG` (the block is the default), with the differences in one settings
file per configuration (flow/settings/). Each configuration had a release
run from a clean clone with the locked limits beside it, and each gave
SIGNOFF PASS with the release bars, `lock` among the checks, and passed
every own check ([runs/release_run_1_3.rst](runs/release_run_1_3.rst)). The
specification is in [doc/specification.rst](doc/specification.rst), the
port-level behaviour in [doc/interface.rst](doc/interface.rst), the power
plan and measurements in [doc/power.rst](doc/power.rst), the chip team's
notes in [doc/integration.rst](doc/integration.rst) and
[doc/handoff.rst](doc/handoff.rst), the release notes in
[doc/release_notes.rst](doc/release_notes.rst), the run records in
[runs/](runs/runs.rst). The pending list [signoff/pending](signoff/pending)
is empty, and what is still open is listed below.

![Routed layout of the derivative](runs/pennon_ofdm_one_engine_routed.png)

## Targets and results

The block's figures are from its release run of 1.3 on commit 8bc79e6,
which built the routed layout of release 1.2 (the same DEF as main's since
1.2, and every cell and net matched with the layout that tag `v1.2` builds).
The derivative's figures are from its release run of 1.3 on commit ea2a39f,
which built the same routed DEF as its whole sign-off with `--record` on
commit 3f19a13 ([runs/one_engine_layout.rst](runs/one_engine_layout.rst)).
Targets that the command does not judge come from the project's own scripts
(doc/measurements.rst). The derivative's limits are the block's, with its
own cell ceiling, latency and die goals.

| Target | Limit | Block | Derivative | From |
|---|---|---|---|---|
| Setup slack, ss, `func` / `shift` | 0 ns, 3% uncertainty, 5% OCV | +0.670 / +12.050 ns | +0.673 / +9.490 ns | sign-off, slack |
| Hold slack, `func`, ss / tt / ff | 0 ns, 50 ps uncertainty | +0.542 / +0.232 / +0.121 ns | +0.494 / +0.204 / +0.096 ns | sign-off, slack |
| Hold slack, `shift`, ss / tt / ff | 0 ns | +0.507 / +0.232 / +0.121 ns | +0.480 / +0.204 / +0.096 ns | sign-off, slack |
| Decision latency | 4,000 (block), 7,000 (derivative) core cycles | 2,665 | 5,343 | sign-off, bench `workload` |
| Canceller loop, residual to next sample | 110 core cycles | 64 | 64 (same RTL) | canceller unit bench, `make unit` |
| Longest lossless `dec_ready` stall | recorded | as doc/unit_output.rst derives | about 1,550 `clk_dec` cycles | doc/latency.rst |
| Insertion delay at ss, `clk_core` / `clk_dec` | 3.5 ns | 2.929 to 3.311 / 2.848 to 2.908 ns | 2.762 to 3.289 / 2.846 to 2.961 ns | scripts/clock_report.py |
| Insertion delay at ss, `clk_fe` | 3.0 ns | 1.737 to 1.833 ns | 1.936 to 2.269 ns | scripts/clock_report.py |
| Insertion delay at ss, `clk_scan` in `shift` | 3.5 ns | 2.987 to 3.369 ns | 2.818 to 3.345 ns | scripts/clock_report.py |
| Insertion delay at tt and ff, every clock | 3.5 ns (`clk_fe` 3.0) | at most 1.846 ns | at most 1.839 ns | scripts/clock_report.py |
| Skew in each functional domain, ss | 0.6 ns | `clk_core` 0.381, `clk_dec` 0.059, `clk_fe` 0.096 ns | `clk_core` 0.527, `clk_dec` 0.115, `clk_fe` 0.333 ns | scripts/clock_report.py |
| Skew of `clk_scan` over the three trees in `shift`, ss / tt / ff | 0.6 ns | 0.381 / 0.223 / 0.162 ns | 0.528 / 0.298 / 0.208 ns | scripts/clock_report.py |
| Skew between `clk_core` and `clk_dec` at the output port, ss | 0.6 ns | 0.459 ns | 0.240 ns | scripts/clock_report.py |
| SRAM read data held past the capture edge | above 0 | 0.814 ns or more | 0.873 ns or more | scripts/clock_report.py |
| Clock-pin slew at tt | 150 ps | 134.5 ps | 140.8 ps | sign-off, clocks |
| Hold buffers | 8% of standard-cell area | 0.12% (826 um2) | 0.16% (1,104 um2) | scripts/hold_buffers.py |
| Standard-cell power, search / decode, tt | | 4.295 / 26.598 mW | 4.250 / 26.386 mW | scripts/idle_power.py |
| Idle power, search over decode, tt / ss | 18% | 16.1% / 17.7% | 16.1% / 17.7% | scripts/idle_power.py |
| Workload power, tt, SRAMs' assumed power included | | 45.83 mW | 40.66 mW | sign-off, power |
| Static IR drop per rail | 2% | 0.023% | 0.024% | sign-off, ir |
| Utilization, aspect | 45%, 3:2 | 45.9%, 2852 x 1901 um core | 45.2%, 2615 x 1744 um core | scripts/check_routed.py |
| Outline | goal 5,680,000 (block), 4,770,000 (derivative) um2 | 5,548,960 um2 | 4,675,547 um2 | sign-off, goals |
| Signals on met1 to met4, grid on met4 and met5 | | no signal on met5 | no signal on met5 | sign-off, routing |
| DRC, LVS | clean | 0 markers, clean | 0 markers, clean | sign-off, drc and lvs |
| Cells, synthesized / placed | ceiling of each configuration | 55,415 / 60,369 | 50,014 / 55,079 | sign-off, size and placement |
| Coverage: lines, branches; mutants, control mutants | 90%; 85% and 70% | 98.2%, 97.7%; 86.7%, 95.0% | 98.0%, 97.6%; 86.7%, 95.0% | sign-off, coverage and mutants |

The insertion delays are midway arrivals between the early and late 5%
derates; the late arrival reads about 5% more. Figures that rest on the SRAM
models are estimates: the macros have only a typical timing view, and their
power is an assumed figure. The power figures are standard cells only,
from the workload's search and decode windows of one symbol each, on the
routed netlist with the sign-off's parasitics. The `shift` setup figure is
the worst of setup and recovery, which is recovery from `rst_core_n`.

### Worst paths

The worst setup and hold path of each mode, from the sign-off command's
`slack` items of the release runs (slack in ns). Hold paths into `/SCD`
end on a flip-flop's scan data pin, which both modes time.

| Configuration | Check | Slack | Start | End |
|---|---|---|---|---|
| block | setup `func` ss | +0.670 | `u_correlator.lower_smaller[1]` | `u_correlator.lower_magnitude[19]` |
| block | hold `func` ss | +0.542 | `u_correlator.lower_re[6]` | `u_correlator.u_line.line[0][70]` |
| block | hold `func` tt / ff | +0.232 / +0.121 | `u_chan_upper.u_tracker.u_dot.high1[0]` | `u_chan_upper.u_tracker.u_dot.high1[3]/SCD` |
| block | setup `shift` ss | +16.098 | `rst_fe_n` | `u_frame.u_fe_reset_sync.stage1` |
| block | recovery `shift` ss | +12.050 | `rst_core_n` | `u_split_lower.step[0]/RESET_B` |
| block | hold `shift` ss | +0.507 | `u_fe_rx.frame_data[28]` | `u_frame.frame_core[28]` |
| block | hold `shift` tt / ff | +0.232 / +0.121 | as `func` at tt and ff | |
| derivative | setup `func` ss | +0.673 | `u_split_lower.u_multiplier.low_partial[8]` | `u_split_lower.u_multiplier.product[31]` |
| derivative | hold `func` ss / tt | +0.494 / +0.204 | `u_split_upper.narrow_i[11]` | `u_split_upper.g_hold.queue[12][31]/SCD` |
| derivative | hold `func` ff | +0.096 | `u_fft[0].u_engine.u_bank1.read_data[31]` | `u_chan_upper.u_tracker.u_rotator.cosine_base[9]/SCD` |
| derivative | setup `shift` ss | +15.707 | `scan_lockup_0_0` | `u_correlator.u_line.line[12][33]/SCD` |
| derivative | recovery `shift` ss | +9.490 | `rst_core_n` | `u_canceller.u_line.line[17][4]/RESET_B` |
| derivative | hold `shift` ss | +0.480 | `dec_ready` | `u_output.u_fifo.dec_valid` |
| derivative | hold `shift` tt / ff | +0.204 / +0.096 | as `func` at tt and ff | |

## What is closed and what is open

Closed for both configurations: the RTL of every unit, each against a
bit-exact Python model in its own unit bench, the one-engine parts
(`SHARED` engine and `HOLD` splitter) included; the twelve runs of the
top-level bench, which reads `PENNON_FFT_ENGINES` for its expectations and
no longer overrides the parameter; the clock gate check over the twelve
runs (`make gate-check`, and with the derivative's description and its
upper splitter's four gates forced, 34 of 34); scan insertion with eight
chains and the shift simulation on the routed netlist; the layout from
synthesis through clock trees built in cells, routing, GDS, hand-off views
and the ECO stage; timing in both modes at ss, tt and ff; the insertion
delay and skew of every clock, `clk_scan` in shift included; the equivalence
of each placed netlist with its RTL; the project's checks of hold buffers,
idle power at tt and ss, utilization and the four-state reset; and the
design review of the derivative (doc/design_review.rst, D1 to D6).

Closed for the block in 1.3: its flow, after this release's changes, builds
the routed layout of release 1.2 (`make compare-release RELEASE=v1.2`:
every cell and net matched), and its figures are 1.2's. The clock report
tells the FFT gates' enable cells from clock branches, the decoder's mux
pads are measured after legalization (design review F11), and the cause of
F6 is given (tree nets read on signal RC before the tree builder types them
as clock nets).

Open:

* Both configurations leave 0.3 points of the 18% idle ratio at ss
  (17.7%). A later cut in decode power needs a cut in search power first
  (doc/power.rst).
* The derivative's `clk_core` skew at ss is 0.527 ns against 0.6 ns, and
  its scan skew 0.528 ns, because its channel branch still arrives 0.3 ns
  after the smallest padded branches on the tree script's estimates
  (runs/one_engine_layout.rst).
* A core reset in the middle of a transform leaves the FFT engine's
  pipeline registers without reset taking values on a closed `fft0` edge
  (design review D2). No output changes and no bench run covers it. The
  fix changes the block's netlist and is left for a later release.
* The decoder mux pad loop judges the scan arrival only and does not take a
  move back when it worsens the port gap (design review D4). On the
  derivative it moved the gap from 0.014 to -0.003 ns.
* The channel and canceller branches keep their decode-state enables.
* The upper channel unit's `steep` flag mutant survives every test
  (doc/verification.rst), and the sign-off command, which counts only the
  top-level bench, lists its survivors.
* A second draw of mutants (`--only mutants --seed 2`, derivative) caught
  25 of 30 with the top-level bench, under the 85% bar. Unit tests now catch
  five of its six survivors (`make mutant-tests`). The mutant that leaves
  `u_frame.u_fe_reset_sync.q` without its reset is still a miss, reasoned to
  change no output and not proved (runs/one_engine_checks.rst).
* The bench's twelve runs took 57 s (block, release run) and 46 s
  (derivative, run with `--record`) of simulation, against the 40 s that the
  sign-off command aims at. This is a note of the command, not a failed
  check.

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
