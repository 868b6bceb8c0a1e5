==========================================
top-06-route: routed top, port strips, GDS
==========================================

The top routes on M2 to M7 (``make route-top``), clocks on M4 to M7, with a
25% adjustment of every layer's global capacity. Over the slices only M6 in
their bands is open, as their abstract gives it (top-04-slice-views).
Global routing is followed by repair of slew, setup and hold on the global
routes, and detailed routing starts only when setup is within 5% of the
period (-55.6 ps) on every path but those through the scan ports, whose
func-mode budgets wait on the slice (see below). A session of mode shift
alone then repairs hold on the extracted wires and routes the changed nets
again (``flow/top/shift_eco.tcl``). ``make final-top`` fills the rows and
writes ``build/top/6_final.def`` and its SPEF; ``make gds-top`` streams it
with the slice's GDS and the cells' layouts (the PLL and the memories stay
abstracts). ASAP7's technology LEF has no antenna rules, so there is no
antenna repair and nothing to check it against.

Runs that failed
================

The first routed top (slice abstract with merged obstructions) had 177
router violations at the slice pins; that fault was in the abstract and is
recorded in top-04-slice-views.

The link ports stand 1.08 um from their slices' outer edges, with no rows
between. Two tries to give them cells failed in the same way:

- ``buffer_ports`` put the link buffers in the spine, the nearest rows, and
  took each wire across the slice and back. Global routing stopped:

  ::

    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 179% near (125.4, 2.3) um.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

- Without port buffers, hold repair on global routes padded the link inputs
  (which missed hold by up to 18 ps at the fast corner) with cells in the
  spine, with the same detour. Setup fell to -95.2 ps
  (``link4_partner_up``), beyond the limit for detailed routing, and the run
  stopped there. With the link nets left alone the top routed (0 router
  violations), but sign-off then failed hold on 457 link inputs at the fast
  corner in func (-18.3 ps) and on 600 in shift (-31.4 ps), and failed
  ``port_buffers`` on 1,289 ports.

Fix: port strips
================

The floorplan now keeps a strip of six rows (1.62 um) between the die edge
and the outer edge of each row of slices. ``buffer_ports`` puts each link
port's buffer there, straight under its pin, and hold repair puts its delay
cells there too. The die grew from 574.9 x 305.4 um to 574.9 x 308.6 um. In
the same run the row cut and placement blockage around the PLL halo grew by
1 um, because a cell at the halo's edge had a pin via 9 nm inside the halo
(``keepout: FAIL: 0 cells, 2 signal wires, 0 straps`` on the routed DEF
before). The slices' long scan nets are held to M6 and M7, which took the
worst scan input from -89 ps to -8.7 ps.

.. list-table:: Routed and extracted, ``make report-top`` (ps)
   :header-rows: 1

   * - Figure
     - Without strips
     - With strips
   * - setup, func, slow
     - -11.2 (scan inputs only)
     - -8.7 (``u_slice3/scan_in[0]`` only)
   * - setup, func, slow, without the scan ports
     - met
     - met
   * - hold, func, slow / fast
     - -2.0 / -13.1
     - +35.9 / +13.1
   * - setup, shift, slow / fast
     - +752.0 / +915.1
     - +765.6 / +919.4
   * - hold, shift, slow / fast
     - -46.7 / -41.9
     - +35.9 / +13.1
   * - insertion, latest
     - 560.7
     - 555.2
   * - router violations
     - 0
     - 0
   * - cells (fill and taps aside)
     - 22,140
     - 24,154
   * - of them hold cells (HB)
     - 5,265
     - 6,251
   * - SLVT share of the cells
     - 4.5%
     - 5.6%

Global routing ended with 12 gcell edges over the adjusted capacity and none
over the real one ("all have free tracks"); the tightest spot was at 99% of
what detailed routing can fill. Detailed routing went from 2,147 violations in
its first pass to none. Of 80,144 um of M6 signal wire, 21,667 um run over the
slices in their bands; M7 carries 13,572 um.

The GDS of this database had one top cell, ``noosa_top``, with the slice's
own layout in ``noosa_slice`` and 166 cell layouts merged. The database was
rebuilt once more after it (top-07-signoff-timing).

Scan budget
===========

In func the top's scan pins take half the period, as the port limits ask,
and the slice's scan ports take half as well, so the top keeps no time for
the 460 um from the west edge to slices 3 and 7. The slice's models give a
setup of 13 ps (``scan_in[0]``) and -17 ps (``scan_in[1]``) at the slow
corner, and the top misses by 8.7 ps at ``u_slice3/scan_in[0]`` with 271 ps
of repeaters from ``scan_in[6]``. If the slice sets its func-mode scan delays
to 86% of the period, it keeps about 120 ps behind its pins, and its setup at
``scan_in`` falls to between -80 and -105 ps (its clock tree path is 195 to
227 ps). Every top scan input then passes by 80 ps or more. The scan outputs
already pass with 25 ps or more against a clock-to-output of 275 to 307 ps,
which fits inside the 86% budget too.

Not checked: DRC and LVS of the GDS, the power grid of the strips (their
rails reach the core grid through the M5 straps of the strips and the rails'
own length, and IR drop was not run), and the bump table of the sign-off
configuration, which was written for the die before the strips.
