Core reset in mid-transform
===========================

Design review D2 found that a core reset in the middle of an FFT transform
leaves the engine's registers without reset holding the transform's values.
After the reset ``hold_count`` started at 4 (``HoldCycles``), so the first
opening of the engine's root gate passed four edges, but the path from the
twiddle exponent to ``result2`` is six registers deep. The multiplier's
``sum_i`` and ``sum_q`` and the result register ``result2`` then took new
values on edges that the burst request had removed. No output changed,
because every transform refills the pipeline before it writes, and none of
the twelve bench runs showed it: ``reset_core`` puts its second pulse on an
upper packet, after the transforms.

Run
---

The bench run ``reset_transform`` (case ``tests/cases/reset_transform``, nine
symbols, written by ``model/make_cases.py``) is ``reset_core`` with its second
pulse moved into a transform. The pulse is timed from the lower header of the
first symbol decoded after the first pulse (Verification, Core reset in
mid-transform). A monitor of the engines outside the bench read where it
fell:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Aimed at
     - Hit
   * - block
     - step 1,208 of both transforms
     - step 1,209, at 14,474.179 us
   * - derivative
     - step 312 of the second transform, window held, a port-1 read in
       flight
     - step 280, at 14,500.124 us

The bench passed in both settings, decoding resumed with whole packets
(symbols 2 and 3 of the new acquisition), and every status request of the
run was answered or excused by the rules of Requests at a reset edge.

Fix
---

``hold_count`` now starts at 7 after a reset (``ResetHoldCycles`` in
``rtl/fft_engine.sv``), one more than the six registers from the twiddle
exponent to ``result2``. The first opening after a reset then lasts long
enough to drain a transform that the reset cut short. The count keeps its
width, so the change adds no register. Both configurations share the engine.

Gate check
----------

Each check ran ``scripts/gate_check.py`` as ``make gate-check`` runs it, with
``--jobs 1`` and a work folder outside the checkout. The 1.3 RTL is a copy of
``rtl/`` of commit a8d0bfe with ``git show v1.3:rtl/fft_engine.sv`` in it,
given with ``--rtl``. Its digest, 3014aca1d8d7, is that of release 1.3. The
derivative forced the four gates of ``GATE_CHECK_FORCE``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - RTL
     - Result
     - Time
   * - block
     - 1.3
     - 31 passed, 2 failed (``u_gate_fft0``, ``u_gate_fft1``)
     - 273 s
   * - block
     - a8d0bfe
     - 33 passed, 0 failed
     - 262 s
   * - derivative
     - 1.3
     - 34 passed, 1 failed (``u_gate_fft0``)
     - 371 s
   * - derivative
     - a8d0bfe
     - 35 passed, 0 failed
     - 391 s

On the 1.3 RTL only ``reset_transform`` violated, and every run passed its
bench checks. Each of the four checks was run twice with the same counts,
the second time on the final bench, whose times are given above. The block:

.. code-block:: text

   [13/13] reset_transform: bench passed, 4 violating edges (23 s)
   gate_check: gate u_clk_rst.u_gate_fft0 (registers and macros): FAIL (2 violations, 3 registers or macro ports)
       u_fft[0].u_engine.result2: 2 closed edges in 1 run, first in reset_transform at 20281.597, 20281.609 us
       u_fft[0].u_engine.u_multiplier.sum_i: 1 closed edges in 1 run, first in reset_transform at 20281.597 us
       u_fft[0].u_engine.u_multiplier.sum_q: 1 closed edges in 1 run, first in reset_transform at 20281.597 us
   gate_check: gate u_clk_rst.u_gate_fft1 (registers and macros): FAIL (2 violations, 3 registers or macro ports)

``u_gate_fft1`` named the same registers of ``u_fft[1]`` at the same times.
The derivative:

.. code-block:: text

   [13/13] reset_transform: bench passed, 2 violating edges (49 s)
   gate_check: gate u_clk_rst.u_gate_fft0 (registers and macros): FAIL (2 violations, 3 registers or macro ports)
       u_fft[0].u_engine.result2: 2 closed edges in 1 run, first in reset_transform at 20308.470, 20308.482 us
       u_fft[0].u_engine.u_multiplier.sum_i: 1 closed edges in 1 run, first in reset_transform at 20308.470 us
       u_fft[0].u_engine.u_multiplier.sum_q: 1 closed edges in 1 run, first in reset_transform at 20308.470 us

The violations come at the first opening of the engine's gate after the
second pulse, when the receiver has acquired again and enters decode, about
113 us before it loads its first window. With the fix each FFT gate opened
on 45 more edges over the thirteen runs, three at its first opening after
each core reset, and its duties did not change:

.. list-table::
   :header-rows: 1

   * - Gate
     - Open edges, 1.3
     - Open edges, a8d0bfe
     - Duty, ``workload``
     - Duty, decode window
   * - block ``u_gate_fft0``
     - 158,275
     - 158,320
     - 1.01%
     - 1.80%
   * - block ``u_gate_fft1``
     - 170,679
     - 170,724
     - 1.10%
     - 2.04%
   * - derivative ``u_gate_fft0``
     - 263,446
     - 263,491
     - 1.76%
     - 3.69%

Sign-off bench check
--------------------

The sign-off command takes at most twelve runs of a bench, so
``reset_transform`` stays out of the plusargs of ``design.json`` and
``design_one_engine.json``. With it added, in a copy of the checkout, the
``design`` check failed and the bench still ran all thirteen:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/runs: 13 runs (at most 12)
   PASS  bench        19 of 19 items passed, 33 s
           note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow

.. list-table::
   :header-rows: 1

   * - ``--only lock,design,bench``, a8d0bfe
     - Block
     - Derivative
   * - twelve runs of the checkout
     - PASS, bench 35 s, runs 61 s
     - PASS, bench 33 s, runs 55 s
   * - thirteen runs in a copy (``lock`` left out)
     - ``design`` FAIL, bench 19 of 19, 33 s, runs 58 s
     - ``design`` FAIL, bench 19 of 19, 30 s, runs 54 s
   * - ``reset_transform`` alone
     - 6.4 s
     - 6.2 s

The bench check's time includes the simulator build, and the runs' time is
their processor time, four at a time on a machine shared with layout runs.
An earlier round of the same four commands gave 38, 36, 38 and 35 s for the
check, 61, 64, 66 and 65 s for the runs, and 8.4 and 8.3 s for
``reset_transform``, so the load moves these figures by more than the new
run adds.

Not run
-------

Synthesis, the layouts, equivalence, gate-level simulation and the sign-off
command's coverage and mutants were not run on the fixed RTL for this
record. ``make unit`` and ``make mutant-tests`` were, and passed (the FFT
unit bench 15 of 15 cases with the dedicated engine and 16 of 16 with the
shared one). The forced gate check is a simulation of the bench's stimulus
with ``scan_en`` low, not a proof for every input.
