#!/usr/bin/env python3
# Unit tests against the bench's surviving mutants

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FOLDERS = ["rtl", "tb", "scripts", "model"]
CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")

# Frame capture reset with its clock stopped
# A reset with no clock edge must still leave every register at its reset
# value, as in test mode, where the reset synchronizers are bypassed and the
# scan clock may stand still. The front end's reset, still held, must then be
# seen again through both synchronizer stages, from the third core edge on.
RESET_STATE_BENCH = r"""// Frame capture reset with the core clock stopped

`timescale 1ps / 1ps

module frame_capture_reset_tb;

  localparam int CorePeriod = 12215;

  logic        clk = 1'b0;
  logic        clock_on = 1'b1;
  logic        rst_n = 1'b0;
  logic        fe_rst_n = 1'b1;
  logic        frame_toggle = 1'b0;
  logic [63:0] frame_data = '0;
  logic        sample_valid;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        side_valid;
  logic [31:0] side_word;
  logic        fe_reset_seen;
  logic        frame_error_pulse;
  int          taken = 0;
  int          failures = 0;

  frame_capture u_frame (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .frame_data        (frame_data),
    .frame_toggle      (frame_toggle),
    .fe_rst_n          (fe_rst_n),
    .fe_error_toggle   (1'b0),
    .sample_valid      (sample_valid),
    .sample_i          (sample_i),
    .sample_q          (sample_q),
    .side_valid        (side_valid),
    .side_word         (side_word),
    .fe_reset_seen     (fe_reset_seen),
    .frame_error_pulse (frame_error_pulse)
  );

  // Stop the clock only while it is low
  always begin
    #(CorePeriod / 2);
    if (clock_on || clk) begin
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    if (sample_valid) begin
      taken++;
    end
  end

  task automatic fail(input string message);
    failures++;
    $display("FAIL reset_state at %0t ps: %s", $time, message);
  endtask

  task automatic send_frame(input logic [63:0] word);
    frame_data = word;
    repeat (2) @(posedge clk);
    frame_toggle = ~frame_toggle;
  endtask

  initial begin
    // Start up and take one frame
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (30) @(posedge clk);
    send_frame(64'h0123_4567_89AB_CDEF);
    repeat (10) @(posedge clk);
    if (taken != 1) fail($sformatf("%0d frames taken before the resets, 1 sent", taken));

    // Hold the front end in reset until the core sees it
    fe_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #1;
    if (!fe_reset_seen) fail("fe_reset_seen low 8 core edges after rst_fe_n fell");

    // Reset the core with its clock stopped
    clock_on = 1'b0;
    #(2 * CorePeriod);
    rst_n = 1'b0;
    #(CorePeriod);
    if (fe_reset_seen) fail("fe_reset_seen high while the core is held");
    rst_n = 1'b1;
    #(CorePeriod);
    clock_on = 1'b1;

    // The reset state has no front-end reset until the synchronizer passes one
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge clk);
      #1;
      if (fe_reset_seen !== (edge_count == 3)) begin
        fail($sformatf("fe_reset_seen %b on core edge %0d after the core reset, with rst_fe_n held",
                       fe_reset_seen, edge_count));
      end
    end

    // Flips while the front end's reset is seen are dropped
    repeat (20) @(posedge clk);
    fe_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    send_frame(64'hFEDC_BA98_7654_3210);
    repeat (10) @(posedge clk);
    if (taken != 1) fail("a flip within 16 cycles of the front end's release was taken");
    repeat (20) @(posedge clk);
    #1;
    if (fe_reset_seen) fail("fe_reset_seen still high 33 core edges after rst_fe_n rose");

    // The next frame is taken
    send_frame(64'h1111_2222_3333_4444);
    repeat (10) @(posedge clk);
    if (taken != 2 || {sample_i, sample_q, side_word} != 64'h1111_2222_3333_4444) begin
      fail($sformatf("%0d frames taken, last %016h, after the front end's release", taken,
                     {sample_i, sample_q, side_word}));
    end

    if (failures == 0) begin
      $display("TEST PASS reset_state");
    end
    $finish;
  end

endmodule
"""
RESET_STATE_RTL = ["rtl/frame_capture.sv", "rtl/sync_2ff.sv", "rtl/reset_sync.sv", "rtl/clock_gate.sv"]

# The channel unit's clear that leaves the queue's count as it was, on one instance
QUEUE_KEPT = ("    end else if (clear) begin\n      queue_count <= '0;\n", "    end else if (clear) begin\n      ;\n")


def queue_kept_edits(sideband, upper):
    instance = "  channel_unit #(\n    .UPPER (%d)\n  ) u_chan_%s (" % (upper, sideband)
    return [("rtl/pennon_ofdm.sv", None, [(instance, instance.replace("channel_unit #(", "channel_unit_kept #("))]),
            ("rtl/pennon_ofdm.sv", "rtl/channel_unit.sv",
             [("module channel_unit #(", "module channel_unit_kept #("), QUEUE_KEPT])]


# Each mutant: the change that sign-off drew or that a one-line fault report
# named, made by text edits on a copy of the RTL, the test that must fail on it
# (a unit test, or a top-level bench run through the gate check), and whether
# it is expected to fail. An edit either replaces text in a file, or appends a
# renamed copy of a module so that one instance alone carries the change.
MUTANTS = [
    dict(name="frame_errors_saturation",
         change="FRAME_ERRORS saturates at 0xF7FF (rtl/config_regs.sv:155)",
         edits=[("rtl/config_regs.sv", None,
                 [("frame_error_pulse && frame_errors != 16'hFFFF", "frame_error_pulse && frame_errors != 16'hF7FF")])],
         test=["scripts/unit_config.py", "saturation"], caught=True),
    dict(name="fe_reset_catch",
         change="u_frame.u_fe_reset_catch.stage2 never reset (rtl/reset_sync.sv:14)",
         edits=[("rtl/frame_capture.sv", None,
                 [("  reset_sync u_fe_reset_catch (", "  reset_sync_catch u_fe_reset_catch (")]),
                ("rtl/frame_capture.sv", "rtl/reset_sync.sv",
                 [("module reset_sync (", "module reset_sync_catch ("),
                  ("      stage1 <= 1'b0;\n      stage2 <= 1'b0;\n    end else begin\n      stage1 <= 1'b1;\n"
                   "      stage2 <= stage1;\n    end\n  end\n",
                   "      stage1 <= 1'b0;\n    end else begin\n      stage1 <= 1'b1;\n    end\n  end\n\n"
                   "  always_ff @(posedge clk) begin\n    stage2 <= stage1;\n  end\n")])],
         test=["scripts/unit_input.py", "fe_reset"], caught=True),
    dict(name="reliability_step",
         change="u_chan_upper.u_tracker.reliability_step[1] stuck at 0 (rtl/channel_tracker.sv:421)",
         edits=[("rtl/channel_tracker.sv", None,
                 [("2'b00, old_reliability})) >>> 3;", "2'b00, old_reliability})) >>> 3 & ~10'sd2;")])],
         test=["scripts/unit_channel.py", "--case", "fading_offset_slips", "--case", "backpressure"],
         caught=True),
    dict(name="symbol_gate_clock",
         change="clock inverted at pin CLK of u_output.u_symbol_gate.u_cell (rtl/clock_gate.sv:10)",
         edits=[("rtl/output_port.sv", None,
                 [("  clock_gate u_symbol_gate (", "  clock_gate_inverted u_symbol_gate (")]),
                ("rtl/output_port.sv", "rtl/clock_gate.sv",
                 [("module clock_gate (", "module clock_gate_inverted ("),
                  (".CLK  (clk),", ".CLK  (~clk),")])],
         test=["scripts/unit_output.py", "late_inputs"], caught=True),
    dict(name="fft_request_stuck",
         change="u_fft[0].u_engine.clock_request stuck at 1 (rtl/fft_engine.sv)",
         edits=[("rtl/fft_engine.sv", None,
                 [("assign clock_request = busy || load_valid || (hold_count != 3'd0);",
                   "assign clock_request = 1'b1;")])],
         test=["scripts/unit_fft.py"], caught=True),
    dict(name="fft_hold_short",
         change="the FFT engine keeps its clock two edges after its work instead of four (rtl/fft_engine.sv)",
         edits=[("rtl/fft_engine.sv", None,
                 [("HoldCycles     = 3'd4;", "HoldCycles     = 3'd2;")])],
         test=["scripts/unit_fft.py"], caught=True),
    dict(name="fft_request_stuck_shared",
         change="the shared FFT engine's clock_request stuck at 1 (rtl/fft_engine.sv)",
         edits=[("rtl/fft_engine.sv", None,
                 [("assign clock_request = busy || load_valid || (hold_count != 3'd0);",
                   "assign clock_request = 1'b1;")])],
         test=["scripts/unit_fft.py", "--setting", "shared"], caught=True),
    dict(name="fft_hold_short_shared",
         change="the shared FFT engine keeps its clock two edges after its work instead of four (rtl/fft_engine.sv)",
         edits=[("rtl/fft_engine.sv", None,
                 [("HoldCycles     = 3'd4;", "HoldCycles     = 3'd2;")])],
         test=["scripts/unit_fft.py", "--setting", "shared"], caught=True),
    dict(name="splitter_read_return",
         change="the holding splitter's gate closed on the edge that returns the engine's last read "
                "(rtl/sideband_splitter.sv)",
         edits=[("rtl/sideband_splitter.sv", None,
                 [("(HOLD & (source_active | source_read | source_returning))",
                   "(HOLD & (source_active | source_read))")])],
         test=["scripts/unit_splitter.py"], caught=True),
    dict(name="misplaced_strobe_top_bit",
         change="u_fe_rx.beat_count[3] stuck at 0 in 'beat_count != 4'd0' (rtl/fe_receiver.sv:37)",
         edits=[("rtl/fe_receiver.sv", None,
                 [("assign misplaced_strobe = beat_strobe & locked & (beat_count != 4'd0);",
                   "assign misplaced_strobe = beat_strobe & locked & (beat_count[2:0] != 3'd0);")])],
         test=["scripts/unit_input.py", "errors"], caught=True),
    dict(name="decode_leave",
         change="'~leave_decode' stuck at 1 in u_control.decode (rtl/receiver_control.sv:128)",
         edits=[("rtl/receiver_control.sv", None,
                 [("decode         <= start_decode | ((state == STATE_DECODE) & ~leave_decode);",
                   "decode         <= start_decode | (state == STATE_DECODE);")])],
         test=["scripts/unit_control.py"], caught=True),
    dict(name="gap_quarters_bit",
         change="bit 2 of 'gap_quarters - 7'd1' inverted in u_control.gap_quarters (rtl/receiver_control.sv:160)",
         edits=[("rtl/receiver_control.sv", None,
                 [("gap_quarters <= gap_quarters - 7'd1;", "gap_quarters <= (gap_quarters - 7'd1) ^ 7'd4;")])],
         test=["scripts/unit_control.py"], caught=True),
    dict(name="level_floor_inverted",
         change="'level[15:6] != '0' inverted in u_chan_lower.sidebands_present (rtl/channel_unit.sv:223)",
         edits=[("rtl/channel_unit.sv", None,
                 [("(level[15:6] != '0)", "(level[15:6] == '0)")])],
         test=["scripts/unit_channel.py", "--case", "first_weak"], caught=True),
    dict(name="lower_open_clear",
         change="u_output.u_tracker.lower_open set instead of cleared by clear (rtl/output_tracker.sv:40)",
         edits=[("rtl/output_tracker.sv", None,
                 [("    end else if (clear) begin\n      lower_open    <= 1'b0;",
                   "    end else if (clear) begin\n      lower_open    <= 1'b1;")])],
         test=["scripts/unit_output.py", "truncation"], caught=True),
    dict(name="soft_limit_bit",
         change="soft_rounded[7] stuck at 0 in 'soft_rounded > 11'sd7' (rtl/channel_tracker.sv:454)",
         edits=[("rtl/channel_tracker.sv", None,
                 [("assign value = (soft_rounded > 11'sd7)",
                   "assign value = ((soft_rounded & 11'sh77f) > 11'sd7)")])],
         test=["scripts/unit_channel.py", "--case", "fading_offset_slips"], caught=True),
    dict(name="fe_reset_sync_q",
         change="u_frame.u_fe_reset_sync.q never reset (rtl/sync_2ff.sv:14)",
         edits=[("rtl/frame_capture.sv", None,
                 [("  sync_2ff #(\n    .RESET_VALUE (1'b1)\n  ) u_fe_reset_sync (",
                   "  sync_2ff_unreset #(\n    .RESET_VALUE (1'b1)\n  ) u_fe_reset_sync (")]),
                ("rtl/frame_capture.sv", "rtl/sync_2ff.sv",
                 [("module sync_2ff #(", "module sync_2ff_unreset #("),
                  ("      stage1 <= RESET_VALUE;\n      q      <= RESET_VALUE;\n    end else begin\n"
                   "      stage1 <= d;\n      q      <= stage1;\n    end\n  end\n",
                   "      stage1 <= RESET_VALUE;\n    end else begin\n      stage1 <= d;\n    end\n  end\n\n"
                   "  always_ff @(posedge clk) begin\n    q <= stage1;\n  end\n")])],
         test=["reset_state"], caught=True),
    dict(name="store_read_test_mode",
         change="'~test_mode' stuck at 1 in read_pending of sram_256x32, on every instance (rtl/sram_256x32.sv:39)",
         edits=[("rtl/sram_256x32.sv", None,
                 [("read_pending <= select & ~write & ~test_mode;", "read_pending <= select & ~write;")])],
         test=["scripts/unit_sram.py", "test_mode"], caught=True),
    dict(name="steep_clear",
         change="u_chan_upper.reseed not cleared at a symbol start (rtl/channel_unit.sv:289)",
         edits=[("rtl/channel_unit.sv", None,
                 [("            correction <= '0;\n            reseed <= 1'b0;\n",
                   "            correction <= '0;\n")])],
         test=["scripts/unit_channel.py", "--case", "steep_weak"], caught=True),
    dict(name="rise_reseed",
         change="'sidebands_present' inverted as the condition of 'state <= SECOND_READY;', in the logic of "
                "u_chan_lower.reseed (rtl/channel_unit.sv:303)",
         edits=[("rtl/channel_unit.sv", None,
                 [("            end else if (rise) begin\n              reseed <= 1'b1;\n",
                   "            end else if (rise) begin\n")])],
         test=["scripts/unit_channel.py", "--case", "first_noise"], caught=True),
    dict(name="floor_stuck",
         change="u_chan_lower.u_tracker.sidebands_present stuck at 1 (rtl/channel_unit.sv:223)",
         edits=[("rtl/channel_unit.sv", None,
                 [(".sidebands_present (sidebands_present),", ".sidebands_present (1'b1),")])],
         test=["scripts/unit_channel.py", "--case", "weak_middle"], caught=True),
    dict(name="queue_clear",
         change="queue_count of both channel units kept at clear_gated (rtl/channel_unit.sv:432)",
         edits=[("rtl/channel_unit.sv", None, [QUEUE_KEPT])],
         test=["scripts/gate_check.py", "--only", "fe_reset_stall", "--jobs", "1"], caught=True),
    dict(name="queue_clear_lower",
         change="u_chan_lower.queue_count kept at clear_gated (rtl/channel_unit.sv:432)",
         edits=queue_kept_edits("lower", 0),
         test=["scripts/gate_check.py", "--only", "fe_reset_stall", "--jobs", "1"], caught=True),
    dict(name="queue_clear_upper_one_engine",
         change="u_chan_upper.queue_count kept at clear_gated, one FFT engine (rtl/channel_unit.sv:432)",
         edits=queue_kept_edits("upper", 1),
         test=["scripts/gate_check.py", "--design", "design_one_engine.json", "--only", "fe_reset_stall_upper",
               "--jobs", "1"], caught=True),
    dict(name="queue_clear_upper",
         change="u_chan_upper.queue_count kept at clear_gated (rtl/channel_unit.sv:432)",
         edits=queue_kept_edits("upper", 1),
         test=["scripts/gate_check.py", "--only", "fe_reset_stall_upper", "--jobs", "1"], caught=True),
]


def copy_tree(folder):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    for name in FOLDERS:
        shutil.copytree(os.path.join(ROOT, name), os.path.join(folder, name),
                        ignore=shutil.ignore_patterns("__pycache__"))


def apply_edits(folder, edits):
    for target, source, replacements in edits:
        text = open(os.path.join(folder, source or target)).read()
        for old, new in replacements:
            if text.count(old) != 1:
                raise SystemExit("edit for %s does not match exactly once: %r" % (target, old))
            text = text.replace(old, new)
        if source:
            text = open(os.path.join(folder, target)).read() + "\n" + text
        with open(os.path.join(folder, target), "w") as handle:
            handle.write(text)


def run_reset_state(folder):
    """Build and run the frame capture reset bench on the copy in folder."""
    build = os.path.join(folder, "build", "reset_state")
    os.makedirs(build, exist_ok=True)
    bench = os.path.join(build, "frame_capture_reset_tb.sv")
    with open(bench, "w") as handle:
        handle.write(RESET_STATE_BENCH)
    command = ["verilator", "--binary", "--timing", "-j", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "frame_capture_reset_tb", "-Mdir", os.path.join(build, "obj"),
               "-o", "frame_capture_reset_tb", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "-v", os.path.join(CELLS, "primitives.v"), "-v", os.path.join(CELLS, "sky130_fd_sc_hd.v"),
               bench, *RESET_STATE_RTL]
    built = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    if built.returncode != 0:
        return subprocess.CompletedProcess(command, built.returncode, built.stdout, built.stderr + "\nFAIL build")
    binary = os.path.join(build, "obj", "frame_capture_reset_tb")
    return subprocess.run([binary], cwd=build, capture_output=True, text=True, timeout=120)


def run_test(folder, test):
    if test[0] == "reset_state":
        result = run_reset_state(folder)
        passed = result.returncode == 0 and "TEST PASS reset_state" in result.stdout
        lines = (result.stdout + result.stderr).splitlines()
        return passed, [line for line in lines if "FAIL" in line], lines
    if test[0] == "scripts/gate_check.py":
        # A bench run needs the cases, the design description and the simulator's wrapper,
        # which the copy leaves out, so it runs from the checkout on the copy's RTL
        command = [sys.executable, os.path.join(ROOT, test[0]), "--build", os.path.join(folder, "build", "gate_check"),
                   "--rtl", os.path.join(folder, "rtl"), *test[1:]]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    else:
        command = [sys.executable, test[0], "--build", os.path.join(folder, "build"), *test[1:]]
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).splitlines()
    failing = [line for line in lines if "FAIL" in line or line.lstrip().startswith("symbol ")]
    return result.returncode == 0, failing, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "mutant_tests"))
    parser.add_argument("names", nargs="*", help="mutants to try (all by default)")
    arguments = parser.parse_args()
    # Each test runs inside its copy, so a relative build folder would be taken twice
    arguments.build = os.path.abspath(arguments.build)
    selected = [m for m in MUTANTS if not arguments.names or m["name"] in arguments.names]
    rtl_failures = 0
    as_expected = 0

    # Check each test on the unchanged RTL first
    clean = os.path.join(arguments.build, "rtl")
    copy_tree(clean)
    for test in sorted({tuple(m["test"]) for m in selected}):
        print("RTL      running %s" % " ".join(test), flush=True)
        passed, failing, _ = run_test(clean, list(test))
        print("RTL      %-40s %s" % (" ".join(test), "passes" if passed else "FAILS"), flush=True)
        for line in failing[:5]:
            print("    " + line)
        rtl_failures += 0 if passed else 1

    # Make each mutant on a copy and run its test
    for mutant in selected:
        print("mutant   %-40s running %s" % (mutant["name"], " ".join(mutant["test"])), flush=True)
        folder = os.path.join(arguments.build, mutant["name"])
        copy_tree(folder)
        apply_edits(folder, mutant["edits"])
        passed, failing, lines = run_test(folder, mutant["test"])
        verdict = "caught" if not passed else "not caught"
        print("mutant   %-40s %s: %s" % (mutant["name"], verdict, mutant["change"]), flush=True)
        for line in failing[:5]:
            print("    " + line)
        if passed != mutant["caught"]:
            as_expected += 1
        else:
            print("    expected %s" % ("caught" if mutant["caught"] else "not caught"))
            for line in lines[-10:]:
                print("    | " + line)

    print("%d of %d mutants as expected, %d tests failing on the RTL" % (as_expected, len(selected), rtl_failures))
    return 0 if as_expected == len(selected) and rtl_failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
