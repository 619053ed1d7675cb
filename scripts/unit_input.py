#!/usr/bin/env python3
"""Input path unit test: fe_receiver and frame_capture"""

import sys

from bench_runner import main

RTL = ["rtl/fe_receiver.sv", "rtl/frame_capture.sv", "rtl/sync_2ff.sv", "rtl/reset_sync.sv",
       "rtl/clock_gate.sv"]

if __name__ == "__main__":
    sys.exit(main(__doc__, "input", RTL, "tb/unit/frame_capture_tb.sv", "frame_capture_tb",
                  ["framing", "errors", "crossing", "core_reset", "fe_reset", "reset_values"],
                  [("frame_capture", RTL[1:], True), ("fe_receiver", RTL[:1], False)]))
