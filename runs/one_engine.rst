One FFT engine
==============

``FFT_ENGINES`` = 1 was built to give design review R6 a test. The layout
stays at two engines. This record gives the one-engine setting's cell count,
its latency and its longest lossless decoder stall. The schedule itself is in
the specification (Latency, One engine).

Synthesis
---------

``make one-engine-synth`` synthesizes a copy of the RTL whose only change is
the default of ``FFT_ENGINES``, with the layout's synthesis script and
constraints. Against the two-engine netlist of the same commit:

.. list-table:: Synthesized cells (flip-flops)
   :header-rows: 1

   * - Unit
     - Two engines
     - One engine
   * - ``u_fft[0]``
     - 6,439 (1,026)
     - 6,705 (1,139)
   * - ``u_fft[1]``
     - 6,444 (1,026)
     - none
   * - ``u_split_upper``
     - 3,692 (703)
     - 4,780 (1,271)
   * - whole block
     - 55,370
     - 50,129
   * - SRAM macros
     - 8
     - 6
   * - cell and macro area
     - 2.313 mm2
     - 1.891 mm2

The shared engine gains the operand registers and the sideband steering, and
the upper splitter gains its 16-entry queue (512 flip-flops). One engine saves
5,241 cells and two banks. The two-engine netlist is the same, byte for byte,
as the one synthesized from the commit before the change (5a6da9b), so the
layout and its sign-off figures carry over.

Simulation
----------

The top-level testbench, built with the define ``PENNON_FFT_ENGINES`` = 1,
passed all twelve runs of the sign-off bench in the simulator (four states).
The ``workload`` run measured these latencies, from the symbol's last input
frame to the upper trailer:

.. list-table::
   :header-rows: 1

   * - Symbol
     - One engine (core cycles)
     - Two engines (core cycles)
   * - 2
     - 4,839
     - 
   * - 3
     - 4,904
     - 
   * - 4
     - 5,343
     - 
   * - worst (``FIGURE decision_latency_cycles``)
     - 5,343, against 7,000
     - 2,665, against 4,000

The ``backpressure`` case with the long stall set by hand bracketed the
longest lossless stall. With the stall from the lower packet's fourth word,
1,600 ``clk_dec`` cycles lost nothing and 1,650 lost the symbol's upper
window. Both R6 assertions were seen to fire on a copy of the engine whose
start condition ignored ``lower_done`` (``workload`` run):

.. code-block:: text

   ERROR: fft_engine.sv:216: second transform writes the banks with 0 of 191 lower bins asked for, 0 reads in flight
   ERROR: pennon_ofdm.sv:430: upper transform runs while the lower channel unit still needs its bins
   BENCH FAIL

The assertion in the top first checked that the lower unit asks for no bin
during the second transform. That could not fail, because the top withholds
``bins_ready`` from the lower unit then, and it was replaced by the check on
``bins_done`` above. The two-engine netlist was synthesized again after the
change and is unchanged.

Unchecked
---------

The one-engine setting is not laid out, so its timing, its clock gating and
its power are unmeasured. In particular the buffer's second port is clocked
by the upper splitter's local gate, which the engine holds open for the 521
cycles of its reads. No gate-level simulation or equivalence check was run
on its netlist.
