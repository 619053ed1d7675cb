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

This is release 1.1 (tag `v1.1`). The release run rebuilt the block from a
clean checkout of commit ffba592, with the locked limits beside it, and ran
the whole sign-off with the release bars and the project's own checks:
**SIGNOFF PASS** with nothing open, `lock` included, and every own check
passed, `clk_scan`'s insertion delay and skew in shift among them. The block
is signed off at every target of the specification. The specification is in
[doc/specification.rst](doc/specification.rst), the port-level behaviour in
[doc/interface.rst](doc/interface.rst), the chip team's notes in
[doc/integration.rst](doc/integration.rst) and
[doc/handoff.rst](doc/handoff.rst), the release notes in
[doc/release_notes.rst](doc/release_notes.rst), the run records in
[runs/](runs/runs.rst). The pending list [signoff/pending](signoff/pending) is
empty, and what is still open is listed below.

## Targets and results

Figures are from the release run of 1.1 on commit ffba592
([runs/release_run_1_1.rst](runs/release_run_1_1.rst)); the whole sign-off
that recorded runs/signoff.csv judged the same routed DEF and gave the same
figures. Targets that the command does not judge come from the project's
own scripts (doc/measurements.rst).

| Target | Limit | Result | From |
|---|---|---|---|
| Setup slack, ss, `func` / `shift` | 0 ns, 3% uncertainty, 5% OCV | +0.814 / +9.291 ns | sign-off, slack |
| Hold slack, `func`, ss / tt / ff | 0 ns, 50 ps uncertainty | +0.415 / +0.205 / +0.102 ns | sign-off, slack |
| Hold slack, `shift`, ss / tt / ff | 0 ns | +0.432 / +0.201 / +0.101 ns | sign-off, slack |
| Decision latency, two FFT engines | 4,000 core cycles | 2,665 | sign-off, bench `workload` |
| Decision latency, one FFT engine (RTL only) | 7,000 core cycles | 5,343 | `make one-engine`, run `workload` (runs/one_engine.rst) |
| Insertion delay at ss, `clk_core` / `clk_dec` | 3.5 ns | 3.049 to 3.384 / 2.907 to 3.095 ns | scripts/clock_report.py |
| Insertion delay at ss, `clk_fe` | 3.0 ns | 1.812 to 2.005 ns | scripts/clock_report.py |
| Insertion delay at ss, `clk_scan` in `shift` | 3.5 ns | 3.107 to 3.441 ns | scripts/clock_report.py |
| Insertion delay at tt and ff, every clock | 3.5 ns (`clk_fe` 3.0) | at most 1.885 ns | scripts/clock_report.py |
| Skew in each functional domain, ss | 0.6 ns | `clk_core` 0.335, `clk_dec` 0.189, `clk_fe` 0.194 ns | scripts/clock_report.py |
| Skew of `clk_scan` over the three trees in `shift`, ss / tt / ff | 0.6 ns | 0.335 / 0.198 / 0.138 ns | scripts/clock_report.py |
| Skew between `clk_core` and `clk_dec` at the output port, ss | 0.6 ns | 0.369 ns | scripts/clock_report.py |
| SRAM read data held past the capture edge | above 0 | 0.830 ns or more at every corner | scripts/clock_report.py |
| Clock-pin slew at tt | 150 ps | 143 ps | sign-off, clocks |
| Hold buffers | 8% of standard-cell area | 0.11% (165 cells, 798 um2) | scripts/hold_buffers.py |
| Idle power, search over decode | 18% | 11.0% (4.445 mW over 40.280 mW, routed netlist, tt parasitics) | scripts/idle_power.py |
| Static IR drop per rail | 2% | 0.023% (4 mW and 2.5 mW per macro assumed) | sign-off, ir |
| Utilization, aspect | 45%, 3:2 | 46.1%, 2852 x 1901 um core | scripts/check_routed.py |
| Outline | 5,680,000 um2 | 5,548,960 um2 | sign-off, goals |
| Signals on met1 to met4, grid on met4 and met5 | | no signal on met5 | sign-off, routing |
| DRC, LVS | clean | 0 markers, clean | sign-off, drc and lvs |
| Cells | 114,000 synthesized (1.5 x 76,000) | 55,362 synthesized, 60,194 placed | sign-off, size and placement |
| Coverage, mutants | 90%, 85% and 70% | 98.2% lines, 97.8% branches; 86.7% and 95.0% | sign-off, coverage and mutants |

The insertion delays are midway arrivals between the early and late 5%
derates; the late arrival reads about 5% more. Figures that rest on the SRAM
models are estimates: the macros have only a typical timing view, and their
power is an assumed figure.

## What is closed and what is open

Closed: the RTL of every unit, each against a bit-exact Python model in its
own unit bench; the twelve runs of the top-level bench; scan insertion with
eight chains and the shift simulation on the routed netlist; the layout from
synthesis through clock trees built in cells, routing, GDS, hand-off views
and the ECO stage; timing in both modes at ss, tt and ff; the insertion
delay and skew of every clock, `clk_scan` in shift included
(runs/scan_clock.rst); the project's checks of hold buffers, idle power,
utilization and the four-state reset; the one-engine setting of design
review R6, simulated with its own make target; unit tests that fail on four
of the five mutants that the bench leaves alive.

Open:

* The clock-pin slew at tt is 143 ps against 136 ps in release 1.0 (limit
  150 ps). The worst pin, `u_select.use_canceller`, sits on an always-on
  leaf of four registers spread over about 0.6 mm, whose wire capacitance
  rose 6% when the scan clock's cells changed the routing. Extraction of
  one layout repeats exactly (three sign-off runs of this layout wrote the
  same SPEF and read 143.4 ps), so this growth is the layout's, not noise.
* `clk_scan` leaves 0.06 ns of the 3.5 ns insertion limit at ss, and the
  decoder's scan branch, which no step of the flow sizes, 0.08 ns (design
  review K3). The routed figure is checked at every corner by `make checks`.
* The one-engine setting (`FFT_ENGINES` = 1) is built in the RTL and
  simulated by `make one-engine` (runs/one_engine.rst), but not laid out, so
  its timing and power are unmeasured.
* The upper channel unit's `steep` flag mutant survives every test
  (doc/verification.rst), and the sign-off command, which counts only the
  top-level bench, still lists all five survivors.
* The bench's twelve runs take 77 to 90 s of processor time together
  (run record [Bench time](runs/bench_time.rst)), and 79 to 94 s in the two
  whole sign-offs of 1.1, against the 40 s that the sign-off command aims at. This is
  a note of the command, not a failed check.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the model self-test and the check of the committed cases, the unit
benches, the bench with one FFT engine (`make one-engine`), `signoff run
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
