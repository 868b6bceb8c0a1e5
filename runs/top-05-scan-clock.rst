==========================================================
top-05-scan-clock: top scan chains and the core clock tree
==========================================================

Scan
====

``flow/top/scan.tcl`` swaps each of the top's 1,717 DFFHQN flops for the SDFH
of its drive and flavour after the power grid (``make scan-top``). The twelve
synchronizer flops stay plain: they are asynchronous-clear flops, which have
no scan twin, and six of them are first stages. The fence of the
reference-domain registers is kept, since a flop made anew joins the group of
the one it replaces.

``flow/top/place.tcl`` stitches chains 16 and 17 after global placement. The
north half of the core-domain flops (by y) forms chain 16 and the south half
chain 17, each running east along its outer strip and back west along its
inner one, so that both ends lie near the scan pins on the west edge. The 22
reference-domain flops stand in their fence beside the chain 16 pins and are
put behind the first flop of chain 16, so that the chain leaves the core
domain once and comes back once, each time from a register. Both crossings
are bounded in mode func like the other crossings of the top SDC
(``set_max_delay 1111 -ignore_clock_latency`` and ``set_false_path -hold``).
An earlier order with the reference flops at the head of the chain put
``scan_in[16]``, which counts from the core clock, straight into a reference
flop; that bound then included the port's 555.5 ps input delay and the
reference pin's latency, and failed by 64 ps.

::

  scan: 1717 flops swapped for scan flops, 12 left plain
  place: scan chain 16 holds 867 flops, last u_clkrst.pll_ctrl[10]$_SDFFE_PP0P_
  place: scan chain 17 holds 850 flops, last u_xbar.xi_src[14]$_SDFF_PP0_

Neither chain ends on a synchronizer's first stage, since no synchronizer
flop is in a chain. Not checked: a shift simulation of chains 16 and 17.

Core clock tree
===============

``flow/top/cts.tcl`` builds the trunk and an H-tree of hand-placed buffers
from the core clock multiplexer just east of the PLL halo: a BUFx24 at the
multiplexer, a repeater halfway along the spine, a BUFx24 at the spine's
centre (x = 318.3 um), two BUFx24 branch buffers midway between taps, and four
BUFx16f taps at the middle of each facing pair of slices (x = 123.7, 253.3,
382.9, 512.9 um, halfway between the two ``clk`` pins). The trunk nets have a
double-width, double-spacing rule on M6 and M7. Each core clock sink moves to
the tap nearest to it: the two slices of its pair, and the spine registers of
its quarter. ``clock_tree_synthesis -clk_nets`` then builds the leaves under
the four taps and the reference tree. The tool delays the spine registers by
the slices' own insertion, which their models give as the ``clk`` pin's clock
tree path, so each tap's leaves spread over about 205 ps:

::

  cts: sinks on the taps 48, 1292, 278, 97
  [INFO CTS-0901]  Latency 41.7 - 241.7 ps, skew 200.0 ps, largest slew at a register 27.7 ps, wire 476 um

Figures of the final database (top-07-signoff-timing) with its extracted
wires, late at the slow corner with the 5% derate (``make report-top``). A
slice's registers count its ``clk`` pin arrival plus the latest clock tree
path of its model (226.8 ps, 238.1 ps with the derate):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Insertion from ``u_pll/CLK_OUT`` (ps)
   * - slice ``clk`` pins
     - 315.8 to 319.7
   * - slice registers
     - 553.9 to 557.8
   * - top registers
     - 484.5 to 538.1
   * - all, latest
     - 557.8 (limit 595)
   * - spread of late arrivals
     - 73.3

The trunk to a tap takes about 280 ps: 47 ps in the multiplexer and 33 to
60 ps in each of the five trunk and branch stages. Double width on M6 and M7
did not shorten the stages measurably. The reference tree has 22 sinks at
71.8 to 76.7 ps behind its multiplexer.

Shift mode
==========

In shift both test clock multiplexers pass ``scan_clk``. The reference tree
(60 ps) is then about 400 ps earlier than the core tree, and every path from
a reference register into the core domain missed hold by up to 434 ps at the
fast corner. Building the tree under the shift constraints did not change
this: the tool balances each listed net by itself. The misses are repaired
with hold cells in sessions of mode shift alone, after the clock tree
(``flow/top/shift_hold.tcl``) and again on the routed top
(``flow/top/shift_eco.tcl``), because a second mode's constraints read into
the same session left the first one's behind. In that first try the func
case analysis on ``scan_clk`` stayed, and the shift repair saw no clock at
all.

.. list-table:: Final database
   :header-rows: 1

   * - Step (mode shift)
     - Hold before (ps)
     - Hold after (ps)
     - Hold cells
   * - after the clock tree
     - -404.1
     - +11.7
     - 728
   * - routed, extracted
     - -117.9
     - +12.0
     - 62

Before the port strips of top-06-route, the link inputs into the slices
(``rx_data`` and kin) were left in shift at -42 ps at the fast corner.
