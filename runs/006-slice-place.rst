===============================================
006-slice-place: placed slice at 32 connections
===============================================

The slice RTL now sets 32 connections, as run 001 recommends, and the flow
redid every step from synthesis, since the changed RTL changed the hash of its
inputs. Synthesis gave 22,212 cells with 5,823 registers. The budgets are
those of run 004. Timing is read as sign-off reads it in mode ``func`` at the
slow corner, with ideal clocks and wires estimated from the placement.

.. figure:: ../doc/images/slice_placed.png
   :width: 60%

   The placed slice of this run: payload banks 0 and 1 and link memory 0 on
   the west edge with their pins facing east, banks 2 and 3 and link memory 1
   on the east edge, the M6 straps, and the band next to the spine (shaded)
   where M6 is blocked between the straps.

The outline is 121.1 x 133.7 um. The core (119.0 x 131.5 um) is as tall as
three memories stacked with four rows between them, above a strip of twelve
rows along the spine edge whose first rows run under the memories, so that
the rows span the whole core. It is as wide as 50% utilization of the routed
slice needs, with every flop at its scan twin's size and the standard cells
counted 15% larger for taps, repair and the clock tree.

The worst paths are the registered spine outputs, whose share is 150 ps:

::

  Startpoint: cfg_rdata[2]$_SDFFE_PP0P_
  Endpoint: cfg_rdata[2] (output port clocked by core_clk)
                     -926.0  150.0   output external delay
                               34.3   slack (MET)

The worst path between registers runs in the scheduler, from
``u_sched.pending_count[5][0]`` to ``u_sched.pick_dest[0]``, with 97.6 ps to
spare.

.. list-table::
   :header-rows: 1
   :widths: 44 28

   * - Figure
     - Placed
   * - setup WNS / TNS
     - +34.3 ps / 0
   * - hold WNS / TNS
     - +8.4 ps / 0
   * - cells (without taps and memories)
     - 24,001, of which 5,823 scan flops and 983 buffers
   * - cell and memory area, utilization
     - 7,492.3 um2, 47.9%
   * - SLVT share
     - 11.3%
   * - global route overflow
     - 0
   * - scan chains
     - 2 (2,911 and 2,912 flops)
   * - floorplan check (``make check-slice``)
     - 0 missed
   * - free M6 tracks in the band
     - 726 of 2,088 (35%)

.. list-table:: Worst slack by interface (ps)
   :header-rows: 1
   :widths: 50 20

   * - Interface
     - Slack
   * - link inputs / outputs
     - +167.9 / +58.8
   * - crossbar out / in
     - +35.3 / +795.4
   * - allocator out / in
     - +40.8 / +95.9
   * - configuration out / in
     - +34.3 / +45.4
   * - ``rst_n``
     - +123.5
   * - ``port_en`` bound
     - +58.8
   * - register to register
     - +97.6

The early sign-off of this layout (``--early build/slice/5_place.def --out
build/slice/signoff_early``) gave SIGNOFF PARTIAL: lock, placement (taps,
24,001 of 24,001 cells), exceptions, constrained and sdc passed in both
modes, and nothing failed.

Not checked at this stage: the clock tree, routing, the fast corner and mode
``shift``, which run 007 covers. The memories' views are single-corner, so
all figures are estimates.
