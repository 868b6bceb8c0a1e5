=======================================================
top-11-lock-exceptions: the exceptions from ``LOCK``
=======================================================

The top's constraints of release 1.0 held two exceptions from
``u_pll/LOCK``, a bound of one core period and a hold false path. The PLL's
views give the pin no timing arc. Every stage that reads the constraints
warned that no path can start at the pin for the hold false path
(STA-1554), synthesis dropped it, and no check failed on it. The same
warning was taken to mean that the bound constrains nothing as well. This
run tested that on the rebuilt top and found it true of the hold false path
only.

Cause
=====

The layout tool treats the bound as the start of the pin's paths and warns
so, where it warns STA-1554 on the hold false path. Both warnings are kept
in the tools' log excerpts (Exceptions from ``LOCK`` in the top's
constraints). Read on the synthesized top, the bound times the lock
synchronizer's first flop (+1,088.3 ps) and the recovery checks at both
flops of the core reset synchronizer (+1,097.2 ps). No hold path starts at
the pin, with or without the hold false path, and without the bound no path
from the pin is timed at all. The sign-off command's timer warns STA-1554 on
the bound too, but it also times the path:

::

  PASS  slack        36 of 36 items passed
        setup/shift/SS: 1.0915 ns (at least 0), u_pll/LOCK to u_clkrst.u_lock_sync.first_stage$_DFF_PN0_/D

A first trial removed both exceptions. Synthesis gave the same netlist, and
the floorplan, power grid and scan stages the same databases, but the
timing-driven placement came out different, and so did every stage after
it (the trial column below). The bound is therefore in effect, and removing
it would change the released layout.

Fix
===

The hold false path is removed, and the bound stays with a comment that says
what it does. The specification's timing exceptions now give the bound alone
and say what holds the crossing: the two-flop lock synchronizer, and the
core reset synchronizer, which ``LOCK`` asserts asynchronously and which
releases the reset through its two flops. The sign-off command's crossings
check judges both structures (Noosa-EXP specification, Timing exceptions).

Rebuilt top
===========

``make gds-top THREADS=4`` rebuilt the top from synthesis, since every
stage's key holds the constraints. It took 4 min 28 s. The checksums of run
012-release-1.0 are those of the copies of its files in this build folder,
taken before any rebuild. With the release constraints, a control rebuild
gave every DEF and database of run 012 byte for byte, so the flow repeats
exactly on this machine.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - File (SHA-256, first 16 digits)
     - run 012-release-1.0
     - hold false path removed
     - trial, both removed
   * - ``synth/noosa_top.v``
     - equal to the others
     - equal
     - equal
   * - ``2_floorplan`` to ``3_scan`` (DEF and database)
     - equal to the others
     - equal
     - equal
   * - ``4_place.def``
     - ``76d499094e13b841``
     - ``76d499094e13b841``
     - ``88b9b8a07bfaf5ae``
   * - ``6_final.def``
     - ``af8a5013ec28185e``
     - ``af8a5013ec28185e``
     - ``5d064be54cfbc252``
   * - ``6_final.odb``
     - ``d5ac425cc8087b02``
     - ``d5ac425cc8087b02``
     - ``5f2f86e4956ad555``
   * - ``6_final.spef``
     - ``7e8720c6a8572002``
     - ``7e8720c6a8572002``
     - ``8cf60831d8c0ae7e``
   * - ``6_final.gds``, bytes
     - ``61f99a0b4da37dbc``
     - ``48ec99970c88ef63``
     - not kept
   * - ``6_final.gds``, digest without write times
     - ``708e6a384103bd21``
     - ``708e6a384103bd21``
     - ``e86110c7b24d843f``

The full checksums of the two final files, before and after:

::

  af8a5013ec28185e2543e157a3ccafeb57b24722f2eeb2b4ebb7637700793c9b  6_final.def (run 012 and rebuilt)
  d5ac425cc8087b02d7dfac9e6c04a3cb4becbf679e0458b3bdead53b04f1db3d  6_final.odb (run 012 and rebuilt)
  61f99a0b4da37dbc6011ab34ea5bdda7484dd9bc6df1e1468bc3a14658add676  6_final.gds (run 012)
  48ec99970c88ef63065b1071460000cca05d5d6fa4496dc4daa315c22068035a  6_final.gds (rebuilt)

Every DEF and database from ``2_floorplan`` to ``6_final``, and the SPEF,
equal those of run 012.

The GDS holds its write time in the header of the library and of each of
its 186 structures, so its bytes differ from one write to the next.
``scripts/gds_digest.py`` zeroes those dates and hashes the rest. Both
writes give one digest (the first file is the copy of run 012's GDS, taken
before the rebuild, its folder left out):

::

  gds_digest: 708e6a384103bd21b60bcc64821d079d500ac61e189e0915d16405b22d9f056b  release_6_final.gds (16863914 records, 187 dates zeroed)
  gds_digest: 708e6a384103bd21b60bcc64821d079d500ac61e189e0915d16405b22d9f056b  build/top/6_final.gds (16863914 records, 187 dates zeroed)
  gds_digest: PASS the 2 files are equal beyond their write times

``tests/cases/gds_digest_test.py build/top/6_final.gds`` showed that the
digest fails when one shape moves. The rebuilt GDS, against a copy with its
first boundary moved by one unit in x, gave (the copy's folder left out):

::

  gds_digest: 708e6a384103bd21b60bcc64821d079d500ac61e189e0915d16405b22d9f056b  build/top/6_final.gds (16863914 records, 187 dates zeroed)
  gds_digest: c397a84d33ef7c4a90d9b67a7d63e8a384b16928ff3073fb631365bc4ac2597f  layout_moved.gds (16863914 records, 187 dates zeroed)
  gds_digest: FAIL the 2 files differ beyond their write times

Without a layout the test builds a small library of its own and runs in CI.

Constraint check
================

``make sdc-check`` reads each level's constraints on its synthesized netlist
in every mode (the slice in its flow, func and shift readings, the top in
func and shift) and fails where the layout tool warns STA-1554. It passed in
all five sessions. On the release 1.0 constraints of the top, written out
with ``git show 4b84950:constraints/top.sdc`` and read through ``make
sdc-check-of``, it fails (folders left out of the paths):

::

  [WARNING STA-1554] top_release.sdc line 95, set_false_path: no path can start at 'u_pll/LOCK'.
  sdc: FAIL noosa_top func, an exception of top_release.sdc names a pin at which no path can start

``make sdc-check-fault`` plants the hold false path from ``LOCK`` in a copy
of the constraints (``tests/cases/top_lock_hold.sdc``) and passes only when
the check fails on it:

::

  sdc: FAIL noosa_top func, an exception of tests/cases/top_lock_hold.sdc names a pin at which no path can start
  sdc-check-fault: the check failed on the planted fault, as it must

CI now runs the slice's check after the slice's placement, and the top's
check and its fault after the top's early sign-off, with the planned slice
views. Those three steps were run by hand, the top's in a build folder of
their own, and passed.

Sign-off
========

``signoff run signoff/top.toml --only timing,crossings,sdc -j 4 --out
build/signoff/top_timing`` on the rebuilt top, 11 min:

::

  PASS  crossings    13 of 13 items passed, 234 s
        note: listed with a reason, and not verified: other/rst_n, other/u_cfg.soft_reset_request, other/u_pll/LOCK
  PASS  parasitics   3 of 3 items passed, 362 s
  PASS  electrical   13 of 13 items passed, 363 s
  PASS  slack        36 of 36 items passed, 363 s
  PASS  corners      11 of 11 items passed, 363 s
  PASS  clocks       10 of 10 items passed, 662 s
  PASS  constrained  19 of 19 items passed, 662 s
  PASS  exceptions   3 of 3 items passed, 662 s
  PASS  sdc          21 of 21 items passed, 664 s
  SIGNOFF PARTIAL top (not signed off): 9 passed

The crossings check passed ``synchroniser/u_pll/LOCK`` (1 crossing) and
``reset/u_pll/LOCK`` (2 crossings).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-10-timing-exceptions
     - This run
   * - setup / hold
     - +30.4 / +7.6 ps
     - +30.4 / +7.6 ps
   * - exceptions / excepted endpoints
     - 25 / 176
     - 24 / 170
   * - bound from ``LOCK`` into the lock synchronizer (slow)
     - +1,091.5 ps (func)
     - +1,091.5 ps (func and shift)

Scan shift
==========

The top's scan bench lost the chain count and RTL probe of the removed RTL
run (design review, Review of release 1.0). ``make scan-shift`` and ``make
scan-shift-fault`` then ran on the rebuilt top's final layout in 62 s:

::

  scan: LOCK rose 177 and fell 177 times during the shift
  scan: soft_reset_active rose 2211 and fell 2211 times during the shift
  scan: core reset clear differed from rst_n 0 times
  SCAN PASS top, 18 chains
  scan-shift-fault: every seeded fault caught

Not checked
===========

Only the timing, crossings and sdc groups of the top's sign-off ran. The
slice was not rebuilt or signed off, since its constraints did not change.
``make views`` was not rerun, so the top's hand-off SDC views still carry
the hold false path. The flat timing and the other project checks were not
rerun, because the top's databases are unchanged. ``make ci`` was not run as
a whole. The crossings check lists the shift-mode entries of scheme other,
``LOCK`` among them, without verifying them.

A weakness of the flow was found on the way and is not fixed. The top's
floorplan key is meant to hash the slice and PLL views, but
``TOP_VIEW_FILES`` is set again by the hand-off views' make file, which
comes later, so the key hashes the hand-off views of the top instead. The
key here changed although no input of the floorplan had, and a change of
the slice's views alone would not rerun the top's floorplan.
