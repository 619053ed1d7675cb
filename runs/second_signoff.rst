Second whole sign-off
=====================

The second whole sign-off ran on the layout built at commit 32a8cf1, after
the fixes that the first run called for (``first_signoff.rst``): crossings
listed, scan-out buffers renamed, and every scan port budgeted from its
clock's mean arrival in the constraints of both modes and of the layout. It
ran with ``--record`` in 51 minutes on 8 cores and wrote ``signoff.csv``.

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  crossings    7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  power        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   PASS  sdc          23 of 23 items passed
   PASS  lvs          11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: density was not checked
   SIGNOFF PASS pennon_ofdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Hold slack (ns)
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
     - +11.529
     - +0.370
   * - shift
     - tt_025C_1v80
     - +15.542
     - +0.166
   * - shift
     - ff_n40C_1v95
     - +16.934
     - +0.092

Other figures: 60,205 placed cells at 46.0% utilization, 0 DRC and router
markers, 60.4 mW on the workload (35.9 mW of it the SRAMs' assumed figures),
0.023% static drop, coverage 98.2% of lines and 97.8% of branches, mutants
86.7% and 95.0%, decision latency 2,665 core cycles.

The command passes, but the block is not signed off. The mean clock arrival
at ss is 4.62 ns for ``clk_core`` and 4.64 ns for ``clk_dec``, and the
project's clock report gives an insertion delay of 4.5 to 4.7 ns against the
3.5 ns target (``own_checks.rst``). The command records these arrivals but
does not judge them against that target.
