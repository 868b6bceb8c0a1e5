=====================================================
011-release-bench: make signoff with the new checks
=====================================================

Run 010-release left four mutants alive at each level. The testbench
gained three checks (commits b843441, 9d801bd and a61f81b): the connection
entries read 0 after each core reset in mid-traffic, every slice's ``BAD``
counter is carried past 0x7FFF, and the controls at the PLL's pins are
compared with each read of ``PLL_CTRL``. A first form of the PLL check named
``dut.u_pll`` and failed the sign-off's ``design`` check (``bench/inside``:
6 places where the bench reaches inside the design), in the CI trial at
commit 0554f79 and in a ``make signoff`` that was stopped for it. The PLL's
behavioural model now shows its controls through its testbench package, and
the bench compares those.

A fresh clone of commit a61f81b was then built and judged by ``make signoff
THREADS=8 SIGNOFF_THREADS=14``, from synthesis to GDS at both levels, with
the locked limits where the sign-off command looks for them, so ``lock``
was compared at both levels. The layouts are those of 010-release, since no
input of any flow stage changed.

Results
=======

::

  SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  PASS  mutants      2 of 2 items passed, 992 s
  PASS  drc          3 of 3 items passed, 2916 s
          note: the deck ran on 360 of the die's 1798 windows; --seed draws others
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS top: 31 passed; not applicable: frozen, antenna, rebuilt

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 010-release
     - This run
   * - mutants caught at the top, all / control
     - 26 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - mutants caught at the slice, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
   * - bench simulation time, twelve runs, slice / top level
     - not recorded
     - 38.2 / 32.0 s
   * - slice setup / hold
     - +20.9 / +4.3 ps
     - +20.9 / +4.3 ps
   * - top setup / hold
     - +30.4 / +7.6 ps
     - +30.4 / +7.6 ps

The top's survivors now are the three in the free list's search, which the
lending rule keeps from ever being short of a buffer. The slice's are the
same four as before. The drawn lost-reset mutant of the destinations is
not seen by the new reads of entries 0 to 3, though a lost reset of every
entry is. The design review lists each survivor with its reason (Surviving
mutants).

The bench's twelve runs took 38.2 s of simulation at the slice level, with
the CI trial running alongside, and 32.0 s at the top level, against the
40 s that the bench is held to.
The ``errors`` run takes about 15 s of that for the ``BAD`` carry. This
leaves little room for new runs.

Project checks
==============

Every project check passed, and ``make signoff`` ended with ``signoff:
every level and check passed`` after 109 minutes. Each figure equals that
of 010-release:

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
  flat: link1_clk arrives at 552.0 ps (middle), phase +73.7 ps against the mean
  keepout_report: PASS
  signoff: every level and check passed

What was not checked
====================

The same as in 010-release: DRC on a draw of windows, memories and the PLL
by their views, LVS without device extraction.
