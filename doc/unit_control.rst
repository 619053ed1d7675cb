Control, registers and clocks
=============================

Three units hold the receiver together. ``receiver_control`` (``u_control``)
steps the receiver through its states and drives the root gates,
``config_regs`` (``u_config``) holds the registers of :doc:`interface`, and
``clock_reset`` (``u_clk_rst``) contains the clock roots, the root gates and
the reset synchronizers. All three sit on the always-on core branch, except
the roots themselves.

Receiver control
----------------

The states and their transitions are those of the specification (Receiver
states). The state register reads 0 in idle, 1 in search and 2 in decode, and
``STATE`` shows it. After a core reset the receiver is in idle and moves to
search in the next cycle while ``CONTROL.enable`` is 1.

Entering decode at ``symbol_end`` also needs ``fe_reset_seen`` low and no
close-down in progress. ``decode`` and the four gate enables rise together in
the next cycle. In decode a 14-bit counter counts the cycles since the last
``sample_valid``. When it reaches 440 without a frame, or when
``fe_reset_seen`` is high, the receiver leaves decode at once and pulses
``restart`` to the correlator. Leaving decode at ``symbol_end`` gives no
``restart``.

In idle and search, including the close-down, a gap in the frames or a
front-end reset pulses ``restart`` too, so that the samples lost never join
the correlator's acquisition average (:doc:`unit_correlator`). A gap timer is loaded by every ``sample_valid`` and
stops when 440 cycles pass without a frame or when ``fe_reset_seen`` is high.
``restart`` pulses in the cycle after the timer stops, which for a gap is the
441st cycle after the last ``sample_valid``, as after the frame timeout in
decode. Frames 440 cycles apart (439 empty cycles) therefore restart nothing.
The timer then waits, stopped, for the next frame, so each loss gives exactly
one pulse however long it lasts, and a front-end reset during a gap that has
already given its pulse adds none. The timer is stopped from the core reset,
so nothing before the first frame gives a pulse, and neither does a second
front-end reset with no frame since the first. In decode the forced exit gives
the pulse.

Every exit from decode starts a close-down, timed from the cycle after the
exit. Its length W is 8,192 cycles after a graceful exit (``symbol_end`` with
``acquired`` low or ``enable`` 0) and 128 after a forced one (frame timeout
or ``fe_reset_seen``). The specification (Receiver states) gives the reason
for each.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``decode``
     - ``clear_gated``
     - gate enables
   * - 0 to W - 1
     - 0
     - 0
     - 1
   * - W to W + 3
     - 0
     - 1
     - 1
   * - W + 4 on
     - 0
     - 0
     - 0

A forced exit has priority when both kinds meet at one symbol end. Nothing
ends a close-down early: a front-end reset or an acquired ``symbol_end``
during it changes neither W nor the state (the reset still pulses
``restart``), and decode can start again only at the first ``symbol_end``
after it.

The same counter times the frame gaps in decode and the close-down,
because the close-down starts only when decode ends. The gap timer runs in
every state and is split to keep search power low. Its two phase bits are the
only ones that see every edge while frames come, and its quarters, which count
down from 110, see one edge in four behind their own gate.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Clock
     - Function
   * - ``count``
     - 14
     - ``u_count_gate``, open in decode and during the close-down
     - cycles since the last frame in decode, then the close-down
   * - ``gap_phase``
     - 2
     - ``clk``
     - cycle within the current four, held at 0 while the timer is stopped
   * - ``gap_quarters``
     - 7
     - ``u_gap_gate``, open at ``sample_valid``, and at every fourth cycle
       and at ``fe_reset_seen`` while the timer runs
     - groups of four cycles left before the gap is reported, 0 when stopped

Every output is a register with an asynchronous reset, so none is unknown
after reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - always-on core clock, synchronized core reset, gate test enable
   * - ``enable``
     - in
     - 1
     - ``CONTROL.enable``
   * - ``sample_valid``, ``symbol_end``, ``acquired``, ``fe_reset_seen``
     - in
     - 1
     - frame pulse, correlator timing, front-end reset flag
   * - ``state``
     - out
     - 2
     - 0 idle, 1 search, 2 decode
   * - ``decode``, ``restart``, ``clear_gated``
     - out
     - 1
     - level, pulse, 4-cycle level
   * - ``gate_canceller``, ``gate_fft``, ``gate_channel``
     - out
     - 1, 2, 1
     - registered root gate enables

Configuration and status registers
----------------------------------

``config_regs`` decodes the side word of each frame in the cycle of
``side_valid``. A configuration write loads the addressed register at the end
of that cycle, so it takes effect in the next one. A write to a read-only or
unused address changes nothing. A status request registers
``status_address``, ``status_value`` and a one-cycle ``status_request`` to
the output port, which queues it also while it is held (:doc:`unit_output`,
Resets). A reserved frame
counts in ``RESERVED_FRAMES``.

The configuration registers, the three saturating counters and the status
output registers each load through their own local clock gate, so none of
them is clocked while idle.

``SLIPS[7:0]`` reads the correlator's ``drops`` and ``SLIPS[15:8]`` its
``repeats``. ``FRAME_ERRORS`` counts ``frame_error_pulse`` from
``frame_capture``, and ``TRUNCATED`` counts ``truncated_pulse`` from
``output_port``.

Clocks and resets
-----------------

``clock_reset`` contains these cells:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Function
   * - ``u_core_mux``, ``u_dec_mux``, ``u_fe_mux``
     - ``clock_mux``
     - root of each tree, ``clk_scan`` while ``test_mode`` is high
   * - ``u_gate_canceller``, ``u_gate_fft0``, ``u_gate_fft1``,
       ``u_gate_channel``
     - ``clock_gate``
     - root gates on the core tree, opened by ``scan_en`` in shift
   * - ``u_core_reset``, ``u_fe_reset``
     - ``reset_sync``
     - synchronized core and front-end resets

The decoder domain has no synchronizer here, because ``output_port``
synchronizes both reset pins on ``clk_dec`` itself (:doc:`unit_output`). ``frame_capture`` has a
second ``reset_sync`` on ``clk_core`` that catches ``rst_fe_n``
(:doc:`unit_input`).

Top level
---------

``pennon_ofdm`` connects the units by the signal names of the specification.
``FFT_ENGINES`` is 2, and the generate loop ``u_fft`` builds ``u_fft[0]``
for the lower sideband and ``u_fft[1]`` for the upper one, each holding an
``fft_engine`` named ``u_engine``. Each engine loads its own sideband's
narrow sample on ``window_write``. With ``FFT_ENGINES`` = 1 the loop builds
``u_fft[0]`` alone with ``SHARED`` = 1, ``u_split_upper`` gets ``HOLD`` = 1,
and the block ``g_shared`` steers the bin port between the two channel units
(:doc:`unit_fft`, Shared engine). The correlator takes the lower splitter's
``narrow_valid``, because both splitters pulse in the same cycle.
``scan_out`` is tied low until the chains are stitched, and ``scan_in`` is
unused in the RTL.

A few unit ports go beyond the list in the specification, and only these
units use them:

.. list-table::
   :header-rows: 1

   * - Unit
     - Port
     - Reason
   * - ``fe_receiver``
     - ``error_toggle``
     - carries framing errors across to the core
   * - ``frame_capture``
     - ``test_mode``, ``scan_en``
     - reset catch bypass, capture clock gate
   * - ``config_regs``, ``receiver_control``
     - ``scan_en``
     - test enable of the local clock gates
   * - ``output_port``
     - ``rst_n``
     - reset of the stream tracker

``clock_reset`` has no ``rst_dec_n`` input and no ``rst_dec_sync_n`` output
for the reason above.

Verification
------------

The testbench ``tb/unit/receiver_control_tb.sv`` drives ``receiver_control``
with frames every 110 cycles, or with single frames at set gaps, and checks
the states, the gate enables, the close-down timing and the ``restart``
pulses. You run it with::

    python3 scripts/unit_control.py

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Result
   * - lint
     - all warnings on
     - passed
   * - ``states``
     - search, decode, lock held, lock lost
     - close-down 8,192 + 4 cycles, no ``restart``
   * - ``timeout``
     - frames stop in decode, then frames 440 cycles apart
     - decode left 440 cycles after the last frame, close-down 128 + 4
       cycles, one ``restart``, decode kept with 439 empty cycles between
       frames
   * - ``fe_reset``
     - ``fe_reset_seen`` in decode and at an acquired symbol end
     - decode left at once, close-down 128 + 4 cycles, one ``restart``, no
       decode while the flag is high
   * - ``disable``
     - ``CONTROL.enable`` cleared in decode
     - idle at the next symbol end, close-down 8,192 + 4 cycles, search
       again once enabled
   * - ``finish``
     - lock lost, then ``fe_reset_seen`` and an acquired symbol end during
       the close-down
     - close-down 8,192 + 4 cycles, one ``restart`` from the front-end
       reset, decode only after it
   * - ``search_reset``
     - ``fe_reset_seen`` across the core reset's release before any frame,
       for 300 cycles in search, twice with no frame between, and once in
       idle
     - no ``restart`` before the first frame, one for the long reset, one
       for the pair, one in idle, state unchanged
   * - ``search_gap``
     - no frame for 2,000 cycles after the core reset, then in search gaps
       of 439 and 440 empty cycles, a stop of 5,000 cycles, a stop of 5,000
       cycles with ``fe_reset_seen`` inside it, and 2,000 cycles without a
       frame after a front-end reset. Then in decode gaps of 439 and 440
       empty cycles, a stop of 3,000 cycles in the close-down after a
       graceful exit, and a stop of 1,000 cycles in idle
     - no ``restart`` before the first frame or for 439 empty cycles, one
       441 cycles after the last frame for 440, one for each stop and for
       the front-end reset, decode left 441 cycles after the last frame with
       one ``restart`` and close-down 128 + 4 cycles, close-down 8,192 + 4
       cycles with one ``restart`` inside it

The testbench ``tb/unit/config_regs_tb.sv`` drives ``config_regs`` with
framing errors, reserved frames and truncated packets, reads the three
counters by status requests and checks every answer against its own count at
the cycle of the request. You run it with::

    python3 scripts/unit_config.py

The lint waives one warning in ``tb/unit/config_regs.vlt``: bits [23:12] of
the side word's data are unused, because no register is wider than 12 bits.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Result
   * - lint
     - all warnings on, the one waiver above
     - passed
   * - ``counters``
     - 3,000 cycles of random events, with a request in one cycle of eight
     - 984 framing errors, 965 reserved frames and 789 truncated packets
       counted, 407 answers as expected
   * - ``saturation``
     - all three events in every cycle until each count passes 0xFFFF by 8,
       the counters read every 2,048 events and at every count from 0xFFFD
     - 126 answers as expected, each counter holding at 0xFFFF
