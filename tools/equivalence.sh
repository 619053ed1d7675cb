#!/usr/bin/env bash
# Equivalence of a flow netlist with the RTL
#
# Usage: tools/equivalence.sh DATABASE WORK_FOLDER
# The checker refuses paths through links and inputs in its own folder, so
# the work folder is resolved and the inputs sit one folder below it.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd -P)
database=$(realpath "$1")
mkdir -p "$2"
work=$(realpath "$2")
slow_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
flow_build=$(realpath "${FLOW_BUILD:-$root/build/flow}")
views=$flow_build/views
stages=$flow_build/synth/stages
sram_libs=("$views"/sky130_sram_*.lib)
rtl=("$root"/rtl/*.sv)

rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work"

# Write the netlist of the database
echo "equivalence: writing the netlist of $database"
cat > in/write_netlist.tcl <<TCL
read_db $database
write_verilog $work/in/net_full.v
TCL
laypnr -exit in/write_netlist.tcl > in/write_netlist.log 2>&1

# Take the scan outputs off the netlist, since the RTL ties them low
python3 - "$work/in/net_full.v" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"output\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,", "", head)
open(sys.argv[2], "w").write(head + ");" + rest)
PY

# Write the reference from the RTL
echo "equivalence: writing the reference"
lib_flags=(--lib "$slow_lib")
for lib in "${sram_libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
define_flags=()
for define in ${SYNTH_DEFINES:-}; do
  define_flags+=(-D "$define")
done
gatesyn ref --top pennon_ofdm "${lib_flags[@]}" "${define_flags[@]}" --remove-port scan_out \
  --findings in/ref.findings -o in/ref.v "${rtl[@]}" > in/ref.log 2>&1

# Write the job
libs=$(printf "'%s', " "$slow_lib" "${sram_libs[@]}")
cat > job.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'pennon_ofdm'
verilog_design2_top: 'pennon_ofdm'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
control_rule: off
clock: ['clk_core', 'clk_dec', 'clk_fe', 'clk_scan']
constants: {scan_en: 0, test_mode: 0}
hints: ['$stages']
budget_wall_s: 1200
threads: 8
report_json: 'report.json'
log_file: 'equivalence.log'
YAML

# Prove
echo "equivalence: proving"
set +e
eqcheck --config job.yaml
status=$?
set -e
case $status in
  0) echo "equivalence: PASS" ;;
  1) echo "equivalence: FAIL, the netlist differs from the RTL" ;;
  2) echo "equivalence: FAIL, no answer within the budget" ;;
  *) echo "equivalence: FAIL, the check could not run (exit $status)" ;;
esac
exit $status
