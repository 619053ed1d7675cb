#!/usr/bin/env python3
"""Configuration registers unit test"""

import sys

from bench_runner import main

RTL = ["rtl/config_regs.sv", "rtl/clock_gate.sv"]

if __name__ == "__main__":
    sys.exit(main(__doc__, "config", RTL, "tb/unit/config_regs_tb.sv", "config_regs_tb",
                  ["counters", "saturation"],
                  [("config_regs", RTL + ["tb/unit/config_regs.vlt"], True)]))
