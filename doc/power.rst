Idle power
==========

Most listening is to analog-only stations, so the receiver spends most of its
time searching. In search only the input path, the splitters and the
correlator run. The search-state standard-cell power must be at most 18% of
the decode-state power, measured from the workload run's activity.

Where the power goes
--------------------

In decode the FFT engines and channel units compute for about 1.4% of each
symbol, so their power is mostly the clock on their flip-flops, which the root
gates leave running for the whole decode state. The canceller works on every
sample. In search the root gates are closed, and the power is that of the
always-on branch: the trunk up to the root gates, the few flip-flops that see
every edge, and the register groups behind local gates, which are clocked only
for their burst.

The ratio is therefore set by how many flip-flop clock events the always-on
branch takes for each one behind the root gates. The plan's budget was that
the always-on flip-flops, counted as clocked every cycle, stay under about
20% of those behind the root gates.

Budget from the first synthesis
-------------------------------

The counts below come from the first synthesis (``runs/first_synthesis.rst``).
The duty of each local gate is the share of core cycles in which it is open.

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clock duty
     - Flip-flops clocked every cycle, equivalent
   * - Behind the root gates (decode only)
     - 5,355
     - 1
     - 5,355
   * - Always on, free running
     - 73
     - 1
     - 73
   * - Splitters' arithmetic, burst gate
     - 1,406
     - 21 of 110
     - 268
   * - Correlator, burst and delay-line gates
     - 1,471
     - 17 to 31 of 440
     - about 60
   * - Sample select, delay line gate
     - 352
     - 1 of 110
     - 3
   * - Output port, configuration, on their write enables
     - about 870
     - well under 1%
     - under 10

The always-on branch takes about 415 flip-flop equivalents against 5,355
behind the root gates, 7.8%, well inside the 20% budget. The correlator was
later given a second delay line (:doc:`unit_correlator`), which adds 1,687
flip-flops behind gates that open once a narrow sample, about 4 equivalents.

Measurement
-----------

``scripts/idle_power.py`` simulates the workload on a netlist, takes the
activity in a search window and in a decode window that the bench marks with
``FIGURE`` lines, and reports the standard-cell power of each and their
ratio (:doc:`measurements`). The SRAM macros are left out, since their power
is an assumed figure. On the synthesized netlist of the first synthesis, with
typical Liberty and no wire parasitics, it gave 1.98 mW in search and 24.3 mW
in decode, a ratio of 8.2%. On the routed netlist of commit 32a8cf1, with the
typical corner's extracted parasitics, it gave 4.60 mW in search and
38.92 mW in decode, 11.8% (``runs/own_checks.rst``). The clock tree accounts
for most of the rise: its trunk and the always-on branch's buffers toggle in
search too.
