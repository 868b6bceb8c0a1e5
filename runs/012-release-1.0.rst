==========================================
012-release-1.0: release 1.0 of noosa_top
==========================================

Release 1.0 was built from a fresh clone of commit 623ed89, with the locked
limits where the sign-off command looks for them, so ``lock`` was compared
at both levels. The run was::

  make signoff RELEASE=1 THREADS=8 SIGNOFF_THREADS=14
  make views
  make views-check-fault

and the commands of ``make drc-draws`` by hand, so that the draws could run
alongside the project's checks: ``signoff run signoff/LEVEL.toml --only drc
--seed SEED --out build/signoff/drc_LEVEL_seedSEED`` for seeds 2 and 3, the
top's with ``-j 7`` each from the end of the top's sign-off run and the
slice's with ``-j 2`` each, then ``python3 scripts/drc_windows.py
build/signoff`` and ``make drc-windows-fault``.

``RELEASE=1`` runs the sign-off command with ``--release`` at both levels, so
the whole sign-off of each level in ``make signoff`` is the release run. The
clone was moved to commit 4b84950 after the slice's sign-off run and before
the project's checks. That commit changes only the floorplan check, whose
utilization target had been read from the floorplan script and is now the
specification's 50% (the CI trial at 623ed89 had failed it with a target of
nan), and the README. No build step reads either file, so every stage of the
flow, both sign-off runs and the checks before ``check-slice`` ran on what
4b84950 holds. Commit 4b84950 is the release commit.

The layouts are those of run 011-release-bench. Synthesis gives the same
netlists at both levels (the slice's ``synth.v``, its routed DEF and GDS,
and the top's netlist are byte for byte those of run 011), since the new
assertions of the queue manager are simulation only, and the constraints
changed in their comments alone. Since run 011 the slice outline is frozen
in the floorplan, the locked limits bound ``die_area_um2`` at both levels,
and the PLL's views are compared with a fresh build from their generator.

Sign-off
========

::

  SIGNOFF PASS slice: 31 passed; not applicable: frozen, antenna, levels
  PASS  goals        1 of 1 items passed, 0 s        die_area_um2 16188 (at most 16200)
  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  faults       4 of 4 items passed, 136 s
  PASS  mutants      2 of 2 items passed, 1191 s    26 of 30 caught (1 others proved equivalent); 20 of 20
  PASS  drc          3 of 3 items passed, 1118 s    the deck ran on 37 of the die's 182 windows

  SIGNOFF PASS top: 32 passed; not applicable: frozen, antenna
  PASS  goals        2 of 2 items passed, 0 s        die_area_um2 1.7743e+05 (at most 1.775e+05)
  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  faults       6 of 6 items passed, 177 s
  PASS  mutants      2 of 2 items passed, 1094 s    28 of 30 caught (1 set aside); 19 of 20
  PASS  drc          3 of 3 items passed, 2913 s    the deck ran on 360 of the die's 1798 windows
  PASS  record       19 of 19 items passed, 0 s

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - 011-release-bench
     - This run
   * - checks passed, slice / top
     - 28 / 31
     - 31 / 32 (goals, rebuilt, faults at the slice; goals and rebuilt at the top)
   * - outline goal, slice / top
     - not judged
     - 16,188 / 177,432 um2 (at most 16,200 / 177,500)
   * - slice setup / hold
     - +20.9 / +4.3 ps
     - +20.9 / +4.3 ps
   * - top setup / hold
     - +30.4 / +7.6 ps
     - +30.4 / +7.6 ps
   * - static IR drop, slice VDD / VSS
     - 0.34%
     - 0.32% / 0.34%
   * - static IR drop, top VDD / VSS / VDDPLL
     - 1.84% / 1.75% / 0.89%
     - 1.84% / 1.75% / 0.89%
   * - coverage, slice lines / branches
     - 100% / 100%
     - 100% (578 lines) / 100%
   * - coverage, top lines / branches
     - 99.8% / 98.1%
     - 99.8% / 98.1%
   * - mutants, slice all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
   * - mutants, top all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - planted faults caught, slice / top
     - none / 2 of 2
     - 4 of 4 / 6 of 6
   * - bench simulation time, twelve runs, slice / top level
     - 38.2 / 32.0 s
     - 37.4 / 37.4 s

The planted faults are the queue manager's four (a tail free one cycle late,
a held write kept a second cycle, the clear decode of one buffer inverted,
one search bit stuck at 0), each caught by its assertion at both levels, and
the top's two latency faults. The surviving mutants are those of run 011:
the three free-list search mutants at the top, whose faults the assertions
catch but which the mutant draw judges without assertions, and at the slice
the open on entry i^1, the scheduler's slot-2 compare, the clock gate's test
enable, and a reset term of entry 15's destination write (design review,
Surviving mutants).

Project checks
==============

``make signoff`` ended with ``signoff: every level and check passed``
after 131 minutes (20:42 to 22:53, with a CI trial and the
top's two further DRC draws running alongside for part of it).

::

  XCHECK PASS (913 samples, 0 unknown or wrong control outputs)
  scan: soft_reset_active rose 2211 and fell 2211 times during the shift
  scan: core reset clear differed from rst_n 0 times
  SCAN PASS top, 18 chains
  check_floorplan: 0 missed
  check_vt_mix: PASS: SLVT slice 10.03%, top 4.22%, overall 9.44% (limit 32%)
  check_outline: PASS: utilization 49.61%, widest channel 8.910 um, 0 misses
  check_m6_band: PASS: 729 of 2088 M6 tracks free (34.9%, at least 33.3%), from the abstract build/slice/noosa_slice.lef
  flat: func slow setup WNS 18.5 ps, TNS 0.0 ps; hold WNS 19.9 ps, TNS 0.0 ps
  flat: func fast setup WNS 227.1 ps, TNS 0.0 ps; hold WNS 6.2 ps, TNS 0.0 ps
  flat: shift slow setup WNS 765.3 ps, TNS 0.0 ps; hold WNS 24.9 ps, TNS 0.0 ps
  flat: shift fast setup WNS 918.2 ps, TNS 0.0 ps; hold WNS 7.3 ps, TNS 0.0 ps
  flat: insertion delay (late) at 48387 flop and memory clock pins: max 533.5 ps, min 488.0 ps, mean 515.7 ps (limit 595 ps)
  flat: link1_clk arrives at 552.0 ps (middle), phase +73.7 ps against the mean
  keepout_report: PASS
  signoff: every level and check passed

The flat timing now also gives the worst slack through each of the slice's
port budget groups, at every slice (Slice port budgets, Budgets against the
flat timing). At the slow corner in func:

::

  flat: budget link inputs (input 485 ps, 600 pins): setup +18.5 ps, hold +113.1 ps
  flat: budget link outputs (output 485 ps, 680 pins): setup +198.7 ps, hold +114.5 ps
  flat: budget spine outputs (output 926 ps, 1040 pins): setup +184.0 ps, hold +75.0 ps
  flat: budget crossbar inputs (input 200 ps, 608 pins): setup +542.9 ps, hold +107.4 ps
  flat: budget grant and avail inputs (input 500 ps, 112 pins): setup +174.7 ps, hold +107.4 ps
  flat: budget configuration inputs (input 600 ps, 496 pins): setup +159.2 ps, hold +91.8 ps
  flat: budget scan inputs (input 50% of the period, 16 pins): setup +22.7 ps, hold +81.9 ps
  flat: budget scan outputs (output 50% of the period, 16 pins): setup +60.5 ps, hold +246.3 ps

Keep-out and VDDPLL report
==========================

The keep-out report of the requirements is written by ``make
keepout-report`` (the last step of ``make signoff``) from the final layout,
to ``build/checks_project/keepout_report.txt``:

::

  PLL keep-out and VDDPLL report, 2026-12-21
  top database: build/top/6_final.def
  drop run on: build/top/6_final.odb

  standard cells in the 10 um halo                                0  limit 0      met
  signal wires and vias below M6 in the halo                      0  limit 0      met
  VDD and VSS straps over the PLL or its halo                     0  limit 0      met
  VDDPLL static drop at 3 mA, of 0.63 V            3.21 mV (0.509%)  limit 2.0%   met

  keepout_report: PASS

Hand-off views
==============

``make views`` built every view of both levels from the routed databases
of this checkout into ``build/views/slice/`` and ``build/views/top/`` and
read each one back, in 28 steps and 181 s on four threads (173.7 s summed
over the steps). ``make views-check-fault`` then planted one fault in each
kind of view, and each read-back failed on it (20 s).

::

  check: noosa_slice abstract 121.122 x 133.65 um, 451 signal pins
  check: 451 pins in the model, 0 only in the abstract, 0 only in the model
  check: input rx_valid slack 427.1 ps
  check: output tx_valid slack 425.1 ps
  check: PASS build/views/slice/noosa_slice.gds
  check: noosa_slice slow, 27740 instances and 29121 nets read with build/views/slice/noosa_slice_slow.spef
  check: 0 drivers without parasitics, 0 partly without (120 of 120 listed reach no pin or are ties)
  check: noosa_top abstract 574.938 x 308.61 um, 1329 signal pins, obstructions on M1, M2, M3, M4, M5, M6, M7, M8, M9
  check: 1329 pins in the model, 0 only in the abstract, 0 only in the model
  check: input link0_rx_valid slack 273.5 ps
  check: output link0_tx_valid slack 228.2 ps
  check: 8 noosa_slice instances in noosa_top; noosa_slice holds 165 child cells and 277214 shapes of its own
  check: PASS build/views/top/noosa_top.gds
  check: noosa_top slow, 25082 instances and 27602 nets read with build/views/top/noosa_top_slow.spef
  check: 0 drivers without parasitics, 0 partly without (88 of 88 listed reach no pin or are ties)

The typical and fast SPEF files passed the same read-back at both levels.
The link ports' slacks are those of the slow-corner models against the
budgets (485 ps at the slice, 445 ps at the top), with the outside clock at
the budget origin that each model's ``_origin.txt`` gives.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - ``build/views/slice/`` (bytes)
     - ``build/views/top/`` (bytes)
   * - GDS
     - noosa_slice.gds 52,417,190
     - noosa_top.gds 165,981,116
   * - LEF
     - noosa_slice.lef 154,854
     - noosa_top.lef 281,460
   * - Liberty, slow / typical / fast
     - 1,222,012 / 1,253,241 / 1,222,238
     - 3,405,412 / 3,499,259 / 3,444,028
   * - netlist / with supply pins
     - 3,397,237 / 20,353,479
     - 2,663,215 / 70,717,564
   * - SPEF, each corner
     - 33,017,670
     - 51,059,995
   * - SDC, func / shift
     - 201,240 / 201,246
     - 795,240 / 583,091

Further DRC draws
=================

Two further draws of windows at each level (seeds 2 and 3) found no
marker beyond the rules that stock blocks break:

::

  PASS  drc          3 of 3 items passed, 1346 s    slice, seed 2: 37 of the die's 182 windows
  PASS  drc          3 of 3 items passed, 1252 s    slice, seed 3: 37 of the die's 182 windows
  PASS  drc          3 of 3 items passed, 3619 s    top, seed 2: 360 of the die's 1798 windows
  PASS  drc          3 of 3 items passed, 3636 s    top, seed 3: 360 of the die's 1798 windows

The window count places each window's layout on the die's grid of 10 um
windows:

::

  drc_windows: slice: slice: drc pass, 37 windows, 37 not in an earlier draw
  drc_windows: slice: drc_slice_seed2: drc pass, 37 windows, 25 not in an earlier draw
  drc_windows: slice: drc_slice_seed3: drc pass, 37 windows, 19 not in an earlier draw
  drc_windows: slice: 81 of 182 windows covered (44.5%) by 3 draws
  drc_windows: top: top: drc pass, 360 windows, 357 not in an earlier draw
  drc_windows: top: drc_top_seed2: drc pass, 360 windows, 196 not in an earlier draw
  drc_windows: top: drc_top_seed3: drc pass, 360 windows, 168 not in an earlier draw
  drc_windows: top: 721 of 1798 windows covered (40.1%) by 3 draws
  drc_windows: PASS
  drc-windows-fault: the coverage count failed on a missing window, as it must

A few windows with little in them, such as those over the PLL's halo, are
placed by their small shapes alone (1 of the slice's and 11 of the top's),
and three of the top's first draw fall on one place with another, so the
counts of windows covered are lower bounds. Together the three draws cover
at least 44.5% of the slice and 40.1% of the top.

What was not checked
====================

- DRC ran on three draws of 10 um windows, at least 81 of the slice's 182
  and 721 of the top's 1,798, not on the whole die.
  The memories and the PLL have no layout in the kit and are judged by their
  LEF pins.
- LVS traced metal and vias to every pin, with no device extracted, since
  the kit has no LVS deck.
- Every path through a memory rests on its single typical Liberty view, and
  the PLL's timing and supply current on its generated views, so those
  figures are estimates.
- The D1 case of ``pool`` does not reach an open response that leaves
  before the tail write, and the planted copy of the RTL before commit
  1fcf032 passes the bench (design review, D1). Only the pipeline model's
  fault shows the old behaviour.
- The top's timing models are made in shift mode, since in func the core
  clock starts inside the block (integration notes, Hand-off views).
- ``make views`` reads back the slow-corner models only. The SDC views and
  the netlists with supply pins are written but not read back.
