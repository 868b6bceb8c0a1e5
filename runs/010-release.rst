==================================================
010-release: make signoff from a clean checkout
==================================================

A fresh clone of commit b788668 was built and judged by ``make signoff
THREADS=8 SIGNOFF_THREADS=14``: both levels from synthesis to GDS, the
slice's views in one session a corner, a whole sign-off run at each level,
then the four-state reset simulation, the scan shift, the slice's floorplan
check, the layout checks with flat timing, and the keep-out report. It took
117 minutes.

Every step passed but one. The top's sign-off run failed only its
``record`` check, since the table of recorded figures had no row for the
top yet:

::

  SIGNOFF PASS slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for top: run once with --record, and commit it
  SIGNOFF FAIL top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt
  signoff: failed: signoff-top

A second whole run of the top on the same build with ``--record``
(``signoff run signoff/top.toml -j 12 --record``) wrote the top's rows into
runs/signoff.csv. Its verdict is given below.

The clone's parent folder held no copy of the locked limits, so both runs of
``make signoff`` reported ``lock`` as not applicable. ``signoff lock`` and
``--only lock`` at each level, run in the same clone once the locked limits
could be found, passed (2 of 2 files unchanged at each level), and the
recording run of the top compared them too.

Slice
=====

::

  PASS  slack        36 of 36 items passed, 446 s
  PASS  drc          3 of 3 items passed, 1232 s
          note: the deck ran on 37 of the die's 182 windows; --seed draws others
          note: 13794 markers lie in 12 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 1318 s
  PASS  ir           2 of 2 items passed, 1497 s
  PASS  record       19 of 19 items passed, 0 s

Every figure equals that of 009-final-signoff, since the slice's RTL, its
constraints and its flow have not changed since then: setup +20.9 ps at the
slow corner, hold +4.3 ps at the fast corner, drop 0.34%, 34.1 mW on the
workload, 22,206 synthesized cells, coverage 100% of lines and branches, and
26 of 30 mutants caught (20 of 20 in control logic).

Top
===

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 009-final-signoff
     - This run
   * - setup slack, slow corner, func
     - met
     - +30.4 ps (``scan_in[2]`` to ``u_slice1/scan_in[0]``)
   * - hold slack, fast corner
     - met
     - +7.6 ps (shift), +12.4 ps (func)
   * - static IR drop, VDD / VSS / VDDPLL
     - 6.53% / 7.91% / not read
     - 1.84% / 1.75% / 0.89%
   * - DRC beyond the stock rules
     - not finished
     - 0 in 360 of 1,798 windows
   * - coverage of lines / branches
     - 99.8% / 98.1%
     - 99.8% / 98.1%
   * - mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - power on the workload, typical corner
     - 284 mW
     - 288.5 mW

::

  PASS  gatesim      24 of 24 items passed, 332 s
  PASS  slack        36 of 36 items passed, 942 s
  PASS  ir           3 of 3 items passed, 1433 s
  PASS  drc          3 of 3 items passed, 3054 s
          note: the deck ran on 360 of the die's 1798 windows; --seed draws others
          note: 301623 markers lie in 17 rules that stock blocks break too, and are not judged
  PASS  faults       2 of 2 items passed, 121 s

The two planted faults (a slow allocator and a late crossbar, each behind
the latency assertions of review finding R8) were each caught by the bench.

The router ended with 0 violations at both levels. At the top's global
route, 10 gcell edges stood over the adjusted capacity with free tracks on
every one, and the slice's had no overflow.

Project checks
==============

::

  XCHECK PASS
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
  keepout_report: PASS

The forwarded clocks arrive +62.0 to +73.7 ps after the mean register
arrival at the slow corner and +37.5 to +45.3 ps at the fast one. The scan
shift ran on the routed layouts of both levels with LOCK toggling (177
rises), through 48,301 scan flops. The VDDPLL drop is 3.21 mV (0.509%) by
the project's own analysis of the M8 feed.

Every figure of the layouts and checks equals that of top-09-grid-abstract,
which was built from the same scripts in the working build.

What was not checked
====================

- DRC ran on a draw of windows (37 of 182 at the slice, 360 of 1,798 at the
  top), not on the whole die.
- Paths and power that touch the memories rest on their typical-only
  timing views and are estimates. The PLL's power and the slice's inside the
  top are taken from their views and the slice's own run.
- LVS traced metal and vias to the cells' pins, with no device extracted,
  since the kit has no LVS deck.
- Four mutants survived at each level (``mutants`` passes at 26 of 30).
  Three of them got new checks in the testbench after this run, and the
  other five behave as the correct design does at the ports. The design
  review lists each one (Surviving mutants), and run 011-release-bench
  repeats ``make signoff`` with the new testbench.
