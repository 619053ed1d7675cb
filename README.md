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

This is release 1.2 (tag `v1.2`), which clocks the two FFT branches only
for their engines' bursts and so cuts the decode-state power by a third.
The release run rebuilt the block from a clean checkout of commit
4a572d1, with the locked limits beside it, and ran the whole sign-off with
the release bars and the project's own checks. It gave SIGNOFF PASS with
30 checks, `lock` among them, and every own check passed
([runs/release_run_1_2.rst](runs/release_run_1_2.rst)). The
specification is in [doc/specification.rst](doc/specification.rst), the
port-level behaviour in [doc/interface.rst](doc/interface.rst), the power
plan and measurements in [doc/power.rst](doc/power.rst), the chip team's
notes in [doc/integration.rst](doc/integration.rst) and
[doc/handoff.rst](doc/handoff.rst), the release notes in
[doc/release_notes.rst](doc/release_notes.rst), the run records in
[runs/](runs/runs.rst). The pending list [signoff/pending](signoff/pending)
is empty, and what is still open is listed below. After the tag, main
mends the padding rules of the clock tree script that three readings of it
found (design review, "Clock tree flow of release 1.2"). The flow with them
builds the same layout but for the names of the cells made after a trial
pad, and a whole sign-off of it gave SIGNOFF PASS with the same figures
([runs/burst_gating.rst](runs/burst_gating.rst)), so the figures below
stand for main too.

## Targets and results

Figures are from the release run of 1.2 on commit 4a572d1
([runs/release_run_1_2.rst](runs/release_run_1_2.rst)). It built the same
routed layout as the whole sign-off with `--record` on commit 82bf275
([runs/burst_gating.rst](runs/burst_gating.rst)), and its sign-off figures
equal that record's.
Targets that the command does not judge come from the project's own scripts
(doc/measurements.rst). The decode and search power targets are release
1.2's job targets; the others are the specification's.

| Target | Limit | Result | From |
|---|---|---|---|
| Setup slack, ss, `func` / `shift` | 0 ns, 3% uncertainty, 5% OCV | +0.670 / +12.050 ns | sign-off, slack |
| Hold slack, `func`, ss / tt / ff | 0 ns, 50 ps uncertainty | +0.542 / +0.232 / +0.121 ns | sign-off, slack |
| Hold slack, `shift`, ss / tt / ff | 0 ns | +0.507 / +0.232 / +0.121 ns | sign-off, slack |
| Decision latency, two FFT engines | 4,000 core cycles | 2,665 | sign-off, bench `workload` |
| Decision latency, one FFT engine (RTL only) | 7,000 core cycles | 5,343 | `make one-engine`, run `workload` (runs/one_engine.rst) |
| Insertion delay at ss, `clk_core` / `clk_dec` | 3.5 ns | 2.929 to 3.311 / 2.848 to 2.908 ns | scripts/clock_report.py |
| Insertion delay at ss, `clk_fe` | 3.0 ns | 1.737 to 1.833 ns | scripts/clock_report.py |
| Insertion delay at ss, `clk_scan` in `shift` | 3.5 ns | 2.987 to 3.369 ns | scripts/clock_report.py |
| Insertion delay at tt and ff, every clock | 3.5 ns (`clk_fe` 3.0) | at most 1.846 ns | scripts/clock_report.py |
| Skew in each functional domain, ss | 0.6 ns | `clk_core` 0.381, `clk_dec` 0.059, `clk_fe` 0.096 ns | scripts/clock_report.py |
| Skew of `clk_scan` over the three trees in `shift`, ss / tt / ff | 0.6 ns | 0.381 / 0.223 / 0.162 ns | scripts/clock_report.py |
| Skew between `clk_core` and `clk_dec` at the output port, ss | 0.6 ns | 0.459 ns | scripts/clock_report.py |
| SRAM read data held past the capture edge | above 0 | 0.814 ns or more at every corner | scripts/clock_report.py |
| Clock-pin slew at tt | 150 ps (136 ps, job target) | 134.5 ps | sign-off, clocks |
| Hold buffers | 8% of standard-cell area | 0.12% (163 cells, 826 um2) | scripts/hold_buffers.py |
| Decode-state standard-cell power, tt | 30.0 mW (job target) | 26.598 mW (40.280 mW in 1.1) | scripts/idle_power.py |
| Search-state standard-cell power, tt | 4.445 mW (job target) | 4.295 mW | scripts/idle_power.py |
| Idle power, search over decode, tt / ss | 18% | 16.1% / 17.7% (3.870 mW over 21.834 mW at ss) | scripts/idle_power.py |
| Clock cells' power, search / decode, tt | | 2.053 / 10.457 mW (2.196 / 16.666 mW in 1.1) | scripts/idle_power.py |
| Workload power, tt, SRAMs' assumed power included | | 45.83 mW (61.15 mW in 1.1) | sign-off, power |
| Static IR drop per rail | 2% | 0.023% (4 mW and 2.5 mW per macro assumed) | sign-off, ir |
| Utilization, aspect | 45%, 3:2 | 45.9%, 2852 x 1901 um core | scripts/check_routed.py |
| Outline | 5,680,000 um2 | 5,548,960 um2 | sign-off, goals |
| Signals on met1 to met4, grid on met4 and met5 | | no signal on met5 | sign-off, routing |
| DRC, LVS | clean | 0 markers, clean | sign-off, drc and lvs |
| Cells | 114,000 synthesized (1.5 x 76,000) | 55,415 synthesized, 60,369 placed | sign-off, size and placement |
| Coverage, mutants | 90%, 85% and 70% | 98.2% lines, 97.7% branches; 86.7% and 95.0% | sign-off, coverage and mutants |

The insertion delays are midway arrivals between the early and late 5%
derates; the late arrival reads about 5% more. Figures that rest on the SRAM
models are estimates: the macros have only a typical timing view, and their
power is an assumed figure. The power figures are standard cells only,
from the workload's search and decode windows of one symbol each, on the
routed netlist with the sign-off's parasitics.

## What is closed and what is open

Closed: the RTL of every unit, each against a bit-exact Python model in its
own unit bench; the twelve runs of the top-level bench, which is locked;
burst gating of the two FFT branches, with a gate check in simulation that
shows no register behind a closed FFT gate needed that edge (`make
gate-check`, doc/verification.rst) and the review of the change
(doc/design_review.rst); scan insertion with eight chains and the shift
simulation on the routed netlist; the layout from synthesis through clock
trees built in cells, routing, GDS, hand-off views and the ECO stage;
timing in both modes at ss, tt and ff; the insertion delay and skew of
every clock, `clk_scan` in shift included; the clock-pin slew back under
136 ps, from a span bound on the leaves; the flow's measurement and padding
of the decoder's scan branch (design review K3); the project's checks of
hold buffers, idle power at tt and ss, utilization and the four-state
reset; the one-engine setting of design review R6, simulated with its own
make target; unit tests that fail on four of the five mutants that the
bench leaves alive.

Open:

* The idle ratio at ss is 17.7%, 0.3 points inside the 18% limit, and at
  tt 16.1%. A later cut in decode power needs a cut in search power first
  (doc/power.rst).
* The channel and canceller branches keep their decode-state enables. The
  units compute for a few percent of each symbol, but gating them too
  would take the idle ratio to about 43% (synthesized netlist), so the
  18% limit forbids it while the search power stays as it is.
* `clk_scan` leaves 0.13 ns of the 3.5 ns insertion limit at ss, and
  `clk_core` 0.19 ns. Both are checked at every corner by `make checks`.
* The clock report lists three "no sinks" branches, `u_gate_fft0._03_`,
  `u_gate_fft0._04_` and `u_gate_fft1._02_`: they are the cells of the
  enable's AND, which synthesis names under the gates' instances, not clock
  branches.
* The clock tree script reads the core's latest scan arrival 0.2 ns apart
  where it sets the front end's scan target and where it sets the
  decoder's, and the cause was not found (design review F6). The routed
  scan skew is set by the core tree's own spread, inside which both
  branches lie.
* The decoder's mux pads are measured before they are legalized, about
  0.02 ns off their legalized delay (design review F11). The last fix of
  those pads had no independent reader.
* The one-engine setting (`FFT_ENGINES` = 1) is built in the RTL and
  simulated by `make one-engine` (runs/one_engine.rst), but not laid out, so
  its timing and power are unmeasured.
* The upper channel unit's `steep` flag mutant survives every test
  (doc/verification.rst), and the sign-off command, which counts only the
  top-level bench, still lists all five survivors.
* The bench's twelve runs took 58 s together in the whole sign-off with
  `--record`, 91 s in the release run and 83 s in the sign-off of main's
  layout, against the 40 s that the sign-off command aims at. This is a
  note of the command, not a failed check.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the model self-test and the check of the committed cases, the unit
benches, the bench with one FFT engine (`make one-engine`), the clock gate
check (`make gate-check`), `signoff run
--only lock,design,bench,mutants,coverage`, the flow
through placement with its floorplan and constraint checks, the equivalence
check of the placed netlist against the RTL, and `signoff run --early` on the
placed layout. `make signoff` rebuilds the layout through the ECO and the
hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode in
`build/flow/views`), runs the whole sign-off and then the project's own
checks. Other targets are listed by `make help`.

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
