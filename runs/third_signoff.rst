Third whole sign-off
====================

The one-engine change (``one_engine.rst``) touched the RTL of the FFT engine,
the splitter, the channel unit, the SRAM wrapper and the top, so the layout
was rebuilt from commit f669653 on a new machine, from an empty build folder,
and the whole sign-off ran on it with ``--record``. It took 71 minutes on 8
cores while clock tree trials ran beside it (``insertion_delay.rst``).

The two-engine netlist of that commit is the same, byte for byte, as the one
of commit 5a6da9b, and every figure in ``signoff.csv`` came out as the second
whole sign-off wrote it, so the file did not change.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 181 s
           note: the runs took 156 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        45 of 45 items passed, 739 s
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed, 1904 s
   PASS  lvs          11 of 11 items passed, 2286 s
   PASS  rtl          7 of 7 items passed, 2450 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS pennon_ofdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - ss_100C_1v60
     - +0.988
     - +0.567
   * - func
     - tt_025C_1v80
     - +3.775
     - +0.257
   * - func
     - ff_n40C_1v95
     - +4.376
     - +0.119
   * - shift
     - ss_100C_1v60
     - +15.434
     - +0.370
   * - shift
     - tt_025C_1v80
     - +17.019
     - +0.166
   * - shift
     - ff_n40C_1v95
     - +17.537
     - +0.092

The shift setup slack at ss reads +15.434 ns, where ``second_signoff.rst``
gives +11.529 ns for the same netlist and constraints. The earlier record was
not kept beyond that line, so the difference is not explained. Every other
figure matches.

Mutants caught 26 of 30 (86.7%, at least 85%) and 19 of 20 in control logic
(95%, at least 70%), with the same five survivors as before
(listed in the Verification page of the documents). Coverage was 98.2% of lines and 97.8% of
branches. The new one-engine logic is switched off by parameters in this
build, so it is neither mutated nor counted.

The project's own checks (``make checks``) gave the same results as in
``own_checks.rst``: 43 of 45 clock figures pass, and the two misses are the
insertion delays of ``clk_core`` (4.508 to 4.719 ns) and ``clk_dec`` (4.631
to 4.641 ns) at ss against 3.5 ns. Skew, hold buffers (0.19%), utilization
(46.0% at 3:2), the scan shift through all eight chains, the four-state
reset check and the idle ratio (4.600 mW in search over 38.918 mW in decode,
11.8% against 18%, on the routed netlist with typical parasitics) pass.
``make checks`` therefore ends with an error, from the insertion delay alone.
