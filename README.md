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

The sign-off command passes, but the block is **not signed off**: the clock
insertion delay target is missed (see below). The specification is in [doc/specification.rst](doc/specification.rst),
the port-level behaviour in [doc/interface.rst](doc/interface.rst), what the
chip needs in the [integration notes](doc/integration.rst) and the
[hand-off page](doc/handoff.rst), the run
records in [runs/](runs/runs.rst) and the open items in
[signoff/pending](signoff/pending).

## Targets and results

Figures are from the layout rebuilt at commit f669653 and the whole
sign-off run on it, which gave **SIGNOFF PASS** (runs/third_signoff.rst,
runs/signoff.csv). Its two-engine netlist is the same as that of commit
32a8cf1, whose sign-off (runs/second_signoff.rst) gave the same figures. Targets that the command does not judge come from the
project's own scripts (runs/own_checks.rst, doc/measurements.rst).

| Target | Limit | Result | From |
|---|---|---|---|
| Setup slack, ss, `func` / `shift` | 0 ns, 3% uncertainty, 5% OCV | +0.988 / +15.434 ns | sign-off, slack |
| Hold slack, `func`, ss / tt / ff | 0 ns, 50 ps uncertainty | +0.567 / +0.257 / +0.119 ns | sign-off, slack |
| Hold slack, `shift`, ss / tt / ff | 0 ns | +0.370 / +0.166 / +0.092 ns | sign-off, slack |
| Decision latency, two FFT engines | 4,000 core cycles | 2,665 | sign-off, bench `workload` |
| Decision latency, one FFT engine (RTL only) | 7,000 core cycles | 5,343 | `make one-engine`, run `workload` (runs/one_engine.rst) |
| Skew in each domain, ss | 0.6 ns | `clk_core` 0.212, `clk_dec` 0.009, `clk_fe` 0.067 ns | scripts/clock_report.py |
| Skew between `clk_core` and `clk_dec` at the output port, ss | 0.6 ns | 0.121 ns | scripts/clock_report.py |
| Insertion delay at ss, `clk_core` / `clk_dec` | 3.5 ns | **4.51 to 4.72 / 4.63 to 4.64 ns, missed** | scripts/clock_report.py |
| Insertion delay at ss, `clk_fe` | 3.0 ns | 2.60 to 2.67 ns | scripts/clock_report.py |
| Insertion delay at tt and ff, every clock | 3.5 ns (`clk_fe` 3.0) | at most 2.61 ns | scripts/clock_report.py |
| SRAM read data held past the capture edge | above 0 | 0.81 ns or more at every corner | scripts/clock_report.py |
| Hold buffers | 8% of standard-cell area | 0.19% (246 cells) | scripts/hold_buffers.py |
| Idle power, search over decode | 18% | 11.8% (4.60 mW over 38.92 mW, routed netlist, tt parasitics) | scripts/idle_power.py |
| Static IR drop per rail | 2% | 0.023% (4 mW and 2.5 mW per macro assumed) | sign-off, ir |
| Utilization, aspect | 45%, 3:2 | 46.0%, 2852 x 1901 um core | scripts/check_routed.py |
| Signals on met1 to met4, grid on met4 and met5 | | no signal on met5 | sign-off, routing |
| DRC, LVS | clean | 0 markers, clean | sign-off, drc and lvs |
| Cells | 114,000 synthesized (1.5 x 76,000) | 55,362 synthesized, 60,205 placed | sign-off, size and placement |
| Coverage, mutants | 90%, 85% and 70% | 98.2% lines, 97.8% branches; 86.7% and 95.0% | sign-off, coverage and mutants |

Figures that rest on the SRAM models are estimates: the macros have only a
typical timing view, and their power is an assumed figure.

## What is closed and what is open

Closed: the RTL of every unit, each against a bit-exact Python model in its
own unit bench; the twelve runs of the top-level bench; scan insertion with
eight chains and the shift simulation on the routed netlist; the layout from
synthesis through clock trees, routing, GDS, hand-off views and the ECO
stage; timing in both modes at ss, tt and ff; the project's checks of skew,
hold buffers, idle power, utilization and the four-state reset; the
one-engine setting of design review R6, simulated with its own make target.
The RTL is frozen again after that change, which left the two-engine netlist
as it was.

Open:

* Clock insertion delay of the core and decoder trees is about 4.6 ns at ss
  against 3.5 ns. Three attempts (runs/first_clock_tree.rst,
  runs/insertion_delay.rst) left it at 4.1 to 4.3 ns at best. It is listed in
  signoff/pending with its cause.
* The one-engine setting (`FFT_ENGINES` = 1) is built in the RTL and
  simulated by `make one-engine` (runs/one_engine.rst), but not laid out, so
  its timing and power are unmeasured.
* The bench's twelve runs take 77 to 90 s of processor time together since
  commit 4d55621, down from 128 to 163 s (run record
  [Bench time](runs/bench_time.rst)), against the 40 s that the sign-off
  command aims at. This is a note of the command, not a failed check.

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
NumPy, and the synthesis, place-and-route, simulation and equivalence tools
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
