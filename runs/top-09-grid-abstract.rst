=========================================================
top-09-grid-abstract: the top's grid, the slice abstract
=========================================================

Two changes to the top's layout came from the sign-off of record
009-final-signoff: a power grid that meets the top's share of the static
drop, and via cuts in the slice's abstract after a partial DRC run. Both
were built into the main build folder with ``make gds-slice views-slice
gds-top report-top THREADS=8`` at commit 2a6b01d; the flat timing, scan
shift and layout checks below ran on that build.

Power grid
==========

Grid B of top-08-ir-drop (M8 pairs at 13.336 um under the bumps) left 2.22%
on VDD and 2.35% on VSS, about half of it in the slices' M6 pins between M7
straps. Grid C adds two changes:

- M7 pairs every 5.4 um instead of 10.8 um, which halves the longest run of
  an M6 pin between M7 straps;
- M9 straps to the die edge (``-extend_to_boundary``), so that every pad of
  the package's 40 um array that lies wholly on the die lands on a strap of
  its rail, and ``flow/top/bumps.py`` writes those pads: 116 VDD and 97 VSS
  (VDD has one row more, since its bumps stand at y = 20 + 40k um).

Grid C was first built in a folder of its own from the last netlist
(``build/irC``, with the slice views and slice power of the last full top
run) and measured with ``signoff run ... --only ir -j 3``:

::

  PASS  ir           3 of 3 items passed, 957 s
  Worstcase IR drop: 1.29e-02 V    Percentage drop  : 1.84 %    (VDD)
  Worstcase IR drop: 1.22e-02 V    Percentage drop  : 1.75 %    (VSS)
  Worstcase IR drop: 6.23e-03 V    Percentage drop  : 0.89 %    (VDDPLL)

The whole sign-off run of the rebuilt top (``build/check/top_full3``, the
grid in the flow) gave the same three figures, and its ``ir`` check asked for
the two pending rows to be removed. The router reported no violation after
detailed routing.

Via cuts in the slice abstract
==============================

A deck run of ``drc`` alone on the top of 009-final-signoff was stopped
after 149 of its 360 windows. Every marker beyond the rules that stock
blocks break was read and placed against the window it was counted in:

- 66 ``V4.S.1-2-3`` markers (V4 cuts 30 nm apart, the deck wants 33 nm),
  all at the spine edge of the south slices (y = 136.248 um, and y = 2.76 um
  in the window margins). The top's router had dropped a V4 cut beside a V4
  of the slice under an M5 pin: the abstract leaves a 1 um strip along the
  north and south edges open on the routing layers, with the slice's wires
  drawn, but it had no cut layers.
- ``GCUT.AUX.1``, ``M4.W.5``, ``M5.W.5``, ``M2.A.1``, ``V1.M2.EN.2`` and
  ``M2.S.2`` markers lay only in the 0.6 um margins around the windows,
  where a cell's gate cut is drawn but the gate next to it is not, and the
  check does not count them. In the full GDS the gate of the first marker
  read (x = 296.747 um) is present.

``flow/slice/abstract_cuts.py`` now adds the slice's V2 to V5 cuts in the
strips (670 cuts, all V3 and V4) to the abstract as obstructions. On the
rebuilt top no two V4 cuts within 1 um of a slice edge stand closer than
33 nm (a KLayout space check of the merged GDS: 0 against 230 before). The
whole sign-off run ``build/check/top_full3`` was cut off by a machine restart
with its ``drc`` check at 152 of 360 windows; of those, the 79 whose markers
were read counted none beyond the rules that stock blocks break. The rest of
its windows were not read; the release run 010 gives the full count.

Checks on this build
====================

Flat timing (``make flat-timing``, both netlists, the top's SPEF and each
slice's by path):

::

  flat: func slow setup WNS 18.5 ps, TNS 0.0 ps; hold WNS 19.9 ps, TNS 0.0 ps
  flat: func fast setup WNS 227.1 ps, TNS 0.0 ps; hold WNS 6.2 ps, TNS 0.0 ps
  flat: shift slow setup WNS 765.3 ps, TNS 0.0 ps; hold WNS 24.9 ps, TNS 0.0 ps
  flat: shift fast setup WNS 918.2 ps, TNS 0.0 ps; hold WNS 7.3 ps, TNS 0.0 ps
  flat: insertion delay (late) at 48387 flop and memory clock pins: max 533.5 ps, min 488.0 ps, mean 515.7 ps (limit 595 ps)
  flat: mean clock arrival at the registers 478.3 ps (midway between early and late)
  flat: link1_clk arrives at 552.0 ps (middle), phase +73.7 ps against the mean

The eight forwarded clocks arrive after the mean register arrival by +62.0
to +73.7 ps at the slow corner and +37.5 to +45.3 ps at the fast one. The
script had read no clock at those ports, since the clock that arrives there
is the one generated at the port; it now reads that clock.

Setup at the slow corner fell from +40.3 ps (009-final-signoff) to +18.5 ps;
the worst path runs from the ``link7_partner_up`` input to the egress credit
counter of ``u_slice7``, across the slice boundary.

Scan shift (``make scan-shift-slice scan-shift scan-shift-fault``, now on
the final layouts by default): both slice chains and all 18 chains of the
top pass with LOCK toggling (chain 16 867 stages, chain 17 850), and every
seeded fault is caught.

Layout checks: SLVT 10.03% of a slice, 4.22% of the top's own cells, 9.44%
overall; slice utilization 49.61%, widest channel 8.91 um; 729 of 2,088 M6
tracks (34.9%) free over the slice; keep-out 0, 0 and 0 with VDDPLL at
3.21 mV (0.509%); the four-state reset simulation passes.
