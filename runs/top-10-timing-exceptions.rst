==========================================================
top-10-timing-exceptions: the shift-mode soft reset path
==========================================================

Every exception of the two constraint files now has its reason beside it,
with the clocks it joins, and the specification lists them (Noosa-EXP
specification, Timing exceptions). All but one join two clocks, or start at
a pin without a clock. The one inside a single clock is the shift-mode false
path from ``soft_reset_active`` to the core reset synchronizer, since in
shift every register runs on ``scan_clk``. This run asked whether
``test_mode`` = 1 removes that path by case analysis, so that the exception
could go.

Case analysis
=============

In the RTL the clear is ``rst_n & (test_mode | (pll_lock & !soft_reset_active))``.
Synthesis maps it to one AO32 cell, ``_19959_``, which the routed layout of
run 011-release-bench keeps in its SLVT flavour:

::

  AO32x1_ASAP7_75t_L _19959_ (.Y(_11436_), .A1(rst_n), .A2(_01720_), .A3(_02771_), .B1(rst_n), .B2(test_mode));

``_01720_`` is the register's inverted output and ``_02771_`` is ``LOCK``.
With ``test_mode`` = 1 the output equals ``rst_n``, but only because
``rst_n`` drives both A1 and B1. The timer propagates the constant to B2
alone and leaves the output unknown, so the arc from A2 stays live:

::

  paths: clear gate _19959_/B2 (AO32x1_ASAP7_75t_SL) logic value 1
  paths: clear gate _19959_/Y (AO32x1_ASAP7_75t_SL) logic value X

The routed top was loaded in OpenROAD (4 threads) with the slices' and the
PLL's slow views and the layout's own parasitics, in mode shift, once with
the committed constraints and once with a copy without the false path.
The script is ``tests/cases/soft_reset_paths.tcl``:

::

  PATHS_SDC=constraints/top.sdc PATHS_BUILD=build SS_LIBS="..." \
    openroad -threads 4 -no_splash -exit tests/cases/soft_reset_paths.tcl

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check, ``soft_reset_active`` to the core reset synchronizer
     - without the false path
     - with it
   * - recovery, at ``q`` (``report_checks -path_delay max``)
     - +9,872.4 ps
     - no path
   * - removal, at ``first_stage``
     - -103.0 ps
     - no path
   * - unconstrained, late and early
     - the same two paths
     - no path

The removal check fails because the register is clocked from the reference
clock multiplexer's tree (145 ps) and the synchronizer from the core tree
(574 ps). The path never switches in shift, so the exception is kept.

Assertion
=========

The scan shift run now holds the mask instead. In the top run the testbench
compares the clear at both synchronizer flops with ``rst_n`` after every
change, and requires ``soft_reset_active`` to rise and fall at least four
times. A seeded fault in ``make scan-shift-fault`` ANDs the register's
inverted output into the clear at both flops.

::

  scan: soft_reset_active rose 2211 and fell 2211 times during the shift
  scan: core reset clear differed from rst_n 0 times
  SCAN PASS top, 18 chains

  scan: FAIL core reset clear, 00 at the synchronizer with rst_n 1 and soft_reset_active 1 at 89305001 ps
  scan: core reset clear differed from rst_n 2213 times
  scan: soft reset left unmasked in the core reset clear caught by the core reset clear check, every chain intact

Both ran on the netlists written from the final layouts of run
011-release-bench (``make scan-shift`` and ``make scan-shift-fault``). The
other seeded faults were caught as before.

Sign-off
========

Only comments changed in the constraints, so the figures equal those of run
011-release-bench. ``signoff run ... --only sdc,constrained,exceptions,slack,clocks -j 4``
on the layouts of that run:

::

  PASS  slack        36 of 36 items passed, 520 s
  PASS  clocks       10 of 10 items passed, 922 s
  PASS  constrained  19 of 19 items passed, 922 s
  PASS  exceptions   3 of 3 items passed, 922 s
  PASS  sdc          21 of 21 items passed, 924 s
  SIGNOFF PARTIAL top (not signed off): 5 passed
  PASS  slack        36 of 36 items passed, 365 s
  PASS  exceptions   3 of 3 items passed, 746 s
  PASS  constrained  19 of 19 items passed, 747 s
  PASS  clocks       10 of 10 items passed, 747 s
  PASS  sdc          20 of 20 items passed, 748 s
  SIGNOFF PARTIAL slice (not signed off): 5 passed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 011-release-bench
     - This run
   * - top setup / hold
     - +30.4 / +7.6 ps
     - +30.4 / +7.6 ps
   * - top exceptions / excepted endpoints
     - not recorded
     - 25 / 176
   * - slice setup / hold
     - +20.9 / +4.3 ps
     - +20.9 / +4.3 ps
   * - slice exceptions / excepted endpoints
     - not recorded
     - 6 / 12

In shift the worst recovery check of the top is +771.2 ps at the slow
corner, from ``rst_n`` into the core reset synchronizer. The other checks of
a whole sign-off run were not made here, which is why both levels read
PARTIAL.

Flat timing
===========

``make flat-timing THREADS=4`` timed both levels flat with the new
constraints, on the same layouts. All four sessions give the figures of
run 011-release-bench:

::

  flat: func slow setup WNS 18.5 ps, TNS 0.0 ps; hold WNS 19.9 ps, TNS 0.0 ps
  flat: func fast setup WNS 227.1 ps, TNS 0.0 ps; hold WNS 6.2 ps, TNS 0.0 ps
  flat: shift slow setup WNS 765.3 ps, TNS 0.0 ps; hold WNS 24.9 ps, TNS 0.0 ps
  flat: shift fast setup WNS 918.2 ps, TNS 0.0 ps; hold WNS 7.3 ps, TNS 0.0 ps
  flat: insertion delay (late) at 48387 flop and memory clock pins: max 533.5 ps, min 488.0 ps, mean 515.7 ps (limit 595 ps)

The timer warns in every session, flat and in sign-off, that ``u_pll/LOCK``
is not a valid start point (STA-1554), because the PLL's views give the pin
no timing arc. Sign-off still lists a bound of +1,091.5 ps from ``LOCK`` into
the lock synchronizer at the slow corner in func. Whether the timer applies
the ``set_max_delay`` and hold exception from ``LOCK`` to every path was not
settled here. Run top-11-lock-exceptions settled it later: the bound makes
``LOCK`` the start of its paths and times them, and the hold exception
constrains nothing and has been removed.

Not checked
===========

The scan shift of the top's RTL with the slice netlists in its eight places
(chains 0 to 15) exits 1, with its 16 chains passing and ``SCAN PASS``
printed, because the top's latency assertions of design review R8 fire while
random scan data moves through the slices. It did so before the clear check
was added, and it is not part of ``make signoff``. Its target has since been
removed (run top-11-lock-exceptions). The slice views and the top layout were
not rebuilt, since no constraint changed in effect.
