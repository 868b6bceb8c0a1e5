=================================================
007-slice-route: clock tree, routing and sign-off
=================================================

The flow was carried on past placement to learn early what the later steps
ask of the floorplan and the budgets: a clock tree (``flow/slice/cts.tcl``),
global and detailed routing with hold repair on extracted wires
(``flow/slice/route.tcl``), and the GDS merge (``flow/slice/gds.py``). Then
``signoff run signoff/slice.toml --out build/slice/signoff_full`` judged the
result. The first pass ran at 16 connections and found the faults below. The
figures are those of the slice at 32 connections, from the placement of run
006.

What failed, and the fixes
==========================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Failure
     - Fix
   * - 4 spacing markers on M4 at the top pins of the lower memory in each
       stacked pair: their wires touched the obstruction of the memory above
     - four rows (1.08 um) between stacked memories
   * - 4 markers on the ``clk`` pin: off the M5 track grid and twice the
       M5 width
     - ``clk`` placed by the pin placer inside a 1 um region at the middle of
       the spine edge
   * - filler placement stopped: no filler for the RVT taps and clock gates
     - fillers of all three flavours
   * - hold after routing read +7 ps in the routing session and -10 ps in a
       fresh one
     - the extracted wires reach the timer only through ``write_spef`` and
       ``read_spef``, so the routing session had timed its global-route
       estimates and the report no wires at all. With the SPEF read, the
       routing session repairs hold on the figures that sign-off reads, in up
       to three rounds
   * - sign-off's utilization read 65% against the flow's 52%: sign-off takes
       the core as the outline of the rows, and the rows stopped beside the
       memory columns
     - a strip of twelve rows along the spine edge, whose first rows run
       under the memories, so that the rows span the whole core
   * - every layout and timing check of sign-off stopped: the PLL's
       ``[[macro]]`` entry, there for the bench, had no LEF
     - the PLL's LEF and Liberty named beside its model
   * - ``structure``: ``cfg_wdata[13]`` and ``cfg_wdata[14]`` unread
     - listed under ``[[allow]]``: a connection write uses bits 15 and 12:0
   * - ``crossings``: the ``port_en`` entry matched no crossing
     - entry removed, since ``port_en`` reaches no register
   * - ``rtl``: registers differed from the RTL
     - none needed: the RTL had changed after synthesis, and the next full
       run of the flow matched it

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 36 20 22 22

   * - Figure
     - Placed
     - Clock tree
     - Routed, extracted
   * - setup WNS, slow corner
     - +34.3 ps
     - +13.5 ps
     - +14.0 ps
   * - hold WNS, slow / fast corner
     - +8.4 ps / not timed
     - +17.5 ps / +5.3 ps
     - +23.8 ps / +7.0 ps
   * - cells (without taps, fillers and memories)
     - 24,001
     - 27,070
     - 28,713
   * - utilization
     - 47.9%
     - 49.4%
     - 50.0%
   * - SLVT share
     - 11.3%
     - 9.6%
     - 9.0%
   * - router markers
     - not routed
     - not routed
     - 0

The tree has 202 to 217 ps of insertion at the slow corner, within the 225 ps
that the integration notes give the slice. Hold repair added 4,429 cells, 15%
of the slice: most stand on the scan hops (QN straight into the next SI) and
at the memories' inputs, which need 50 ps of hold. The worst routed setup
paths run from the configuration write bus into the queue manager's
connection table (``cfg_wdata[2]`` to ``u_qm.tag[24][0]``, +14.0 ps) and out of
the registered ``cfg_rdata`` (+15.8 ps).

Sign-off
========

The whole run on this layout (``--out build/slice/signoff_full``) passed 26
checks and failed two, with SIGNOFF FAIL as its verdict:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - slack
     - pass, 36 items: setup +17.0 ps (``func``, SS), hold +7.0 ps (FF),
       setup +4,157 ps in ``shift``
   * - clocks
     - pass: insertion 192 ps, skew 18.6 ps, clock-pin slew 27.4 ps,
       port-register skew 8.7 ps
   * - placement, macros, grid
     - pass: utilization 50.0% of the 119.0 x 131.5 um core
   * - routing, drc, lvs
     - pass: no router marker, no DRC marker outside the rules that stock
       blocks break, LVS by tracing the GDS to the cells' pins
   * - power, ir
     - pass: 34.2 mW, of which 25.4 mW in the memories, and a static drop
       of 0.34% (2.3 mV) against the slice's 1.0%
   * - equiv, rtl, structure, crossings, size
     - pass, with the scan ports held and the two unread write-data bits
       listed
   * - design, bench, coverage, gatesim
     - pass, with the top's bench on ``dut.u_slice0``
       (``bench_packets_per_kcycle`` 500)
   * - sdc, constrained, exceptions, electrical, corners, parasitics
     - pass
   * - mutants
     - fail: 24 of 30 drawn mutants caught, where 85% are needed. The
       control-logic draw passed. The survivors are the bench's to catch.
   * - record
     - fail: ``runs/signoff.csv`` holds no row for the slice, which a run with
       ``--record`` writes

The GDS was then written again without time stamps, so that the same DEF
gives the same file, and ``--only lvs,drc --out build/slice/signoff_decks``
passed on it (the deck drew 37 of 182 windows this time).

Not checked here: flat timing across both levels, the scan shift
simulation, and the DRC windows that the deck did not draw.
