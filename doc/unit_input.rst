Input path
==========

The input path takes frames from the tuner's front end and hands each one to
the core as a sample and a side word. ``fe_receiver`` (``u_fe_rx``) runs on
``clk_fe`` and assembles the 16 beats of a frame. ``frame_capture``
(``u_frame``) runs on the always-on core branch, brings each finished frame
across to ``clk_core`` and watches for front-end resets. The frame format and
the framing rules are given in :doc:`interface`.

Front-end receiver
------------------

The pins are registered on the first ``clk_fe`` edge after they change, and
every later step works on those registers. A strobe starts a frame and sets
the beat count to 1. Each beat without a strobe shifts its nibble into a
60-bit shift register and advances the count. The beat at count 15 finishes
the frame: the shift register and that beat are loaded into the 64-bit holding
register ``frame_data``, and ``frame_toggle`` flips. The holding register has
no reset, because it carries data only and must not change when the front end
is reset.

A framing error is registered as a one-cycle pulse on ``frame_error``, and
``error_toggle`` flips one cycle later. An error is either of these:

* a strobe at any count other than 0, which also restarts the frame at beat 1,
* a beat without a strobe where beat 0 is expected, after which every beat is
  ignored until the next strobe.

Beats that arrive before the first strobe after a reset are ignored without an
error.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``clk_fe`` root, front-end reset after its synchronizer
   * - ``fe_data``, ``fe_strobe``
     - in
     - 4, 1
     - frame beats from the pins
   * - ``frame_data``
     - out
     - 64
     - holding register, loaded at the end of each frame
   * - ``frame_toggle``
     - out
     - 1
     - flips once for each finished frame
   * - ``frame_error``
     - out
     - 1
     - pulse for each framing error
   * - ``error_toggle``
     - out
     - 1
     - flips once for each framing error

Frame capture
-------------

Both toggles pass through a ``sync_2ff`` and then through two more registers
before the edge is detected against a previous-value register. A frame is
taken when the delayed toggle differs from its previous value and the capture
is not blocked. The holding register is then loaded into a 64-bit core
register behind a local clock gate, and ``sample_valid`` and ``side_valid``
pulse together in the next cycle. Note that the front end loads the holding
register at least one frame before the next flip, so the frame bits are stable
when the flip has passed the synchronizer. The crossing is a qualified
crossing and needs no synchronizer on the data. An error flip gives a pulse on
``frame_error_pulse`` in the same way.

The synchronizer and delay registers have no reset. They keep following the
front end while the core is held, so a flip that happens during a core reset
is not seen as a frame after it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - always-on core clock, synchronized core reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - bypass of the reset catch, test enable of the capture gate
   * - ``frame_data``, ``frame_toggle``, ``fe_error_toggle``
     - in
     - 64, 1, 1
     - from ``fe_receiver``
   * - ``fe_rst_n``
     - in
     - 1
     - raw ``rst_fe_n`` pin
   * - ``sample_valid``, ``sample_i``, ``sample_q``
     - out
     - 1, 16, 16
     - pulse and sample, held until the next pulse
   * - ``side_valid``, ``side_word``
     - out
     - 1, 32
     - pulse with ``sample_valid`` and the frame's side word
   * - ``fe_reset_seen``
     - out
     - 1
     - the front end's reset has been seen
   * - ``frame_error_pulse``
     - out
     - 1
     - one pulse for each framing error

Resets
------

Capture is blocked while either of these holds:

* the hold counter, which is loaded with 4 while the core is in reset and
  counts down after the release, is not zero,
* ``fe_reset_seen`` is high.

A frame completes at the ``clk_fe`` edge that samples its last beat at the
pins, and ``frame_toggle`` flips at the next ``clk_fe`` edge, 6.87 core
cycles later. A flip is taken four core edges after it is first sampled.

The hold counter covers flips that are still in the synchronizer and delay
registers when the core reset ends. The synchronized reset rises on the
second core edge after the raw ``rst_core_n``, 1 to 2 cycles after it, and a
frame is taken when its flip comes after that edge. A frame that completes
less than 4.8 core cycles before ``rst_core_n`` rises, or later, is therefore
taken, and one that completes 5.9 cycles or more before it is never taken.
In between the phase of ``clk_core`` at the release decides.

``fe_reset_seen`` is built from a ``reset_sync`` clocked by ``clk_core`` and
cleared directly by the raw ``rst_fe_n``, so a reset pulse shorter than a core
cycle is still caught. Its output passes a ``sync_2ff`` so that no core logic
sees an unsynchronized edge. The flag is high from the third ``clk_core``
edge after ``rst_fe_n`` falls, whatever the pulse's length, and stays high for
16 cycles after the synchronizer shows the release. A toggle flip that the
front-end reset itself causes (its clear of ``frame_toggle`` and
``error_toggle``) can be taken on the fourth edge at the earliest, so the flag
covers it with one edge to spare, which either synchronizer may take by
resolving a cycle late. The frame in progress when the front end is reset is
lost, and so is a frame whose flip comes after the last but one core edge
before ``rst_fe_n`` falls, 1 to 2 cycles before the fall, because the flag
is high when that flip leaves the delay registers. A frame that completes
less than 7.8 core cycles before the fall is therefore lost, and one that
completes 8.9 cycles or more before it is taken. :doc:`interface` (Resets)
gives both windows.

The flag also reaches ``receiver_control``, which leaves decode when it rises
(:doc:`unit_control`).

Verification
------------

The testbench ``tb/unit/frame_capture_tb.sv`` drives ``fe_receiver`` and
``frame_capture`` with their own reset synchronizers, and checks every sample
against the frames that the receiver finished. A sample must match a finished
frame, be taken once and in order, arrive within eight core cycles of the
frame, come at least 108 cycles after the previous one, and never arrive while
``fe_reset_seen`` is high. Every frame outside the excused windows above must
be taken. You run it with::

    python3 scripts/unit_input.py

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Result
   * - lint
     - both units, all warnings on
     - passed
   * - ``framing``
     - 40 frames back to back
     - 40 taken, 1 error for the idle beats at the end
   * - ``errors``
     - strobe on beat 5, 8 and 15, missing strobe, idle beats
     - 13 of 13 whole frames taken, 5 errors
   * - ``crossing``
     - 72 frames, input change time swept over 0.5 to 29.5 ns
     - 72 taken
   * - ``core_reset``
     - eight core resets of 20 or 250 cycles, with a frame completing 3.5 to
       6.5 cycles before the release, after odd and even frame counts
     - no frame taken whose toggle flipped before the release, no duplicate
   * - ``fe_reset``
     - six front-end resets, in mid-frame and just after a frame, one of 3 ns
     - no duplicate, flag high from the third core edge after each fall and
       held 16 cycles after the release
   * - ``reset_values``
     - outputs in reset, front end held past the core reset
     - passed
