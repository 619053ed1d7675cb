Measurements
============

Several targets of the specification are not judged by the sign-off command.
The scripts below measure them on the block's own databases and netlists.
Each prints its progress and its figures as it runs, ends with a line
``N passed, M failed``, and exits non-zero when a figure misses its limit. A
missing file, report section or tool counts as a failure, so a script that
cannot run never passes.

.. list-table::
   :header-rows: 1

   * - Script
     - Measures
     - Limit
     - Reads
   * - ``scripts/clock_report.py``
     - skew in each clock domain and between ``clk_core`` and ``clk_dec``
       registers that exchange data, insertion delay as the late derated
       arrival, SRAM read-data margin, and ``clk_scan`` over all three trees
       in shift
     - 0.6 ns skew, 3.5 ns insertion (``clk_fe`` 3.0 ns), margin above 0, at
       every corner
     - routed DEF, SPEF per corner
   * - ``scripts/hold_buffers.py``
     - hold-buffer area over standard-cell area, worst hold slack per mode
       and corner
     - 8%, slack at least 0
     - final DEF, layout logs, sign-off timing reports
   * - ``scripts/idle_power.py``
     - standard-cell power in the search window over that in the decode
       window, flip-flops behind each clock branch
     - 18%
     - synthesized or routed netlist, workload run of the testbench
   * - ``scripts/xprop_check.py``
     - unknown values on ``dec_valid``, ``dec_last`` and ``scan_out`` after
       reset
     - none
     - RTL
   * - ``scripts/check_routed.py``
     - utilization, aspect ratio and pin sides
     - 45% +- 2 points, 3:2 within 1%, pins as the floorplan places them
     - routed DEF

The timing and power sessions run the executable named by ``OPENROAD_EXE``,
which the tool include of the Makefile sets, or ``openroad`` when it is
unset. Simulations go through ``tools/simulate.sh``. ``tools/README.rst``
says which tool runs each step. Every script takes ``--help``, and paths
default to the build folder, so from the repository root you can run each
one without arguments once the flow and sign-off have run.

Clock report
------------

::

   python3 scripts/clock_report.py
   python3 scripts/clock_report.py --corner ff_n40C_1v95 --def build/flow/final/pennon_ofdm.def

For each corner the script starts two timing sessions
(``scripts/clock_report.tcl``) that read the platform LEFs, the routed DEF,
the corner's cell Liberty and the SRAM Liberty, one with the functional
constraints and one with the shift constraints, with clocks propagated.
``--mode func`` or ``--mode shift`` runs one of them. It reads the SPEF of the corner that sign-off
extracted (``build/signoff/pennon_ofdm/parasitics/CORNER.spef``), and a
missing SPEF fails the session. With ``--estimate`` it estimates parasitics
from the placement with the platform's RC values instead and says so, and
you must treat the figures as estimates. The SRAM macros have a typical view only, which is used at every
corner, so every figure that passes through a macro is an estimate.

The constraints derate every cell and net by 5% early and late. The
insertion delay is judged on the late arrival of the rising source edge,
which is the figure that setup at ss sees, and the script prints the early
arrival at the same pin beside it. Skew is taken on the midpoint of the
early and late arrival of each pin, so the derates do not widen the spread.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
   * - skew of a domain
     - latest minus earliest arrival over the register clock pins of the
       clock, SRAM clock pins included and clock gates left out. The
       ``clk_core`` figure covers the always-on branch and the four gated
       branches, which are also printed one by one.
   * - ``clk_core`` to ``clk_dec`` skew
     - the same spread over the ``clk_dec`` registers that have a
       ``clk_core`` register in their fan-in or fan-out, and those
       ``clk_core`` registers
   * - insertion delay
     - late arrival of the clock from its port at the latest register clock
       pin, with the 5% late derate
   * - SRAM read-data margin
     - for the worst read-data capture register of each wrapper: early
       arrival at the macro's ``clk0`` + 1 ns x 0.95 - (late arrival at the
       capture register + its library hold time). The macro keeps its read
       data for 1 ns after its next rising edge, taken with a 5% derate.

In shift ``clk_scan`` is the only clock, and it reaches every register
through the root muxes. Its skew is taken over all its register and SRAM
clock pins in the core, decoder and front-end trees together, and its
insertion delay is held to 3.5 ns. The script prints the late span of each
tree and the cells, with their late output arrivals, from the port to the
latest and the earliest register.

Capture registers are the registers in the fan-out of the macro's
``dout0`` pins. Root gates are the cells that match the instance pattern
``u_clk_rst.u_gate_*`` (``--root-gates``) and take ``clk_core`` at an input.
The enable logic in the gate wrappers takes no clock, so it is listed as
such and left out of the branches. A root gate with no sink behind it
fails, and so does a pattern that matches no clocked cell. To see it fail,
cut a gate's clock arc::

   python3 scripts/clock_report.py --corner ss_100C_1v60 --mode func --extra-sdc tests/cases/clock_report_bad/closed_gate.sdc

To see the script fail, add late clock sources::

   python3 scripts/clock_report.py --extra-sdc tests/cases/clock_report_bad/late_sources.sdc

``clk_fe`` then misses its insertion limit and the ``clk_core`` to
``clk_dec`` skew misses its limit. The layout of release 1.0 fails the
``clk_scan`` checks at ss (run record ``runs/scan_clock.rst``), and the
layouts of release 1.4 fail the ``clk_scan`` insertion delay once it is
judged late (run record *Insertion delay judged late*).

A session whose log lacks a section, or holds a result line that does not
parse, fails too. ``--from-logs FOLDER`` judges saved session logs instead
of timing a layout. The logs in ``tests/cases/clock_report_bad/logs`` lack
the front-end tree in shift and give ``clk_dec`` in the older midway form::

   python3 scripts/clock_report.py --corner ss_100C_1v60 --from-logs tests/cases/clock_report_bad/logs

It fails on the missing tree, on the line that does not parse and on the
``clk_dec`` figures that are then missing. The logs come from the block's
layout of release 1.4, so its ``clk_scan`` insertion delay of 3.622 ns
fails as well. A SPEF that is not there fails each session before it
starts::

   python3 scripts/clock_report.py --spef 'build/none/{corner}.spef'

Hold buffers
------------

::

   python3 scripts/hold_buffers.py

Hold repair names each buffer that it inserts ``holdN`` and logs how many it
inserted in each round (message ``RSZ-0032``). The script counts the
instances named ``holdN`` in the final DEF and compares the count with the
sum of those log lines, so that a later step that removes or renames hold
buffers makes the check fail rather than pass quietly. Hold-buffer area is
their LEF area over the area of every standard cell, without fill, decap
and tap cells.

The worst hold slack comes from the sign-off timing reports
(``timing/MODE/CORNER/hold.rpt``, which also hold removal checks) for every
mode that sign-off timed, and must be at least 0 at every corner. Where
``report.json`` is present, its figure is printed beside it.

The bad input in ``tests/cases/hold_buffers_bad`` fails all three kinds of
check::

   python3 scripts/hold_buffers.py --def tests/cases/hold_buffers_bad/final.def \
     --logs tests/cases/hold_buffers_bad/logs --signoff tests/cases/hold_buffers_bad/signoff

Reset distribution
------------------

::

   make reset-report [CONFIG=pennon_ofdm_one_engine]

``scripts/reset_report.py`` follows the core, front-end and decoder resets
from the last flop of each synchronizer through buffers, inverters and the
test-mode bypass mux to the ``RESET_B`` and ``SET_B`` pins, and prints the
cells by type, the depth in levels and the worst recovery and removal slack
with its end point. Each corner is timed in a session of its own in each
mode (``scripts/reset_report.tcl``) on the routed DEF with the sign-off
SPEF, and a negative slack, or a pin left untimed in ``func``, fails. In
``shift`` no removal check exists, because the constraints hold the resets
steady. Design and timing repair name their cells alike, so each cell is
given to a repair by the stage DEF in which it first appears and the repairs
that the stage's logs show. Where the clock tree stage's hold repair left
cells on a tree, the script times that stage's DEF again with its written
constraints and estimated wires, with and without those cells, to show which
check asked for them. A missing file, session or report section, or a result
line that does not parse, fails. To see it fail, you can cut the core
synchronizer out of a layout, or point the script at missing parasitics::

   python3 tests/cases/reset_report_bad/cut_synchronizer.py build/flow/eco/pennon_ofdm.def build/reset_bad/pennon_ofdm.def
   python3 scripts/reset_report.py --def build/reset_bad/pennon_ofdm.def --out build/reset_bad/reset
   python3 scripts/reset_report.py --spef 'build/reset_bad/{corner}.spef' --out build/reset_bad/reset

The first run fails on ``core synchronizer`` and the second on each missing
SPEF. The figures of releases 1.3 and 1.4 are in ``runs/reset_distribution.rst``.

Idle power
----------

::

   python3 scripts/idle_power.py
   python3 scripts/idle_power.py --netlist build/flow/final/pennon_ofdm.v --spef SPEF

The script runs the testbench's workload (``+test=workload``) on the
netlist and reads the search and decode windows from its
``FIGURE search_start_ns``, ``search_end_ns``, ``decode_start_ns`` and
``decode_end_ns`` lines. It then runs the workload once for each window
under a harness top (``power_window``) that dumps the netlist's nets to a
VCD from the window's start, and stops the run at its end. Each window is
cut to one symbol (``--window-ns``), which holds one FFT and channel burst,
to keep the VCD small. A counter written in C (``scripts/vcd_activity.c``),
which the script compiles with ``gcc -O2`` into its work folder at each run,
reads the VCD once and writes the toggle rate and high time of every bit. It
fails on any line that it cannot read, and a missing compiler or a failed
count fails the window. The power session (``scripts/idle_power.tcl``) reads
the typical-corner Liberty, annotates that activity and reports power. The SRAM
macros are left out of both windows, because their power is an assumed
4 mW and 2.5 mW, so the ratio is standard-cell power only.

The same session counts the flip-flops behind each clock branch of
``clk_core``: each root gate, the local gates of the always-on branch, and
those clocked on every cycle. The specification budgets the last group at
about 20% of the flip-flops behind the root gates.

The session also breaks each window's power down. It walks every clock from
its port through the root muxes, buffers and gates to the register and SRAM
clock pins, and puts each cell's own power into one group of class (port
buffer, root mux, trunk, gate, pad cell, stage buffer, leaf buffer,
flip-flop, logic, macro), unit and clock branch. The script prints the
groups as tables, writes them to ``power_breakdown.csv`` in its work folder,
and fails the window's breakdown if the groups do not add up to the report's
standard-cell power, and with the macros to its total, within 0.1%.
``--activity SEARCH DECODE`` takes the activity files of an earlier run and
skips the simulations, so a breakdown takes seconds.

With ``--slow-spef`` the script measures both windows again from the same
activity with the slow corner's Liberty (ss, 1.60 V, 100 C) and that
corner's parasitics, and judges that ratio too. Leakage, about 0.5 mW of
standard cells at ss against almost none at tt, adds to both windows. The
SRAM views are typical only and stay out of both ratios. ``make checks``
passes the typical and slow parasitics of the sign-off run.

``--windows-ns`` sets the four window edges by hand and skips the first
workload run. To see the script fail, give both windows the same search
interval, for which the ratio is 100%::

   python3 scripts/idle_power.py --windows-ns 100000 150000 100000 150000

Unknown outputs after reset
---------------------------

::

   python3 scripts/xprop_check.py

The script writes a harness that instantiates ``pennon_ofdm`` with the
clocks running at their periods (``clk_dec`` rising with every second
``clk_core`` edge), every reset asserted for 500 ns, and every input driven
to a defined value. The front end sends frames of sixteen beats. After the
resets are released, ``dec_valid``, ``dec_last`` and ``scan_out`` are
sampled on both edges of ``clk_dec`` for 6,000 core cycles
(``--cycles``), and any unknown value (``x`` or ``z``) fails.

To see it fail, drive an input unknown::

   python3 scripts/xprop_check.py --unknown-input dec_ready

Note that ``--undriven-reset`` does not make it fail on the RTL. A reset
left floating reaches the synchronizers as ``x``, and the RTL's ``if``
statements take the ``x`` as released, which hides the fault. Only a
netlist run would show it.

Routed floorplan
----------------

::

   python3 scripts/check_routed.py

The script reads the routed DEF with the readers of
``scripts/check_floorplan.py``, which holds the placed design to the same
targets in CI. Utilization is standard cells with taps (no fill or decap)
plus macros over the core area given by the rows, within 2 points of 45%,
because the core was sized from the projected routed area and is corrected
once after the first routed run. The core must be 3:2 within 1%. The front
end's pins must be on the west edge, the decoder's on the east edge, and
clocks, resets and test pins on the south edge, with ``clk_fe`` and
``rst_fe_n`` west of the lower macro row and ``clk_dec`` and ``rst_dec_n``
east of it.

The bad input in ``tests/cases/check_routed_bad`` fails every check::

   python3 scripts/check_routed.py --def tests/cases/check_routed_bad/routed.def

Layout comparison
-----------------

::

   make compare-def REFERENCE=DEF [CANDIDATE=DEF]
   make compare-release RELEASE=v1.2

``scripts/compare_def.py`` matches every cell of two routed DEFs by its
master, place and orientation, whatever its name, and every net by its pins,
under the matched names, and its wires. A layout that differs only in the
names of cells that the flow created therefore passes, and the script says
how many cells changed name. ``make compare-release``
builds a tagged release's layout from ``git archive`` in
``build/release/TAG`` and compares the current configuration's routed DEF
with it. The check fails on any cell without a match, and names the first
ones with their places in both layouts.

The bad input in ``tests/cases/compare_def_bad`` holds a reference, a copy
with one inverter moved by 0.46 um, which fails the cell match, and a copy
with one cell renamed, which passes with one cell under another name::

   make compare-def REFERENCE=tests/cases/compare_def_bad/reference.def CANDIDATE=tests/cases/compare_def_bad/moved.def
