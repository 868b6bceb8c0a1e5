=============================
Noosa-EXP integration notes
=============================

Noosa-EXP is delivered to chip integration as one hard block, ``noosa_top``,
with its eight slices and the PLL placed inside it. You connect eight link
interfaces on the block's north and south edges, and the reference clock,
reset, scan pins and ``VDDPLL`` on its west edge. ``VDD`` and ``VSS`` come from
bumps over the block. The ports and the link protocol are given in Noosa-EXP
ports and registers.

Every budget and figure in this document is planned until the run named with
it measures it.


Hand-off views
==============

``make views`` builds the views of both levels from the routed databases and
writes them under ``build/views/``. They are build outputs and are not
committed.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - View
     - Levels
     - Content
   * - GDS
     - slice, top
     - merged layout, the top with the slice and SRAM layouts in place and
       the PLL as its abstract
   * - LEF
     - slice, top
     - outline, pins and obstructions, and the PLL keep-out as an obstruction
   * - Liberty
     - slice, top
     - timing model per corner: slow (SS, 0.63 V, 100 C) and fast (FF)
   * - netlist
     - slice, top
     - final Verilog netlist with scan chains stitched
   * - SPEF
     - slice, top
     - parasitics per corner, maximum RC for slow and minimum RC for fast
   * - SDC
     - slice, top
     - constraints per mode, ``func`` and ``shift``

The SRAM and PLL timing views are single-corner abstracts, so every timing
figure that rests on them is an estimate, and their instances carry a 10%
derate.


Link ports
==========

Every link port of ``noosa_top`` has a budget of 445 ps outside the block, for
input and output delay alike, counted from the mean ``core_clk`` arrival at
the core's registers. The block therefore uses at most
1,111 - 35 - 445 = 631 ps between a link pin and its register, with 35 ps of
setup uncertainty. Minimum input and output delays are 0 ps.

``link<n>_clk`` is ``core_clk`` forwarded from slice n's own tree at its outer
edge, so the link layer gets the clock with its phase at the boundary. The flat
timing run with extracted parasitics reports the phase of every ``link<n>_clk``
against the mean clock arrival at the core's registers, at both corners, and
that run is where the figure comes from. On the layouts of run
top-09-grid-abstract the forwarded clocks arrive +62.0 to +73.7 ps after that
mean at the slow corner and +37.5 to +45.3 ps at the fast one (``link1_clk``
the latest, at 552.0 ps from the PLL output against a mean of 478.3 ps, slow).

``link<n>_up``, ``link<n>_rx_credit`` and ``link<n>_tx_valid`` fall without a
clock edge on a pin reset or a loss of lock, and ``link<n>_clk`` may stop or
change frequency while the PLL is not locked. Your link layer must therefore
take a fall of ``link<n>_up`` as asynchronous.


Reset and PLL bring-up
======================

#. Power up ``VDD``, ``VSS`` and ``VDDPLL`` with ``rst_n`` low,
   ``test_mode`` and ``scan_en`` at 0, and ``ref_clk`` running at 100 MHz.
#. Hold ``rst_n`` low for at least two ``ref_clk`` cycles, then release it.
   The reference domain leaves reset after two ``ref_clk`` edges, and the PLL
   runs with ``DIV`` = 9, ``TRIM`` = 0 and ``BYPASS`` = 0, which gives 900 MHz
   from 100 MHz.
#. Wait for lock. The simulation model raises ``LOCK`` after 16 ``ref_clk``
   edges, and the PLL's data sheet gives its lock time.
#. Two ``core_clk`` edges after ``LOCK`` rises the core leaves reset. Each
   ``link<n>_up`` rises two edges after that.
#. When ``link<n>_up`` rises, the link layer returns its full transmit credit
   count on ``link<n>_tx_credit``, raises ``link<n>_partner_up`` and waits
   for receive credits. The first receive credit is the configuration credit
   (tag 0x3FF).
#. Configure the slices with configuration packets. A connection of slice n
   is opened by a packet sent on link n, and the response is sent back on the
   same link.

A write to ``PLL_CTRL`` that changes ``DIV`` makes the PLL lose lock, which
resets the whole core. Wait for ``link<n>_up`` to rise again and configure
the slices anew. A write to ``SOFT_RESET`` on any link resets the core in the
same way but keeps the PLL locked. The top ``STATUS`` register shows ``LOCK``
and whether a ``PLL_CTRL`` handshake is still busy.


Test mode and scan
==================

In mode ``shift`` you drive ``test_mode`` = 1 and ``scan_en`` = 1 and clock the
chains with ``scan_clk`` at 100 MHz. The clock multiplexers replace
``core_clk`` and ``ref_clk`` with ``scan_clk``, the PLL inputs are held at
``BYPASS`` = 1, ``DIV`` = 9 and ``TRIM`` = 0, and lock and soft reset are
masked from the reset synchronizers. Hold ``rst_n`` high while shifting.

There are 18 chains. Chains 2n and 2n+1 run through slice n, and chains 16
and 17 through the top. ``scan_in`` and ``scan_out`` have budgets of 50% of the
10 ns period outside the block (5,000 ps). A slice chain is planned at about
2,150 flops and a top chain at about 650, so a full load takes about 2,150
shift cycles.


Supplies
========

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Supply
     - Entry
     - Static IR drop budget
   * - ``VDD``
     - bumps over the core, M9 and M8 straps
     - 3.0% from the bump: 2.0% in the top, 1.0% in a slice
   * - ``VSS``
     - bumps over the core, M9 and M8 straps
     - 3.0% from the bump: 2.0% in the top, 1.0% in a slice
   * - ``VDDPLL``
     - west edge, M8, from the PLL's own bump
     - 2.0% (14 mV at 0.7 V, at most 4.7 ohm for 3 mA)

The top's static drop is judged with ``VDD`` and ``VSS`` bumps at a 40 um
pitch on each rail (116 ``VDD`` and 97 ``VSS`` bumps of 16 um over the core,
fed at three points on the M9 strap under each), and ``VDDPLL`` at six points
on its M8 straps at the west edge. Run 010-release measured 1.84% on ``VDD``
and 1.75% on ``VSS`` with these bumps. A package with a coarser bump pitch, or
bumps away from the M9 straps, must be analysed again.

The PLL's ``VSS`` comes in on M8 from the west edge with ``VDDPLL`` and joins
the core grid in metal outside the PLL halo. The block uses M8 and M9 for
power only, and none of its signals leave above M7. The drops from the
package to the bumps are outside these budgets. The keep-out and ``VDDPLL``
drop figures come from the project's own checks, recorded in the run records.


PLL keep-out
============

The PLL (``u_pll``, 40 x 48 um) stands in the block's west column, centred on
the spine, with a 10 um halo (60 x 68 um in all). The halo holds no standard
cell and no signal wire below M6 except the PLL's own pin connections, and no
``VDD`` or ``VSS`` strap runs over the PLL or its halo. The PLL obstructs M1 to
M7. When you route over the block, keep chip-level signals and core straps out
of the PLL and its halo on every layer.


Slice port budgets
==================

Each slice is timed alone against the budgets below, which share out the
top's 1,111 ps cycle (1,076 ps after setup uncertainty). A slice's budgets
count from the mean clock arrival at the slice's registers, which the clock
tree balances against the top's registers. The top's shares are planned
estimates, and the flat timing run checks the sum across both levels.

Link ports
----------

The slices' outer edges lie on the block's edge, so the top adds only a port
buffer and a few micrometres of wire between a link pin and the slice pin,
planned at 40 ps. The slice's own share is the block's 631 ps minus that, and
the slice's constraints carry the outside budget plus the top's share as the
input or output delay.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Outside
     - Top
     - Slice
     - Slice delay
   * - ``rx_valid``, ``rx_data``, ``rx_ctrl``, ``tx_credit``, ``partner_up``
     - 445
     - 40
     - 591
     - input 485
   * - ``rx_credit``, ``rx_credit_tag``, ``tx_valid``, ``tx_data``,
       ``tx_ctrl``, ``up``
     - 445
     - 40
     - 591
     - output 485

Spine ports
-----------

Every spine path goes register to register through the top in one cycle. A
slice output is a register at the slice's spine edge, and its share is the
register's clock to output plus its own wire to the pin. The top's share is
its wire and repeaters, then its logic and the setup of its register. The
slice's output delay is the top's share, and its input delay is the top's
share from its register to the slice pin.

.. list-table:: Slice to top (ps)
   :header-rows: 1
   :widths: 30 14 18 20 18

   * - Ports
     - Slice
     - Top wire and repeaters
     - Top logic and setup
     - Slice output delay
   * - ``xo_valid``, ``xo_data`` to the destination multiplexer register
     - 150
     - 740
     - 186
     - 926
   * - ``req_valid``, ``req_dest``, ``crd_valid``, ``crd_src`` to the
       allocator input register
     - 150
     - 500
     - 426
     - 926
   * - ``cfg_up_valid``, ``cfg_up_data``, ``cfg_rdata`` to the
       configuration unit
     - 150
     - 500
     - 426
     - 926

.. list-table:: Top to slice (ps)
   :header-rows: 1
   :widths: 30 18 18 16 18

   * - Ports
     - Top register and wire
     - Slice logic and setup
     - Sum
     - Slice input delay
   * - ``xi_valid``, ``xi_data``, ``xi_src`` from the slice's own
       multiplexer register
     - 200
     - 876
     - 1,076
     - 200
   * - ``gnt_valid``, ``gnt_dest``, ``avail``, ``cfg_up_ack`` from the
       allocator and configuration unit
     - 500
     - 576
     - 1,076
     - 500
   * - ``cfg_sel``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``,
       ``cfg_rsp_valid``, ``cfg_rsp_data`` (shared buses)
     - 600
     - 476
     - 1,076
     - 600
   * - ``rst_n`` from the registered core reset
     - 500
     - 576
     - 1,076
     - 500

The longest crossbar wire runs from a source at one end of the spine to a
destination multiplexer at the other, about 500 um. The allocator and the
configuration unit stand at the spine's centre, at most about 270 um from a
slice pin.

``port_en`` is timed as a single-cycle path from the ``link_quiesce`` register
in the top, through the slice's AND gate, to the link output pins, because
a soft reset drops it at a clock edge while the gated registers may be 1. Of
the block's 631 ps the top takes 400 ps to the slice's ``port_en`` pin and 40
ps from the slice's link pin, and the slice takes 191 ps from ``port_en`` to
its link output pins. Its release is never seen at the outputs in its first
cycle, since the gated registers are still 0, but it is timed in one cycle
like the fall.

Clock and test ports
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Budget
   * - ``clk``
     - insertion delay inside the slice at most 225 ps, of the 595 ps from
       the PLL output
   * - ``scan_in``, ``scan_out`` (mode ``shift``)
     - top wire from the west edge 600 ps, slice input and output delay
       5,600 ps, slice share 4,365 ps
   * - ``scan_en``, ``test_mode``
     - constant in each mode, set by case analysis
   * - ``slice_id``
     - tied at the top, not timed
