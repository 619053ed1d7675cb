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

The last release is 1.4 (tag `v1.4`, commit 20e5689; its release runs were
made on commit 9c6ab22, [runs/release_run_1_4.rst](runs/release_run_1_4.rst)).
Release 1.5 is under way on main and is not released. Its sources carry the
repairs of six RTL faults found in 1.4 (design review T1 to T6: status after
a decoder reset, `WINDOW_ADVANCE` 12 to 15, the acquisition average across a
timing jump, loss of the sidebands in noise, and the two reset crossings at
the output port), a clock report that judges the late derated arrival, and
clock tree changes that bring `clk_scan` under 3.5 ns. Both configurations,
the two-engine block `pennon_ofdm` and the one-engine derivative
`pennon_ofdm_one_engine`, were laid out from the sources of commit d0a1044
and measured with the sign-off command's `parasitics`, `slack` and `clocks`
checks and the project's own checks ([runs/layout_1_5.rst](runs/layout_1_5.rst));
their whole sign-off has not been run, so release 1.5 is not signed off.
One flow builds both configurations, chosen by `CONFIG` (the block is the
default), with the differences in one settings file per configuration
(flow/settings/). The pictures above and below are of those layouts. The
specification is in [doc/specification.rst](doc/specification.rst), the
port-level behaviour in [doc/interface.rst](doc/interface.rst), the power
plan and measurements in [doc/power.rst](doc/power.rst), the chip team's
notes in [doc/integration.rst](doc/integration.rst) and
[doc/handoff.rst](doc/handoff.rst), the release notes in
[doc/release_notes.rst](doc/release_notes.rst), the run records in
[runs/](runs/runs.rst).

![Routed layout of the derivative](runs/pennon_ofdm_one_engine_routed.png)

## Targets and results

Both configurations' figures are from their whole sign-offs with `--record`
on the layouts that the flow of commit ec80987 builds (the records are in
commit 9c6ab22), with the project's own checks (`make checks`) on the same
layouts and extraction ([runs/layout_1_4.rst](runs/layout_1_4.rst)). Targets
that the command does not judge come from the project's own scripts
(doc/measurements.rst). The derivative's limits are the block's, with its
own cell ceiling, latency and die goals.

| Target | Limit | Block | Derivative | From |
|---|---|---|---|---|
| Setup slack, ss, `func` / `shift` | 0 ns, 3% uncertainty, 5% OCV | +0.809 / +10.221 ns | +0.602 / +10.312 ns | sign-off, slack |
| Hold slack, `func`, ss / tt / ff | 0 ns, 50 ps uncertainty | +0.441 / +0.216 / +0.109 ns | +0.370 / +0.201 / +0.099 ns | sign-off, slack |
| Hold slack, `shift`, ss / tt / ff | 0 ns | +0.519 / +0.216 / +0.109 ns | +0.428 / +0.201 / +0.099 ns | sign-off, slack |
| Decision latency | 4,000 (block), 7,000 (derivative) core cycles | 2,665 | 5,343 | sign-off, bench `workload` |
| Canceller loop, residual to next sample | 110 core cycles | 64 | 64 (same RTL) | canceller unit bench, `make unit` |
| Longest lossless `dec_ready` stall, always held | recorded | 4,350 `clk_dec` cycles | 1,500 (lower packet), 3,050 (upper) `clk_dec` cycles | doc/latency.rst |
| Insertion delay at ss, late, `clk_core` / `clk_dec` | 3.5 ns, 5% OCV | 3.087 to 3.480 / 3.176 to 3.237 ns | 2.880 to 3.449 / 2.791 to 2.864 ns | scripts/clock_report.py |
| Insertion delay at ss, late, `clk_fe` | 3.0 ns, 5% OCV | 1.819 to 2.042 ns | 1.740 to 1.796 ns | scripts/clock_report.py |
| Insertion delay at ss, late, `clk_scan` in `shift` | 3.5 ns, 5% OCV | **3.622 ns (miss)** | **3.508 ns (miss)** | scripts/clock_report.py |
| Insertion delay at tt and ff, late, every clock | 3.5 ns (`clk_fe` 3.0) | at most 2.005 ns | at most 1.947 ns | scripts/clock_report.py |
| Skew in each functional domain, ss | 0.6 ns | `clk_core` 0.375, `clk_dec` 0.058, `clk_fe` 0.213 ns | `clk_core` 0.542, `clk_dec` 0.069, `clk_fe` 0.053 ns | scripts/clock_report.py |
| Skew of `clk_scan` over the three trees in `shift`, ss / tt / ff | 0.6 ns | 0.452 / 0.292 / 0.209 ns | 0.542 / 0.340 / 0.239 ns | scripts/clock_report.py |
| Skew between `clk_core` and `clk_dec` at the output port, ss | 0.6 ns | 0.289 ns | 0.454 ns | scripts/clock_report.py |
| SRAM read data held past the capture edge | above 0 | 0.766 ns or more | 0.885 ns or more | scripts/clock_report.py |
| Clock-pin slew at tt | 150 ps | 139.9 ps | 134.7 ps | sign-off, clocks |
| Hold buffers | 8% of standard-cell area | 0.14% (1,042 um2) | 0.19% (1,293 um2) | scripts/hold_buffers.py |
| Standard-cell power, search / decode, tt | | 4.285 / 26.041 mW | 4.132 / 26.489 mW | scripts/idle_power.py |
| Idle power, search over decode, tt / ss | 18% | 16.5% / **18.1% (miss)** | 15.6% / 17.1% | scripts/idle_power.py |
| Workload power, tt, SRAMs' assumed power included | | 45.50 mW | 40.67 mW | sign-off, power |
| Static IR drop per rail | 2% | 0.023% | 0.024% | sign-off, ir |
| Utilization, aspect | 45%, 3:2 | 46.1%, 2852 x 1901 um core | 45.4%, 2615 x 1744 um core | scripts/check_routed.py |
| Outline | goal 5,680,000 (block), 4,770,000 (derivative) um2 | 5,548,960 um2 | 4,675,547 um2 | sign-off, goals |
| Signals on met1 to met4, grid on met4 and met5 | | no signal on met5 | no signal on met5 | sign-off, routing |
| DRC, LVS | clean | 0 markers, clean | 0 markers, clean | sign-off, drc and lvs |
| Cells, synthesized / placed | ceiling of each configuration | 55,191 / 61,003 | 50,002 / 56,016 | sign-off, size and placement |
| Spare cells: clusters, spares, area of spares and ties | about 1.5% of the placed cells (plan) | 125, 1,125 (1.84%), 10,166 um2 | 129, 1,161 (2.07%), 10,491 um2 | scripts/spare_list.py |
| Coverage: lines, branches; mutants, control mutants | 90%; 85% and 70% | 98.2%, 97.7%; 86.7%, 95.0% | 98.0%, 97.6%; 86.7%, 95.0% | sign-off, coverage and mutants |

The insertion delays are the late arrivals with the constraints' 5% derate,
which the clock report now judges, on the same release layouts (the 1.4
flow rebuilt, whose clock figures equal the release run's,
[runs/insertion_delay_late.rst](runs/insertion_delay_late.rst)). On them
`clk_scan` in shift misses 3.5 ns in both configurations. The layouts of
the 1.5 sources meet it (below). Figures that rest on the SRAM
models are estimates: the macros have only a typical timing view, and their
power is an assumed figure. The power figures are standard cells only,
from the workload's search and decode windows of one symbol each, on the
routed netlist with the sign-off's parasitics. The `shift` setup figure is
the worst of setup and recovery, which is recovery from `rst_core_n`. The
spares' places are listed in [doc/spares_pennon_ofdm.csv](doc/spares_pennon_ofdm.csv)
and [doc/spares_pennon_ofdm_one_engine.csv](doc/spares_pennon_ofdm_one_engine.csv)
and drawn in [runs/pennon_ofdm_spares.png](runs/pennon_ofdm_spares.png) and
[runs/pennon_ofdm_one_engine_spares.png](runs/pennon_ofdm_one_engine_spares.png).

### Layouts of the release 1.5 sources

Both configurations laid out from commit d0a1044 and measured with the
sign-off command's `parasitics`, `slack` and `clocks` checks and `make
checks`; no whole sign-off was run on them
([runs/layout_1_5.rst](runs/layout_1_5.rst)).

| Target | Limit | Block | Derivative |
|---|---|---|---|
| Setup slack, ss, `func` / `shift` | 0 ns | +0.287 / +9.842 ns | +0.431 / +10.017 ns |
| Hold slack, `func`, ss / tt / ff | 0 ns | +0.465 / +0.204 / +0.102 ns | +0.354 / +0.205 / +0.102 ns |
| Insertion delay at ss, late, `clk_core` / `clk_dec` | 3.5 ns | 2.836 to 3.291 / 2.876 to 2.894 ns | 2.634 to 3.327 / 2.862 to 2.973 ns |
| Insertion delay at ss, late, `clk_fe` | 3.0 ns | 2.191 to 2.421 ns | 1.956 to 2.042 ns |
| Insertion delay at ss, late, `clk_scan` in `shift` | 3.5 ns | 2.861 to 3.329 ns | 2.657 to 3.350 ns |
| Insertion delay at tt and ff, late, every clock | 3.5 ns (`clk_fe` 3.0) | at most 1.827 ns | at most 1.875 ns |
| Skew at ss, `clk_core` / `clk_scan` in `shift` | 0.6 ns | 0.434 / 0.446 ns | **0.660 / 0.660 ns (miss)** |
| Skew at ss, `clk_dec` / `clk_fe` / core to decoder at the port | 0.6 ns | 0.017 / 0.220 / 0.264 ns | 0.106 / 0.082 / 0.249 ns |
| Clock-pin slew at tt | 150 ps | 131.3 ps | 133.1 ps |
| Idle power, search over decode, tt / ss | 18% | 16.8% / **18.4% (miss)** | 15.9% / 17.5% |

### Worst paths

The worst setup and hold path of each mode, from the sign-off command's
`slack` items of the whole sign-offs with `--record` (slack in ns). Hold
paths into `/SCD` end on a flip-flop's scan data pin, which both modes time.

| Configuration | Check | Slack | Start | End |
|---|---|---|---|---|
| block | setup `func` ss | +0.809 | `u_correlator.u_line.line[27][16]` | `u_correlator.upper_sum_im[20]` |
| block | hold `func` ss | +0.441 | `fe_strobe` | `u_fe_rx.beat_strobe` |
| block | hold `func` tt / ff | +0.216 / +0.109 | `u_correlator.u_line.line[22][58]` | `u_correlator.u_line.line[23][58]` |
| block | setup `shift` ss | +15.908 | `rst_fe_n` | `u_frame.u_fe_reset_sync.stage1` |
| block | recovery `shift` ss | +10.221 | `rst_core_n` | `u_correlator.u_line.line[9][48]/RESET_B` |
| block | hold `shift` ss | +0.519 | `u_correlator.u_line.line[22][58]` | `u_correlator.u_line.line[23][58]` |
| block | hold `shift` tt / ff | +0.216 / +0.109 | as `func` at tt and ff | |
| derivative | setup `func` ss | +0.602 | `u_correlator.lower_larger[0]` | `u_correlator.lower_magnitude[19]` |
| derivative | hold `func` ss | +0.370 | `fe_data[1]` | `u_fe_rx.beat_data[1]` |
| derivative | hold `func` tt | +0.201 | `u_chan_upper.u_tracker.store_write_data[3]` | `u_chan_upper.u_store.u_macro/din0[3]` |
| derivative | hold `func` ff | +0.099 | `u_split_upper.u_multiplier.high_partial[15]` | `u_chan_upper.u_angle.sums[1][19]/SCD` |
| derivative | setup `shift` ss | +15.284 | `scan_lockup_0_0` | `u_correlator.u_line.line[10][38]/SCD` |
| derivative | recovery `shift` ss | +10.312 | `rst_core_n` | `u_split_lower.narrow_i[13]/RESET_B` |
| derivative | hold `shift` ss | +0.428 | `u_chan_upper.u_tracker.store_write_data[3]` | `u_chan_upper.u_store.u_macro/din0[3]` |
| derivative | hold `shift` tt / ff | +0.201 / +0.099 | as `func` at tt and ff | |

## What is closed and what is open

Closed for both configurations: the RTL of every unit, each against a
bit-exact Python model in its own unit bench, the one-engine parts
(`SHARED` engine and `HOLD` splitter) included; the twelve runs of the
top-level bench, which reads `PENNON_FFT_ENGINES` for its expectations; the
clock gate check over the twelve runs and `reset_transform`, a core reset
in mid-transform (`make gate-check`: 33 of 33 for the block, 35 of 35 for
the derivative with its upper splitter's four gates forced); scan insertion
with eight chains and the shift simulation on the routed netlist; the
layout from synthesis through clock trees built in cells, spare cells,
routing, GDS, hand-off views and the ECO stage; timing in both modes at ss,
tt and ff; the insertion delay and skew of every clock, `clk_scan` in shift
included; the equivalence of each placed netlist with its RTL; the
project's checks of hold buffers, utilization, the four-state reset and the
spare list; the reset distribution with recovery and removal at every corner
([runs/reset_distribution.rst](runs/reset_distribution.rst)); and the
design review rows D1 to D6 (doc/design_review.rst).

On main since 1.4 (release 1.5, not released):

* Design review T1 to T6, the faults that top-level simulation and a
  reading of the 1.4 RTL found. Status requests are answered after a
  decoder reset alone (the drop until a decision header is gone); the
  channel units take the slip sum plus `WINDOW_ADVANCE`, so 12 to 15 decode
  right; a passing peak more than 16 samples from the period's reference
  starts a new acquisition period, or counts as failing while acquired, and
  a front-end reset restarts the acquisition; the correlator's pair energies
  are rounded up, so noise after the loss of the sidebands ends decode; the
  output port takes both resets on clock edges through synchronizers, and
  its decoder outputs change on `clk_dec` edges only. Each has a test that
  fails on 1.4: the model's self-test at `WINDOW_ADVANCE` 0 and 12 to 15,
  the bench's `reset_dec` run (requests after a decoder release), and unit
  cases of the correlator, control unit and output port. The twelve cases'
  expected words are regenerated from the corrected model.
* The clock report judges the late derated arrival at ss, and fails on an
  unparsed line, a missing SPEF or a tree with no sinks; its bad inputs
  still fail. The clock tree changes of
  [runs/insertion_delay_late.rst](runs/insertion_delay_late.rst) bring
  `clk_scan` under 3.5 ns in both configurations.
* The interface and integration pages state the input that the decisions
  assume, frame completion near reset edges, register bits outside a field,
  the `WINDOW_ADVANCE` range of each latency bound, stall lengths that
  always lose nothing, the `clk_fe` tolerance, the front-end reset's quiet
  time, and the state priority at a symbol end.

Closed in 1.4:

* Design review D2: `hold_count` starts at seven after a reset. The gate
  check fails on the 1.3 RTL in `reset_transform` and passes on a8d0bfe
  ([runs/reset_mid_transform.rst](runs/reset_mid_transform.rst)).
* Design review D4: the decoder mux pad loop takes back a move that leaves
  the output port gap further from zero by more than half the smallest
  step, and prints both corners.
* The derivative's channel gate stands beside the root and drives a trunk
  stage; its idle ratio at ss is 17.1% (17.7% in 1.3). Its `clk_fe` skew
  came from one front-end leaf 1.4 mm from the mux, and the front-end leaves
  are now padded (0.053 ns against 0.333 ns).
* Spares in both configurations, and the metal-only change stage: on the
  block's candidate a trial patch moved three nets onto spare inverter
  pairs, rerouted 12 nets on mcon to met3 with no cell added or moved, and
  its whole sign-off gave SIGNOFF PASS (31 checks, `frozen`, `equiv` and
  `record` among them); the same change with new cells fails `frozen`
  ([runs/metal_eco_trial.rst](runs/metal_eco_trial.rst)).
* `FLOORPLAN_ROOT_SHIFT` stops on a name that is no root gate; the tree
  script restores the constraints' case on `test_mode`; `make unit` writes
  only under `BUILD`; a unit test catches the mutant that leaves
  `u_frame.u_fe_reset_sync.q` without its reset.

Open:

* Release 1.5 is not signed off: the layouts of commit d0a1044 had no
  whole sign-off, release run, hand-off views check or reset report
  ([runs/layout_1_5.rst](runs/layout_1_5.rst)).
* Top-level bench runs for faults T2 to T4 (a hybrid signal with
  `WINDOW_ADVANCE` 13, the sidebands switched off and back, a front-end
  reset during the acquisition average, the fade in noise) are not in the
  bench; those faults are tested in the model's self-test and the units'
  benches only.
* After the port's hold was made to end at the fourth `clk_dec` edge after
  a release (T5, T6), a status request in the first frame taken after a
  core reset's release may meet `port_held` still high and be dropped, where
  release 1.4 answered it; the interface now says that it may be dropped.
  How often this happens was not measured, and the bench's `reset_core` run
  puts its requests at the release in the window where either outcome
  passes.
* A core reset still clears the channel units at once, so a word offered in
  that instant can reach the FIFO or not, at the end of a packet that is
  lost anyway (design review, after T6).
* The block's idle ratio at ss is 18.4% on the layout of the 1.5 sources
  and 18.1% (3.865 over 21.373 mW) on the 1.4 release layout, against
  18%. A trunk stage on its channel gate, the trunk on the
  default rule and a wider padding margin did not meet it, and the trunk
  buffers moved to the gates with one wire from the root mux met it (17.7%)
  but put `clk_core` at 4.05 ns against 3.5
  ([runs/layout_1_4.rst](runs/layout_1_4.rst)). An
  accumulator gate in both splitters (doc/power.rst) is the step that would
  take it back, and it is an RTL change.
* On the layout of the 1.5 sources the derivative's `clk_core` and
  `clk_scan` skew at ss is 0.660 ns against 0.6 ns, set by the front-end
  reset catch against the lower channel unit (0.542 ns on the 1.4 release
  layout).
* On the 1.4 release layouts `clk_scan` in shift reads 3.622 ns (block) and
  3.508 ns (derivative) late, against 3.5 ns.
* The sign-off command takes at most twelve bench runs, so
  `reset_transform` runs in `make gate-check` and not in the command's bench
  check (`signoff/pending`, a `tool:` row).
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
