===========================================
002-slice-place: first placement of the RTL
===========================================

The whole slice flow ran once on the slice RTL at 16 connections: synthesis,
floorplan, power grid, scan flops, timing-driven global placement, chain
stitching, repair and detailed placement. Timing was read as sign-off reads it
in mode ``func``: slow corner, 5% derates on cells and wires, 10% on the
memories, 35 ps setup uncertainty, ideal clocks and wires estimated from the
placement. The port budgets were a first derivation of the slice's own
(link 490 ps, crossbar output 700 ps, allocator and configuration outputs
600 ps, allocator inputs 350 ps, configuration inputs 400 ps).

The outline came to 106.3 x 128.3 um (core 104.1 x 126.1 um), sized at 50%
utilization from the netlist with each flop counted at its scan twin's size
and 5% for repair and the tree. Its height is three memories stacked.

The worst path ran from the allocator's ``avail`` input through the
scheduler's choice of a connection:

::

  Startpoint: avail[6] (input port clocked by core_clk)
  Endpoint: u_sched.unrequested[9][3]$_SDFF_PP0_/D
                       350.0  350.0 v input external delay
                              967.0   data arrival time
                             1045.8   data required time
                               78.8   slack (MET)

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Placed
   * - setup WNS / TNS
     - +78.8 ps / 0
   * - hold WNS
     - +8.5 ps
   * - cells (without taps and memories)
     - 18,025
   * - SLVT share
     - 2.0%
   * - utilization
     - 50.3% of a 13,127 um2 core
   * - global route overflow
     - 0
   * - scan chains
     - 2,413 and 2,414 flops

The floorplan check passed on this layout except that it could not read
routing layers given through a Tcl variable, and the check was mended to
substitute them. The ``port_en`` bound of 911 ps held with 175 ps to spare,
since the timer subtracts the gated port's output budget from it.

Not checked here: the clock tree, routing, the fast corner and mode
``shift``.
