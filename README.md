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

![Placed layout](runs/pennon_ofdm_placed.png)

The block is **not signed off**. The specification is in
[doc/specification.rst](doc/specification.rst), the port-level behaviour in
[doc/interface.rst](doc/interface.rst), and the open items in
[signoff/pending](signoff/pending).

## Targets and results

| Target | Limit | Result | From |
|---|---|---|---|
| Placed worst setup slack, `clk_core` at ss | within 5% of 12.215 ns | +0.55 ns (+0.76 ns on the second synthesis) | runs/first_placement.rst |
| Placed worst setup slack, `clk_dec`, `clk_fe` | within 5% of the period | +7.40 ns, +49.65 ns | runs/first_placement.rst |
| Decision latency, two FFT engines | 4,000 core cycles | 2,665 | `signoff run --only lock,design,bench`, commit e403612 |
| Synthesized cells | 114,000 (1.5 x 76,000) | 54,770 | second synthesis |
| Utilization (placed) | 45%, 3:2 | 43.9%, 2852 x 1901 um core | runs/first_placement.rst |
| Idle power, search over decode | 18% | 8.2% (estimate, synthesized netlist) | scripts/idle_power.py |
| Hold, skew, insertion, hold-buffer area, IR drop | see the specification | not measured yet | needs the routed layout |

## What is closed and what is open

Closed: the RTL of every unit, each against a bit-exact Python model in its
own unit bench; the twelve runs of the top-level bench, which pass in the
sign-off command's bench check; the flow through placement at the real clock with scan; the
equivalence of the placed netlist with the RTL; the early sign-off run on the
placed layout (lock, sdc, constrained, exceptions, taps).

Open: the clock trees, routing and GDS; the whole sign-off run; the
one-engine setting (`FFT_ENGINES` = 1), which is derived in
[doc/latency.rst](doc/latency.rst) but not built.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the model self-test and the check of the committed cases, the unit
benches, `signoff run --only lock,design,bench,mutants`, the flow through
placement with its floorplan and constraint checks, the equivalence check and
the early sign-off run on the placed layout. Other targets are listed by
`make help`.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the sky130hd platform and the sky130A PDK with its
SRAM macros, OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy, and the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and the
step that each runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, unit benches, SRAM simulation models |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases and bad inputs for the project's checks |
| `constraints/` | one SDC per mode, and the layout constraints |
| `flow/` | floorplan, power grid, scan, clock tree and routing scripts and settings |
| `scripts/` | unit-bench runners, table generators and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, unit pages, floorplan, latency, power, review |
| `runs/` | run records, report excerpts and layout pictures |
| `tools/` | tool-specific settings and scripts |
