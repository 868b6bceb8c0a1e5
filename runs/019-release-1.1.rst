===============================================
019-release-1.1: the release run of release 1.1
===============================================

Release 1.1 (ECO 1: ``BAD`` and ``UNKNOWN`` stop at 0xFFFF) was built and
judged from a fresh clone of commit 084ef90, with the locked limits where the
sign-off command looks for them, so ``lock`` was compared at every level. The
run was::

  make signoff RELEASE=1 THREADS=8 SIGNOFF_THREADS=14
  make views VIEW_SLICE_BUILD=build/eco1/slice VIEW_TOP_GDS=build/eco1/top/6_final.gds THREADS=8
  make views-check-fault VIEW_SLICE_BUILD=build/eco1/slice VIEW_TOP_GDS=build/eco1/top/6_final.gds THREADS=8

and, from the end of the ``top_eco1`` sign-off run, the commands of ``make
drc-draws DRC_LEVELS=top_eco1`` by hand, so that the draws ran alongside the
project's checks: ``signoff run signoff/top_eco1.toml --only drc --seed SEED
-j 3 --out build/signoff/drc_top_eco1_seedSEED`` for seeds 2 and 3, then
``python3 scripts/drc_windows.py build/signoff --levels top_eco1`` and ``make
drc-windows-fault DRC_LEVELS=top_eco1``.

``make signoff RELEASE=1`` built release 1.0 at both levels from synthesis to
GDS, the ECO stage on the routed slice, the ECO slice's views and the 1.1 top,
ran the sign-off command with ``--release`` on ``slice``, ``top``,
``slice_eco1`` and ``top_eco1``, then the project's checks on the 1.1
layouts. It took 4,843 s (14:07 to 15:28 UTC on 2026-12-22) and ended with
``signoff: failed: signoff-top-eco1``; every other step passed.

An earlier try of this run, at the commit before 084ef90, ended with SIGNOFF
FAIL at ``top`` on its record alone: the table of figures still held 25
exceptions and 176 excepted endpoints from before review finding 6 removed
the hold false path from ``LOCK``, and the run measured 24 and 170. Commit
084ef90 records the top's exception figures from a run of ``--only exceptions
--record`` of its own (the command refuses ``--record`` with ``--release``);
no other figure of the record changed. That try's other checks all passed
and are not used here.

Sign-off
========

::

  SIGNOFF PASS slice: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS top: 32 passed; not applicable: frozen, antenna
  SIGNOFF PASS slice_eco1: 32 passed; not applicable: antenna, levels
  SIGNOFF FAIL top_eco1 (not signed off): 30 passed; failed: frozen, goals; not applicable: antenna, faults

``top_eco1`` fails on its two tool rows of signoff/pending, which the release
bars do not excuse:

::

  ERROR frozen       0 of 1 items passed, 20 s
          error run: frozen.start is the final layout itself [open: tool: ...]
  ERROR goals        2 of 6 items passed, 0 s
          error cells_added: this run measured no figure cells_added; ...
          error cells_removed / cells_moved / nets_rerouted: the same

The 1.1 top keeps the released top's DEF byte for byte by design (the top's
own cells and wires stay as they are), and the command refuses a frozen start
whose layout equals the final one, so the frozen check cannot run and the
goals on its figures have no figure. Both rows were tried again in this run and
the command refused again. ``make eco1-top-compare`` stands in, in the same
run:

::

  eco1: the 1.1 top's DEF equals the released top's: no cell added, removed or moved, no net rerouted
  compare: 185 structures equal, 1 of the block changed: noosa_slice differs
  compare: PASS, only noosa_slice and its own structures changed

Every other check of ``top_eco1`` passed, among them lock, design, bench,
coverage, mutants, gate-level simulation, both equivalence checks, DRC,
LVS, IR drop, timing at three corners in both modes, and the record.

The ECO's frozen figures at the slice (``slice_eco1``):

::

  PASS  frozen       7 of 7 items passed, 84 s
          ports, pins, pin_order, outline, clock_tree, placement : 0 changes
          listed : 0 frozen.except names that match no change
          note: placement: frozen.except allows 102 changes
  PASS  goals
          die_area_um2 : 16188 (at most 16200)
          cells_moved : 0 (at most 0)
          cells_added : 110 (at most 147)
          cells_resized : 0 (at most 0)

  cells_added 110, cells_removed 102, cells_resized 0, cells_moved 0, nets_rerouted 296

The bound of 147 added cells is the size of the patched synthesis's fan-in
cones of the 32 changed registers (run 014-eco1-slice).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run 012)
     - Release 1.1 (this run)
   * - sign-off verdicts with ``--release``
     - slice PASS (31), top PASS (32)
     - slice PASS (31), top PASS (32), slice_eco1 PASS (32), top_eco1 FAIL (30; frozen and goals, tool rows)
   * - slice setup / hold (slow / fast)
     - +20.9 / +4.3 ps
     - 1.0 rebuilt: +20.9 / +4.3 ps; ECO slice: +17.5 / +4.3 ps
   * - top setup / hold
     - +30.4 / +7.6 ps
     - 1.0 rebuilt: +30.4 / +7.6 ps; 1.1 top: +30.6 / +7.4 ps
   * - flat timing, func slow setup / fast hold
     - +18.5 / +6.2 ps
     - +14.6 / +6.2 ps (ECO slice in the released top)
   * - flat timing, shift slow setup / fast hold
     - +765.3 / +7.3 ps
     - +765.3 / +6.6 ps
   * - static IR drop, slice VDD / VSS
     - 0.32% / 0.34%
     - 0.32% / 0.34% (both slices)
   * - static IR drop, top VDD / VSS / VDDPLL
     - 1.84% / 1.75% / 0.89%
     - 1.84% / 1.75% / 0.89% (both tops)
   * - coverage, lines / branches, slice / top
     - 100% / 100%; 99.8% / 98.1%
     - the same at all four levels
   * - mutants, all / control, slice / top
     - 26 of 30 / 20 of 20; 28 of 30 / 19 of 20
     - slice and slice_eco1: 26 of 30 / 20 of 20; top and top_eco1: 28 of 30 / 20 of 20
   * - planted faults caught
     - slice 4 of 4, top 6 of 6
     - slice 7 of 7, top 8 of 8, slice_eco1 2 of 2 (the wrapping 1.0 counter; an increment that wins over a clear)
   * - bench time, twelve runs (``rtl_simulation_s``)
     - 37.4 / 37.4 s
     - slice 13.6 s, top 13.4 s, slice_eco1 23.5 s, top_eco1 22.4 s
   * - DRC beyond a stock block's
     - 0 (three draws each)
     - 0 at all four levels; 0 in two further draws of ``top_eco1``
   * - synthesized cells, slice
     - 22,206
     - 22,206 (1.0 rebuilt); 22,211 (patched)

The slice's survivors are mutants 5, 9, 14 and 30 at ``slice`` and at
``slice_eco1``, and the top's 15 and 16 at ``top`` and ``top_eco1`` (design
review, Surviving mutants). The slice's faults now include the short
quiesce, the malformed configuration credit (review finding 1) and the
response lost on a partner reset (finding 2), each caught by its bench run;
the top's add the last two of these.

Release 1.0 rebuilt
===================

The rebuilt release 1.0 databases in this clone equal those of run
012-release-1.0 (sha256 of the DEFs; the GDS digests of
``scripts/gds_digest.py`` leave out the write times):

.. list-table::
   :header-rows: 1

   * - File
     - Run 012 and this run
   * - ``build/slice/7_route.def``
     - 415382ebaf36cf39b32292b8f4e0a874d4911559b65e2e07f9d0c106a731c338
   * - ``build/slice/noosa_slice.gds``, digest
     - 093a1fb7aca5c2bf97c1c96451b3d107de9d923c25a3a8dd8efbe8a7f7b2c8ff
   * - ``build/top/6_final.def``
     - af8a5013ec28185e2543e157a3ccafeb57b24722f2eeb2b4ebb7637700793c9b
   * - ``build/top/6_final.gds``, digest
     - 708e6a384103bd21b60bcc64821d079d500ac61e189e0915d16405b22d9f056b

Project checks on the 1.1 layouts
=================================

Every project check of ``make signoff`` passed on the ECO slice in the
released top:

::

  XCHECK PASS (913 samples, 0 unknown or wrong control outputs)
  scan: soft_reset_active rose 2211 and fell 2211 times during the shift
  scan: core reset clear differed from rst_n 0 times
  SCAN PASS top, 18 chains
  check_floorplan: 0 missed
  check_vt_mix: PASS: SLVT slice 10.02%, top 4.22%, overall 9.44% (limit 32%)
  check_outline: PASS: utilization 49.62%, widest channel 8.910 um, 0 misses
  check_m6_band: PASS: 729 of 2088 M6 tracks free (34.9%, at least 33.3%), from the abstract build/eco1/slice/noosa_slice.lef
  flat: func slow setup WNS 14.6 ps, TNS 0.0 ps; hold WNS 19.9 ps, TNS 0.0 ps
  flat: func fast setup WNS 227.8 ps, TNS 0.0 ps; hold WNS 6.2 ps, TNS 0.0 ps
  flat: shift slow setup WNS 765.3 ps, TNS 0.0 ps; hold WNS 24.2 ps, TNS 0.0 ps
  flat: shift fast setup WNS 918.2 ps, TNS 0.0 ps; hold WNS 6.6 ps, TNS 0.0 ps
  flat: insertion delay (late) at 48387 flop and memory clock pins: max 533.5 ps, min 488.0 ps, mean 515.9 ps (limit 595 ps)
  flat: link1_clk arrives at 552.3 ps (middle), phase +73.7 ps against the mean
  keepout_report: PASS

The keep-out report (``build/checks_eco1/keepout_report.txt``): 0 cells in
the halo, 0 signal wires or vias below M6 in it, 0 core straps over the PLL
or its halo, VDDPLL static drop 3.21 mV (0.509%) against 2.0%. The M6 band
count is the released slice's, 729 free tracks, since the ECO left the
abstract as it was.

Hand-off views of 1.1
=====================

``make views`` wrote the views of the ECO slice and of the 1.1 top into
``build/eco1/views/`` and read each back (58 s; the ECO slice's models were
already built by the sign-off steps). Among the read-back lines:

::

  check: noosa_slice abstract 121.122 x 133.65 um, 451 signal pins, obstructions on ... M1, M2, M3, M4, M5, M6 ...
  check: noosa_slice slow, 27748 instances and 29129 nets read with build/eco1/views/slice/noosa_slice_slow.spef
  check: PASS noosa_slice slow / typical / fast
  check: noosa_slice noosa_slice_func.sdc, 2 clocks (core_clk, link_clk), 0 warnings, 0 accepted
  check: noosa_slice noosa_slice_pg.v, 281230 instances, 562460 supply pins, 0 not on their supply, 0 cells without both supplies
  check: noosa_top abstract 574.938 x 308.61 um, 1329 signal pins, obstructions on M1, M2, M3, M4, M5, M6, M7, M8, M9
  check: 8 noosa_slice instances in noosa_top; noosa_slice holds 165 child cells and 278446 shapes of its own
  check: PASS noosa_top slow / typical / fast
  check: noosa_top noosa_top_func.sdc, 10 clocks (...), 0 warnings, 1 accepted
  check: noosa_top noosa_top_pg.v, 1083141 instances, 2166282 supply pins, 0 not on their supply, 0 cells without both supplies
  check: input link0_rx_valid slack 273.7 ps      (slow model; 382.9 typical, 442.7 fast)
  check: output link0_tx_valid slack 228.2 ps     (slow model; 332.3 typical, 391.1 fast)

``make views-check-fault`` then planted a fault in each kind of view (the
abstract and model, twice; GDS; parasitics; a corner's Liberty; SDC; netlist
with supply pins) and each read-back failed on its fault, seven of seven.

Further DRC draws of the 1.1 top
================================

::

  drc: top_eco1 seed 2 exit 0 after 3647 s    PASS drc, 308453 markers in 16 stock rules
  drc: top_eco1 seed 3 exit 0 after 3693 s    PASS drc, 302700 markers in 17 stock rules
  drc_windows: top_eco1: top_eco1: drc pass, 360 windows, 357 not in an earlier draw
  drc_windows: top_eco1: drc_top_eco1_seed2: drc pass, 360 windows, 196 not in an earlier draw
  drc_windows: top_eco1: drc_top_eco1_seed3: drc pass, 360 windows, 168 not in an earlier draw
  drc_windows: top_eco1: 721 of 1798 windows covered (40.1%) by 3 draws
  drc_windows: PASS
  drc-windows-fault: the coverage count failed on a missing window, as it must

The ECO slice's two further draws are those of run 014-eco1-slice (at least
82 of 182 windows by three draws); they were not made again in this run.

What was not checked
====================

- ``top_eco1`` is not signed off: the frozen check and the four goals on its
  figures cannot run while the command refuses a frozen start equal to the
  final layout (signoff/pending, tool rows). ``make eco1-top-compare`` stands
  in for them.
- DRC ran on draws of 10 um windows, not on the whole die: at least 721 of
  the 1.1 top's 1,798 windows, and at least 82 of the ECO slice's 182 (run
  014). The memories and the PLL have no layout in the kit and are judged by
  their LEF pins.
- LVS traced metal and vias to every pin, with no device extracted, since
  the kit has no LVS deck.
- Paths through a memory rest on its single typical Liberty view, and the
  PLL's timing and supply current on its generated views.
- The ECO's further slice DRC draws and the merged benches' runs of run 018
  were not repeated in this run.
