=============================================================
024-release-1.2: ECO 2, receive credits after a partner reset
=============================================================

Release 1.1 drove a receive credit in the cycle after E, the first edge at
which the slice samples ``partner_up`` low, since the credit register loaded
from the queue manager's registered copy of ``partner_up``. The partner's rule
discards what the slice drives while ``partner_up`` is low, and no document
gives ``partner_up`` a minimum low time. With ``partner_up`` low for one cycle
it is high again in the cycle after E, so the partner kept that credit, while
the queue manager set the issued count to 0 at E+1. The last packet sent on
the held credits was then dropped and counted in ``UNKNOWN``, or, with the
configuration credit due in that cycle, the partner held two configuration
credits. A partner reset of two cycles or more was not affected.

The fix
=======

The credit register now loads only at an edge that samples the
``partner_up`` port high (``eco/eco2/rtl.patch``, applied to a copy of the
release 1.1 sources):

::

  rx_credit <= partner_up_port && (config_credit_due || lend_fire);

A credit that is not loaded at E is still counted as issued at E and
cleared at E+1 with the other issued counts, so the queue manager's state
agrees with the link. The ingress also acts on the registered copy, for its
word count and word acceptance. A word driven during [t, t+1) is registered
at t+1 and accepted in that cycle if the copy, which is the port sampled at
t+1, is high. It therefore takes exactly the words driven while
``partner_up`` is high, for any low time, and was left as it is. The egress
already used the port.

The ECO stage
=============

``make eco2-slice eco2-views eco2-top`` synthesizes the patched copy, takes
the fan-in cone of ``u_qm.rx_credit`` from it (252 cells, 230 nets entering)
and rebuilds that cone on the routed release 1.1 slice:

::

  eco: before the change, setup 17.2 ps, hold 6.2 ps
  eco: 1 changed registers found
  eco: 246 cells in the released cones
  eco: 175 cells added, 1 registers rewired
  eco: 1 released cells removed
  eco: 1 nets dropped, 401 nets touched
  eco: 593 fillers under new cells left out
  eco: 401 nets to route again
  eco: after the change, setup 17.7 ps, hold 6.2 ps
  eco2: the ECO slice's abstract equals the released one

Synthesis built the new next-state logic with a structure other than the
released one, so only part of the released cone was reused and 175 cells
are new, against the 252 allowed. A first build connected the new AND gate
to the ``partner_up`` port net beside the port's input buffer, and the sign-off
run's electrical check failed (``port_buffers: 1 ports meet logic with no
buffer or pad between: partner_up``). The ECO stage now connects a port
source behind the port's input buffer. The release 1.1 slice rebuilt with
the changed stage has the same DEF as before (sha256 ec8c5cbc...), since
ECO 1's cones take no port directly.

.. image:: ../doc/images/slice_eco2.png
   :width: 400
   :alt: The ECO 2 slice: added cells in red beside the queue manager, the removed gate in blue

The bench
=========

The link partner now keeps a credit that the slice drives while the
partner's own ``partner_up`` is high, the cycle of its rise included, and
flags a partner that holds two configuration credits in every run. The
``partner`` run places ``partner_up`` low for exactly one cycle on link 3 in
three cases. On the release 1.1 register (planted fault ``unmended_credit``)
the first two fail:

::

  link 3: credits for tag 064 in cycles 7142 and 7143, 2 held; partner_up low in cycle 7143 alone; E is edge 7144; credit in cycle E: tag 064
  ERROR link 3: 41 of 42 packets on held credits delivered after a one-cycle partner reset
  ERROR link 3: UNKNOWN after a one-cycle reset on a connection credit (3/21) reads 0001, expected 0000
  link 3: word 1 of a response in cycle 11353, configuration credit due 2 cycles later; partner_up low in cycle 11354 alone; E is edge 11355; credit in cycle E: tag 3ff
  ERROR link 3: second configuration credit, the partner holds two

On the mended design both report ``credit in cycle E: none``, every packet on
a held credit is delivered (41 of 41), ``UNKNOWN`` stays 0, one configuration
credit is held, and a new request is answered. The third case sends word 0
in cycle E and word 1 on the first new credit, and the packet is delivered
on both designs. ``churn`` now draws partner resets, half of them of one
cycle, the ``partner`` run adds one-cycle resets on links 1 and 3 under
traffic, and the ``pool`` run's resets are 1, 8, 13 and 18 cycles long. On
the fault ``churn`` and ``pool`` fail too.

The release run
===============

From a fresh clone of commit 5d4d7b3, with the locked limits where the
sign-off command looks for them::

  make signoff RELEASE=1 THREADS=8 SIGNOFF_THREADS=14
  make views VIEW_SLICE_BUILD=build/eco2/slice VIEW_TOP_GDS=build/eco2/top/6_final.gds THREADS=8
  make views-check-fault VIEW_SLICE_BUILD=build/eco2/slice VIEW_TOP_GDS=build/eco2/top/6_final.gds THREADS=8

``make signoff RELEASE=1`` took 7,660 s (23:20 to 01:28 UTC, 2026-12-23 to
24), built every level from synthesis to GDS and ended with ``signoff:
failed: signoff-top-eco1 signoff-top-eco2``; every other step passed:

::

  SIGNOFF PASS slice: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS top: 32 passed; not applicable: frozen, antenna
  SIGNOFF PASS slice_eco1: 32 passed; not applicable: antenna, levels
  SIGNOFF FAIL top_eco1 (not signed off): 30 passed; failed: frozen, goals; not applicable: antenna, faults
  SIGNOFF PASS slice_eco2: 32 passed; not applicable: antenna, levels
  SIGNOFF FAIL top_eco2 (not signed off): 31 passed; failed: frozen, goals; not applicable: antenna

Both tops fail on their tool rows alone: the frozen check is refused
(``frozen.start is the final layout itself``), and the goals on its figures
have no figure. ``make eco1-top-compare`` and ``make eco2-top-compare`` stand
in and pass (``compare: PASS, only noosa_slice and its own structures
changed``). The frozen check of ``top_eco2`` alone was refused in the same
words at 22:53 UTC, before the run, as was that of ``top_eco1`` at 22:13.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - slice_eco1 / top_eco1
     - slice_eco2 / top_eco2
   * - setup and hold slack (worst of modes and corners)
     - +17.5 / +4.3 ps; +30.6 / +7.4 ps
     - +20.9 / +4.4 ps; +29.1 / +7.4 ps
   * - frozen figures
     - 110 added, 102 removed, 0 moved, 0 resized, 296 nets rerouted; top:
       none (tool rows)
     - 175 added (at most 252), 1 removed, 0 moved, 0 resized, 422 nets
       rerouted; top: none (tool rows)
   * - utilization of the slice
     - 49.6%
     - 49.7%
   * - mutants, all / control
     - 26 of 30 / 20 of 20; 28 of 30 / 20 of 20
     - the same, with the same survivors (slice 5, 9, 14, 30; top 15, 16)
   * - coverage, lines / branches
     - 100% / 100%; 99.8% / 98.1%
     - the same
   * - planted faults caught
     - slice_eco1 4 of 4; top_eco1 has none
     - slice_eco2 5 of 5; top_eco2 1 of 1
   * - bench time, twelve runs (``rtl_simulation_s``)
     - 23.4 s; 31.3 s
     - 24.5 s; 22.3 s

The machine ran further DRC draws beside the run, so the bench times are
not those of an idle machine. At both ECO 2 levels the fault
``unmended_credit`` was first caught by ``churn`` (``BENCH FAIL link 6: src 5
tag 060 seq 39, expected 38``). The figures of ``slice_eco2`` and
``top_eco2`` in runs/signoff.csv were written by ``--record`` from runs on
the same layouts before the release run, and the release run's ``record``
check passed on them. The levels of releases 1.0 and 1.1 gave the figures of
run 020, and their databases the same checksums:

::

  415382ebaf36cf39b32292b8f4e0a874d4911559b65e2e07f9d0c106a731c338  build/slice/7_route.def
  af8a5013ec28185e2543e157a3ccafeb57b24722f2eeb2b4ebb7637700793c9b  build/top/6_final.def
  ec8c5cbc3ad408f501c29170b2faf07d795966b39bb1ddd6c97d52696b465658  build/eco1/slice/7_route.def
  4e6186ac1a4454c0819776d08ae14e8840522f1a0461415c5b2069706889a3f2  build/eco2/slice/7_route.def

Project checks on the 1.2 layouts
=================================

Every project check of ``make signoff`` passed on the ECO 2 slice in the
released top:

::

  XCHECK PASS
  SCAN PASS top, 18 chains
  check_vt_mix: PASS: SLVT slice 10.16%, top 4.22%, overall 9.56% (limit 32%)
  check_outline: PASS: utilization 49.72%, widest channel 8.910 um, 0 misses
  check_m6_band: PASS: 729 of 2088 M6 tracks free (34.9%, at least 33.3%), from the abstract build/eco2/slice/noosa_slice.lef
  flat: func slow setup WNS 12.3 ps, TNS 0.0 ps; hold WNS 19.9 ps, TNS 0.0 ps
  flat: func fast setup WNS 227.8 ps, TNS 0.0 ps; hold WNS 6.2 ps, TNS 0.0 ps
  flat: shift slow setup WNS 765.3 ps, TNS 0.0 ps; hold WNS 24.1 ps, TNS 0.0 ps
  flat: shift fast setup WNS 918.2 ps, TNS 0.0 ps; hold WNS 6.5 ps, TNS 0.0 ps
  flat: insertion delay (late) at 48387 flop and memory clock pins: max 533.5 ps, min 488.0 ps, mean 516.0 ps (limit 595 ps)
  vddpll: PASS: VDDPLL drop 3.21 mV, 0.509% of 0.63 V (limit 2.0%)
  keepout_report: PASS

The flat func setup slack fell from +14.6 ps (1.1) to +12.3 ps. ``make
views`` wrote and read back every view of the ECO 2 slice and the 1.2 top
(62 s, every ``check:`` line PASS; top link ports +274.2 ps in and +228.2 ps
out against 445 ps, slow model), and ``make views-check-fault`` saw each of
the seven planted view faults fail its read-back.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Case (``partner`` run, link 3)
     - Release 1.1 register
     - Release 1.2
   * - credit in cycle E after a one-cycle reset on a connection credit
     - tag 064
     - none
   * - packets on held credits delivered, ``UNKNOWN``
     - 41 of 42, 0001
     - 41 of 41, 0000
   * - configuration credit in cycle E, credits held
     - tag 3ff, two
     - none, one

Further DRC draws of the ECO 2 slice
====================================

The window check of ECO 2 (``make eco-windows ECO=2``) found 45 slice windows
in which the ECO changed a cell, a wire or a shape, 18 of them in the
sign-off run's draw. Beside and after the release run, 29 further draws of
``slice_eco2`` (``make drc-draws DRC_LEVELS=slice_eco2`` for seeds 2 to 19,
then ``signoff run signoff/slice_eco2.toml --only drc --seed N`` for seeds 26
to 36) ran in the working checkout from commit 5d4d7b3 on, on an ECO 2
slice whose DEF equals the release run's (sha256 4e6186ac...). A draw of seed
20 was stopped unfinished and its folder removed, and the draws were
stopped at 02:35 UTC so that the record could land.

::

  drc_windows: slice_eco2: 127 of 182 windows covered (69.8%) by 30 draws
  eco_windows: slice_eco2: changes in 45 windows; 42 of them drawn by 30 draws
  eco_windows: slice_eco2: window column 2 row 5 (wire, GDS layer 20/0, GDS layer 25/0, ...) was changed and not drawn
  eco_windows: slice_eco2: window column 8 row 11 (wire, GDS layer 30/0, GDS layer 35/0, ...) was changed and not drawn
  eco_windows: slice_eco2: window column 8 row 12 (wire, GDS layer 20/0, GDS layer 25/0, ...) was changed and not drawn
  eco_windows: FAIL

Each draw passed, with 0 markers beyond the stock rules (12,413 to 14,219
stock markers). ``make eco-windows-fault ECO=2`` failed on its planted wire,
as it must.

What failed or was not checked
==============================

* ``top_eco1`` and ``top_eco2`` are not signed off: their frozen checks are
  refused and the goals on their figures have no figure (tool rows in
  signoff/pending).
* ``make eco-windows ECO=2`` fails: 3 of the 45 slice windows that ECO 2
  changed have not been drawn, a listed miss.
* No further DRC draw of the 1.2 top was made, so ``make eco-windows-top
  ECO=2`` was not run; the top's only DRC is the sign-off run's draw of 360
  of 1,798 windows.
* The protocol models were not rerun, since they do not model cycles.
* The word 0 case sends that word without a held credit, and the placement
  on the mended design rests on the partner model's conditions (design
  review, Partner reset of one cycle).
