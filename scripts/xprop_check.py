#!/usr/bin/env python3
"""Unknown control outputs after reset"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUTPUTS = ["dec_valid", "dec_last", "scan_out"]
RESETS = {"core": "rst_core_n", "dec": "rst_dec_n", "fe": "rst_fe_n"}
INPUTS = ["fe_data", "fe_strobe", "dec_ready", "test_mode", "scan_en", "scan_in"]

HARNESS = """\
// Four-state reset harness

`timescale 1ns / 1ps

module xprop_harness;

  logic       clk_core = 1'b0;
  logic       clk_dec = 1'b0;
  logic       clk_fe = 1'b0;
  logic       clk_scan = 1'b0;
  logic       rst_core_n = 1'b0;
  logic       rst_dec_n = 1'b0;
  logic       rst_fe_n = 1'b0;
  logic [3:0] fe_data = 4'h0;
  logic       fe_strobe = 1'b0;
  logic       dec_ready = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [31:0] dec_data;
  wire        dec_valid;
  wire        dec_last;
  wire [7:0]  scan_out;
  logic       checking = 1'b0;
  int         unknown_count[3];
  int         beat = 0;

  pennon_ofdm dut (
    .clk_core   (clk_core),
    .clk_dec    (clk_dec),
    .clk_fe     (clk_fe),
    .clk_scan   (clk_scan),
    .rst_core_n ({rst_core}),
    .rst_dec_n  ({rst_dec}),
    .rst_fe_n   ({rst_fe}),
    .fe_data    ({fe_data}),
    .fe_strobe  ({fe_strobe}),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .dec_last   (dec_last),
    .dec_ready  ({dec_ready}),
    .test_mode  ({test_mode}),
    .scan_en    ({scan_en}),
    .scan_in    ({scan_in}),
    .scan_out   (scan_out)
  );

  // Run the clocks, clk_dec rising with every second clk_core edge
  always #6.1075 clk_core = ~clk_core;
  always #12.215 clk_dec = ~clk_dec;
  always #41.98 clk_fe = ~clk_fe;
  always #20.0 clk_scan = ~clk_scan;

  // Send frames of sixteen beats with a changing sample
  always @(negedge clk_fe) begin
    fe_strobe <= (beat == 0);
    fe_data <= 4'(beat * 5 + 3);
    beat <= (beat == 15) ? 0 : beat + 1;
  end

  // Check the control outputs on both clock edges that read them
  always @(posedge clk_dec or negedge clk_dec) begin
    if (checking) begin
      if ($isunknown(dec_valid)) unknown_count[0]++;
      if ($isunknown(dec_last)) unknown_count[1]++;
      if ($isunknown(scan_out)) unknown_count[2]++;
      if ($isunknown({{dec_valid, dec_last, scan_out}}) && unknown_count[0] + unknown_count[1] + unknown_count[2] < 6) begin
        $display("XPROP unknown at %0.3f us: dec_valid %b dec_last %b scan_out %b", $realtime / 1000.0, dec_valid, dec_last, scan_out);
      end
    end
  end

  initial begin
    // Hold every reset over several periods of the slowest clock
    #({reset_ns});
    @(negedge clk_fe);
    rst_fe_n = 1'b1;
    @(negedge clk_dec);
    rst_dec_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    checking = 1'b1;
    $display("XPROP resets released at %0.3f us", $realtime / 1000.0);

    // Run the core cycles, reporting progress
    for (int step = 1; step <= 4; step++) begin
      repeat ({cycles} / 4) @(posedge clk_core);
      $display("XPROP %0d of {cycles} core cycles at %0.3f us", step * ({cycles} / 4), $realtime / 1000.0);
    end
    $display("XPROP count dec_valid %0d", unknown_count[0]);
    $display("XPROP count dec_last %0d", unknown_count[1]);
    $display("XPROP count scan_out %0d", unknown_count[2]);
    $display("XPROP done");
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cycles", type=int, default=6000, help="core cycles after reset")
    parser.add_argument("--undriven-reset", choices=sorted(RESETS), help="leave this reset undriven (fault run)")
    parser.add_argument("--unknown-input", choices=INPUTS, help="drive this input unknown (fault run)")
    parser.add_argument("--out", default="build/measure/xprop", help="work folder")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a define of the configuration, such as PENNON_FFT_ENGINES=1 (repeat)")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    results = []

    def check(name, passed, detail):
        results.append(passed)
        print(f"xprop_check: {name}: {'pass' if passed else 'FAIL'} ({detail})", flush=True)

    def finish():
        passed = sum(results)
        print(f"{passed} passed, {len(results) - passed} failed", flush=True)
        return 1 if len(results) > passed else 0

    # Write the harness
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    fields = {name: name for name in INPUTS}
    fields.update(rst_core="rst_core_n", rst_dec="rst_dec_n", rst_fe="rst_fe_n")
    if arguments.undriven_reset:
        fields[RESETS[arguments.undriven_reset].replace("_n", "")] = "1'bz"
        print(f"xprop_check: fault run, {RESETS[arguments.undriven_reset]} left undriven", flush=True)
    if arguments.unknown_input:
        fields[arguments.unknown_input] = "'x"
        print(f"xprop_check: fault run, {arguments.unknown_input} driven unknown", flush=True)
    fields.update(cycles=arguments.cycles, reset_ns=500)
    harness = out / "xprop_harness.sv"
    harness.write_text(HARNESS.format(**fields))

    # List the sources
    cells = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    sources = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    sources += sorted((ROOT / "tb" / "models").glob("*.sv")) + sorted((ROOT / "rtl").glob("*.sv"))
    sources.append(harness.resolve())
    missing = [str(path) for path in sources if not path.is_file()]
    if missing or not (ROOT / "rtl" / "pennon_ofdm.sv").is_file():
        check("sources", False, f"missing {', '.join(missing) or 'rtl/pennon_ofdm.sv'}")
        return finish()
    file_list = out / "sources.f"
    defines = "".join(f"-D{define}\n" for define in arguments.define)
    file_list.write_text("-DFUNCTIONAL\n-DUNIT_DELAY=\n" + defines + "".join(f"{path}\n" for path in sources))

    # Simulate from reset
    print(f"xprop_check: simulating {arguments.cycles} core cycles after reset", flush=True)
    log = out / "simulation.log"
    simulator = os.environ.get("SIMULATE", str(ROOT / "tools" / "simulate.sh"))
    with open(log, "w") as handle:
        process = subprocess.Popen([simulator, "xprop_harness", str(file_list)], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("XPROP") and "count" not in line and "done" not in line:
                print(f"xprop_check: {line[6:].strip()}", flush=True)
        status = process.wait()
    text = log.read_text(errors="replace")

    if "XPROP done" not in text:
        tail = [line for line in text.splitlines() if line.strip()][-3:]
        check("simulation", False, f"exit {status}, no end of run, see {log}: {' / '.join(tail)}")
        return finish()
    check("simulation", True, f"ran to the end, log {log}")

    # Judge each control output
    for name in OUTPUTS:
        match = re.search(rf"^XPROP count {name} (\d+)", text, re.M)
        if not match:
            check(name, False, "no count in the log")
            continue
        count = int(match.group(1))
        check(name, count == 0, f"unknown at {count} clk_dec edges after reset" if count else
              "known at every clk_dec edge after reset")

    return finish()


if __name__ == "__main__":
    sys.exit(main())
