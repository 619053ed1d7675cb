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

Release 1.5 is the current release (tag `v1.5`; its release runs were made
on commit cfc066d, [runs/release_run_1_5.rst](runs/release_run_1_5.rst)).
It repairs seven RTL faults (design review T1 to T7: status after a decoder
reset, `WINDOW_ADVANCE` 12 to 15, the acquisition average across a timing
jump, loss of the sidebands in noise, the two reset crossings at the output
port, and status requests while the port is held), judges the late derated
clock arrival, and brings `clk_scan` under 3.5 ns. Both configurations, the
two-engine block `pennon_ofdm` and the one-engine derivative
`pennon_ofdm_one_engine`, are built by one flow, chosen by `CONFIG` (the
block is the default), with the differences in one settings file per
configuration (flow/settings/). The pictures above and below are of the
release 1.5 layouts. The specification is in
[doc/specification.rst](doc/specification.rst), the port-level behaviour in
[doc/interface.rst](doc/interface.rst), the power plan and measurements in
[doc/power.rst](doc/power.rst), the chip team's notes in
[doc/integration.rst](doc/integration.rst) and
[doc/handoff.rst](doc/handoff.rst), the release notes in
[doc/release_notes.rst](doc/release_notes.rst), the run records in
[runs/](runs/runs.rst).

![Routed layout of the derivative](runs/pennon_ofdm_one_engine_routed.png)

## Targets and results

Both configurations' figures are from their whole sign-offs with `--record`
on the layouts of the sources of commit e53a3a1 (the block's at commit
f04c80f, the derivative's at b8a3cb2, the records in cfc066d), with the
project's own checks (`make checks`) on the same layouts and extraction
([runs/signoff_1_5.rst](runs/signoff_1_5.rst)). Targets that the command does
not judge come from the project's own scripts (doc/measurements.rst). The
derivative's limits are the block's, with its own cell ceiling, latency and
die goals.

| Target | Limit | Block | Derivative | From |
|---|---|---|---|---|
| Setup slack, ss, `func` / `shift` | 0 ns, 3% uncertainty, 5% OCV | +0.329 / +9.587 ns | +0.642 / +10.844 ns | sign-off, slack |
| Hold slack, `func`, ss / tt / ff | 0 ns, 50 ps uncertainty | +0.488 / +0.196 / +0.091 ns | +0.407 / +0.214 / +0.101 ns | sign-off, slack |
| Hold slack, `shift`, ss / tt / ff | 0 ns | +0.488 / +0.196 / +0.091 ns | +0.493 / +0.214 / +0.101 ns | sign-off, slack |
| Decision latency | 4,000 (block), 7,000 (derivative) core cycles | 2,665 | 5,343 | sign-off, bench `workload` |
| Canceller loop, residual to next sample | 110 core cycles | 64 | 64 (same RTL) | canceller unit bench, `make unit` |
| Longest lossless `dec_ready` stall, always held | recorded | 4,350 `clk_dec` cycles | 1,500 (lower packet), 3,050 (upper) `clk_dec` cycles | doc/latency.rst |
| Insertion delay at ss, late, `clk_core` / `clk_dec` | 3.5 ns, 5% OCV | 2.818 to 3.283 / 2.865 to 2.986 ns | 2.813 to 3.352 / 2.839 to 2.865 ns | scripts/clock_report.py |
| Insertion delay at ss, late, `clk_fe` | 3.0 ns, 5% OCV | 1.886 to 2.111 ns | 2.195 to 2.321 ns | scripts/clock_report.py |
| Insertion delay at ss, late, `clk_scan` in `shift` | 3.5 ns, 5% OCV | 2.847 to 3.313 ns | 2.836 to 3.376 ns | scripts/clock_report.py |
| Insertion delay at tt and ff, late, every clock | 3.5 ns (`clk_fe` 3.0) | at most 1.825 ns | at most 1.887 ns | scripts/clock_report.py |
| Skew in each functional domain, ss | 0.6 ns | `clk_core` 0.443, `clk_dec` 0.115, `clk_fe` 0.214 ns | `clk_core` 0.514, `clk_dec` 0.025, `clk_fe` 0.120 ns | scripts/clock_report.py |
| Skew of `clk_scan` over the three trees in `shift`, ss / tt / ff | 0.6 ns | 0.443 / 0.255 / 0.175 ns | 0.514 / 0.334 / 0.238 ns | scripts/clock_report.py |
| Skew between `clk_core` and `clk_dec` at the output port, ss | 0.6 ns | 0.398 ns | 0.267 ns | scripts/clock_report.py |
| SRAM read data held past the capture edge | above 0 | 0.845 ns or more | 0.861 ns or more | scripts/clock_report.py |
| Clock-pin slew at tt | 150 ps | 137.2 ps | 134.8 ps | sign-off, clocks |
| Hold buffers | 8% of standard-cell area | 0.13% (941 um2) | 0.14% (996 um2) | scripts/hold_buffers.py |
| Standard-cell power, search / decode, tt | | 4.315 / 26.041 mW | 4.233 / 26.377 mW | scripts/idle_power.py |
| Idle power, search over decode, tt / ss | 18% | 16.6% / **18.2% (miss)** | 16.0% / 17.6% | scripts/idle_power.py |
| Workload power, tt, SRAMs' assumed power included | | 45.51 mW | 40.65 mW | sign-off, power |
| Static IR drop per rail | 2% | 0.023% | 0.024% | sign-off, ir |
| Utilization, aspect | 45%, 3:2 | 46.0%, 2852 x 1901 um core | 45.5%, 2615 x 1744 um core | scripts/check_routed.py |
| Outline | goal 5,680,000 (block), 4,770,000 (derivative) um2 | 5,548,962 um2 | 4,675,547 um2 | sign-off, goals |
| Signals on met1 to met4, grid on met4 and met5 | | no signal on met5 | no signal on met5 | sign-off, routing |
| DRC, LVS | clean | 0 markers, clean | 0 markers, clean | sign-off, drc and lvs |
| Cells, synthesized / placed | ceiling of each configuration | 55,597 / 61,571 | 50,299 / 56,724 | sign-off, size and placement |
| Spare cells: clusters, spares, area of spares and ties | about 1.5% of the placed cells (plan) | 130, 1,170 (1.90%), 10,573 um2 | 136, 1,224 (2.16%), 11,061 um2 | scripts/spare_list.py |
| Coverage: lines, branches; mutants, control mutants | 90%; 85% and 70% | 98.0%, 97.7%; 86.7%, 95.0% | 97.8%, 97.5%; 86.7%, 90.0% | sign-off, coverage and mutants |
| Reset trees, recovery and removal, every corner and mode | above 0 | 27 of 27 pass, worst removal 0.179 ns | 27 of 27 pass, worst removal 0.187 ns | scripts/reset_report.py |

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

The worst setup and hold path of each mode, from the sign-off command's
`slack` items of the whole sign-offs with `--record` (slack in ns). Hold
paths into `/SCD` end on a flip-flop's scan data pin, which both modes time.

| Configuration | Check | Slack | Start | End |
|---|---|---|---|---|
| block | setup `func` ss | +0.329 | `u_correlator.u_line.line[27][64]` | `u_correlator.lower_sum_re[19]` |
| block | hold `func` ss / tt / ff | +0.488 / +0.196 / +0.091 | `u_correlator.u_line.line[23][22]` | `u_correlator.u_line.line[24][22]` |
| block | setup `shift` ss | +15.523 | `scan_lockup_0_0` | `u_correlator.u_line.line[12][74]/SCD` |
| block | recovery `shift` ss | +9.587 | `rst_core_n` | `u_correlator.u_line.line[13][73]/RESET_B` |
| block | hold `shift` ss / tt / ff | +0.488 / +0.196 / +0.091 | as `func` | |
| derivative | setup `func` ss | +0.642 | `u_correlator.upper_larger[0]` | `u_correlator.upper_magnitude[19]` |
| derivative | hold `func` ss | +0.407 | `fe_data[0]` | `u_fe_rx.beat_data[0]` |
| derivative | hold `func` tt / ff | +0.214 / +0.101 | `u_select.line_q[0][2]` | `u_frame.frame_core[38]/SCD` |
| derivative | setup `shift` ss | +15.922 | `u_split_upper.u_buffer.u_macro/dout0[21]` | `u_split_upper.u_buffer.read_data[21]` |
| derivative | recovery `shift` ss | +10.844 | `rst_core_n` | `u_split_lower.buffer_address[8]/RESET_B` |
| derivative | hold `shift` ss | +0.493 | `u_fft[0].u_engine.source_position[6]` | `u_frame.frame_core[28]/SCD` |
| derivative | hold `shift` tt / ff | +0.214 / +0.101 | as `func` at tt and ff | |

## What is closed and what is open

Closed for both configurations: the RTL of every unit, each against a
bit-exact Python model in its own unit bench, the one-engine parts
(`SHARED` engine and `HOLD` splitter) included; the twelve runs of the
top-level bench, which reads `PENNON_FFT_ENGINES` for its expectations; the
clock gate check over the twelve runs and five runs beside them
(`reset_transform`, a core reset in mid-transform, and the runs of design
review T2 to T4; `make gate-check`: 37 of 37 for the block,
[runs/signoff_1_5.rst](runs/signoff_1_5.rst)); scan insertion with eight chains and the shift simulation on the
routed netlist; the layout from synthesis through clock trees built in
cells, spare cells, routing, GDS, hand-off views and the ECO stage; timing
in both modes at ss, tt and ff; the insertion delay and skew of every clock,
`clk_scan` in shift included; the equivalence of each placed netlist with
its RTL; the project's checks of hold buffers, utilization, the four-state
reset and the spare list; the reset trees with recovery and removal at every
corner ([runs/signoff_1_5.rst](runs/signoff_1_5.rst)); and the design review
rows D1 to D6 and T1 to T7 (doc/design_review.rst).

Closed in 1.5:

* Design review T1 to T7. Status requests are answered after a decoder
  reset alone, and requests taken while the output port is held wait and
  are answered after the hold; the channel units take the slip sum plus
  `WINDOW_ADVANCE`, so 12 to 15 decode right; a passing peak more than 16
  samples from the period's reference starts a new acquisition period, or
  counts as failing while acquired, and a front-end reset restarts the
  acquisition; the correlator's pair energies are rounded up, so noise after
  the loss of the sidebands ends decode; the output port takes both resets
  on clock edges through synchronizers, and its decoder outputs change on
  `clk_dec` edges only. Each has a test that fails on 1.4 (T7 on the port
  before it): the model's self-test at `WINDOW_ADVANCE` 0 and 12 to 15; the
  bench runs `window_advance`, `noise_fade`, `fe_reset_search` and
  `reset_dec`; and unit cases of the correlator, control unit and output
  port. The twelve cases' expected words are regenerated from the corrected
  model.
* The clock report judges the late derated arrival at ss, and fails on an
  unparsed line, a missing SPEF or a tree with no sinks; its bad inputs
  still fail. The clock tree changes of
  [runs/insertion_delay_late.rst](runs/insertion_delay_late.rst) bring
  `clk_scan` under 3.5 ns in both configurations.
* The derivative's `clk_core` and `clk_scan` skew at ss is 0.514 ns (0.660
  ns on the layout of commit d0a1044, before T7).
* The interface and integration pages state the input that the decisions
  assume, frame completion near reset edges, register bits outside a field,
  the `WINDOW_ADVANCE` range of each latency bound, stall lengths that
  always lose nothing, the `clk_fe` tolerance, the front-end reset's quiet
  time, and the state priority at a symbol end.

Open:

* The block's idle ratio at ss is 18.2% against 18% (16.6% at tt). A trunk
  stage on its channel gate, the trunk on the default rule and a wider
  padding margin did not meet it, and the trunk buffers moved to the gates
  with one wire from the root mux met it (17.7%) but put `clk_core` at
  4.05 ns against 3.5 ([runs/layout_1_4.rst](runs/layout_1_4.rst)). An
  accumulator gate in both splitters (doc/power.rst) is the step that would
  take it back, and it is an RTL change that release 1.5, which takes
  repairs only, left out (`signoff/pending`).
* The sign-off command takes at most twelve bench runs, so
  `reset_transform` and the runs of T2 to T4 run in `make gate-check` and
  not in the command's bench check (`signoff/pending`, a `tool:` row).
* `sideband_return` fails on 1.4 only through T2. The project's generator
  does not make 1.4 land its grid early after the sidebands return (T3's
  first input), with sidebands 8 to 23 dB below the host; that fault is
  tested by the correlator's unit case `jump` (doc/verification.rst).
* An acquisition average across a timing jump of 9 to 16 narrow samples,
  inside the 16-sample rule, is still averaged and can land the grid up to
  8 samples late. This follows from the rule and was not simulated.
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
* The derivative's gate check (`make gate-check CONFIG=pennon_ofdm_one_engine`
  with its forced gates) was not run on the 1.5 sources; `make one-engine`
  runs the twelve runs with one engine in CI.
* The layout constraints keep the pre-tree `clk_scan` input delay on
  `test_mode` and `scan_en` beside the new one when they are read again
  after the tree, and the hold repair puts delay cells on the core reset for
  that check, which neither sign-off mode makes
  ([runs/reset_distribution.rst](runs/reset_distribution.rst)).
* The trial patches `eco/trial.patch` and `eco/trial_new_cells.patch` name
  spares and nets of the block's 1.4 release layout, so they run with
  `make metal-eco` at commit 9c6ab22, not on later sources; neither CI nor
  the build runs them.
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
  tests of `make mutant-tests` now catch all six of its survivors (16 of 16
  mutants as expected); the draw was not repeated with the top-level bench.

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
