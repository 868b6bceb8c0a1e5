====================================================
005-slice-connections32: placement at 32 connections
====================================================

Run 001 recommends 32 connections, the most the plan allows, since the slice
stays under its planned 24,000 cells even then. To see whether the slice
closes at that size, the flow ran with ``SLICE_PARAMS=CONNECTIONS=32`` in a
build folder of its own, with the budgets of run 004. The RTL's own default
stayed at 16.

The first trial missed by 7.1 ps on the allocator's ``avail`` input, through
the scheduler's round robin over 32 connections into its per-destination
list of requested connections (about 25 cell levels inside the slice):

::

  Startpoint: avail[5] (input port clocked by core_clk)
  Endpoint: u_sched.pending_conn[7][0][2]$_SDFFE_PP0P_/D
                      500.0  500.0 v input external delay
                             1058.8   data arrival time
                               -7.1   slack (VIOLATED)

The scheduler's RTL changed after the first trial, and the same trial on the
new RTL met timing. Its worst paths are the registered spine outputs, as
at 16 connections.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First trial
     - After the scheduler change
   * - setup WNS / TNS
     - -7.1 ps / -109.8 ps
     - +33.7 ps / 0
   * - hold WNS
     - +8.5 ps
     - +7.3 ps
   * - ``avail`` and grant inputs
     - -7.1 ps
     - +103.4 ps
   * - synthesized cells
     - 22,595
     - 22,143
   * - placed cells (without taps and memories)
     - 24,855
     - 23,843
   * - SLVT share
     - 11.8%
     - 11.4%
   * - utilization, area
     - not recorded
     - 50.2%, 7,455.3 um2
   * - global route overflow
     - not recorded
     - 0

The outline grows with the netlist, since the floorplan sizes the core from
it at 50%. Not checked: the clock tree and routing at this size.
