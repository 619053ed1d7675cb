#!/usr/bin/env python3
"""Output port unit test"""

import sys

from bench_runner import main

RTL = ["rtl/output_port.sv", "rtl/output_tracker.sv", "rtl/output_fifo.sv", "rtl/reset_sync.sv",
       "rtl/sync_2ff.sv", "rtl/clock_gate.sv"]

if __name__ == "__main__":
    sys.exit(main(__doc__, "output", RTL, "tb/unit/output_port_tb.sv", "output_port_tb",
                  ["packets", "backpressure", "truncation", "decoder_reset", "core_reset",
                   "status_queue", "late_inputs", "decoder_reset_status", "decoder_reset_edge",
                   "core_reset_edge", "overlapping_resets", "held_requests"],
                  [("output_port", RTL, True)]))
