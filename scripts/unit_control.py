#!/usr/bin/env python3
"""Receiver control unit test"""

import sys

from bench_runner import main

RTL = ["rtl/receiver_control.sv", "rtl/clock_gate.sv"]

if __name__ == "__main__":
    sys.exit(main(__doc__, "control", RTL, "tb/unit/receiver_control_tb.sv", "receiver_control_tb",
                  ["states", "timeout", "fe_reset", "disable", "finish", "search_reset", "search_gap"],
                  [("receiver_control", RTL, True)]))
