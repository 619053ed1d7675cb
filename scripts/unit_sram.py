#!/usr/bin/env python3
"""SRAM wrapper unit test"""

import sys

from bench_runner import main

RTL = ["rtl/sram_256x32.sv", "rtl/sram_512x32.sv",
       "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

if __name__ == "__main__":
    sys.exit(main(__doc__, "sram", RTL, "tb/unit/sram_wrappers_tb.sv", "sram_wrappers_tb",
                  ["read_write", "test_mode"],
                  [("sram_256x32", ["rtl/sram_256x32.sv", RTL[2]], True),
                   ("sram_512x32", ["-GREAD_PORT=1", "rtl/sram_512x32.sv", RTL[3]], True)]))
