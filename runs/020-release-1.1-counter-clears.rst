==========================================================================
020-release-1.1-counter-clears: release 1.1 with the ECO bench's TX clears
==========================================================================

Run 016-eco1-bench left two cases of the counter rule untested: a clear of
``TX`` at the edge of an increment, and a clear of ``BAD`` or ``UNKNOWN``
below 0xFFFF at the edge of an increment. Commit b764f9c adds both to the
ECO bench (``eco/tb.patch``, ``errors`` run) and two planted faults to
``slice_eco1``; the RTL, the constraints, the flow and the layouts are
unchanged. This run is the release run of release 1.1 at that commit.

The bench change
================

- After the stream that clears ``BAD`` or ``UNKNOWN`` at 0xFFFF on links 0,
  1, 4 and 5 and ``RX`` on links 2, 3, 6 and 7, a second stream swaps the
  roles: ``BAD`` or ``UNKNOWN`` below 0xFFFF on links 2, 3, 6 and 7, and
  ``RX`` on the others. The link partner places word 1 of a packet 3 cycles
  after word 1 of the write request, as before.
- The link partner now counts every packet that the slice transmits,
  responses included, and the run reads ``TX`` on every link against that
  count (``TX since the reset``).
- Traffic then runs at full rate from each link to the next, and each link
  in turn stops its own sending and clears ``TX`` until a clear meets the
  count of a transmitted packet (at most eight tries, each one cycle later).
  The meeting is placed from the ``TX`` count edge that the interface notes
  now state (Noosa-EXP ports and registers, Slice registers): a packet whose
  word 1 is driven on the transmit link during [m, m+1) is counted at edge
  m+1, so a request whose word 1 is driven during [j, j+1) meets the packet
  whose word 1 is driven during [j+5, j+6). ``TX`` is then read against the
  partner's exact count.
- The run fails unless some clear met a count of ``BAD`` or ``UNKNOWN`` at
  0xFFFF, some clear of them met one below 0xFFFF, some clear of ``RX`` met
  one, and on every link a clear of ``TX`` met one.

A first form, which sent the ``TX`` clears while the link also sent its own
packets, found no meeting on any link in eight tries each: the request then
always starts on a packet boundary of the link's own stream, in step with the
transmitted stream, so its parity never changed. The run failed with ``no
clear of TX met a count`` on every link, and the link's own sending now stops
for its tries.

The ``errors`` run at the top of ``top_eco1`` reports one meeting of each
kind on every link, each at the first try for ``TX``:

::

  link 0: clears that met a count: BAD 1, UNKNOWN 0, RX 1, TX 1, at 0xFFFF 1
  link 2: clears that met a count: BAD 1, UNKNOWN 0, RX 1, TX 1, at 0xFFFF 0

and the like on the other links. The planted faults, each a further RTL patch
after the ECO's:

::

  tx_increment_wins pass caught by bench:run/test=errors: BENCH FAIL link 0:
    TX after the stream: TX reads 0412, expected 0067
  increment_wins_below_max pass caught by bench:run/test=errors: BENCH FAIL link 2:
    counting again below 0xFFFF (2/20) reads 0050, expected 001f

``tx_increment_wins`` lets an increment of ``TX`` win over a clear, with the
other counters as specified; ``increment_wins_below_max`` lets an increment
of ``BAD`` or ``UNKNOWN`` win while below 0xFFFF, with the clear still
winning at 0xFFFF, so the checks of run 016 pass on it.

The run
=======

From a fresh clone of commit b764f9c, with the locked limits where the
sign-off command looks for them::

  make signoff RELEASE=1 THREADS=8 SIGNOFF_THREADS=14
  make views VIEW_SLICE_BUILD=build/eco1/slice VIEW_TOP_GDS=build/eco1/top/6_final.gds THREADS=8
  make views-check-fault VIEW_SLICE_BUILD=build/eco1/slice VIEW_TOP_GDS=build/eco1/top/6_final.gds THREADS=8
  make drc-draws DRC_LEVELS=slice_eco1 SIGNOFF_THREADS=14

``make signoff RELEASE=1`` took 5,489 s (18:03 to 19:35 UTC on 2026-12-22)
and ended with ``signoff: failed: signoff-top-eco1``; every other step
passed.

::

  SIGNOFF PASS slice: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS top: 32 passed; not applicable: frozen, antenna
  SIGNOFF PASS slice_eco1: 32 passed; not applicable: antenna, levels
  SIGNOFF FAIL top_eco1 (not signed off): 30 passed; failed: frozen, goals; not applicable: antenna, faults

``top_eco1`` fails on its tool rows alone, as in run 019-release-1.1:

::

  ERROR frozen       0 of 1 items passed, 20 s
          error run: frozen.start is the final layout itself [open: tool: ...]
  ERROR goals        2 of 6 items passed, 0 s
          error cells_added: this run measured no figure cells_added; ... [open: tool: ...]
          (the same for cells_removed, cells_moved and nets_rerouted)

The frozen check was also tried alone before the run, on a build of the same
inputs (``signoff run signoff/top_eco1.toml --only frozen``, 17:46 UTC), and
was refused with the same words. ``make eco1-top-compare`` stands in, in the
same run:

::

  compare: PASS, only noosa_slice and its own structures changed

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - slice / top
     - slice_eco1 / top_eco1
   * - setup and hold slack (worst of modes and corners)
     - +20.9 / +4.3 ps; +30.4 / +7.6 ps
     - +17.5 / +4.3 ps; +30.6 / +7.4 ps
   * - frozen figures
     - none (no ECO)
     - slice_eco1: 0 moved, 110 added (at most 147), 0 resized, 102 removed,
       296 nets rerouted; top_eco1: none (tool rows)
   * - mutants, all / control
     - 26 of 30 / 20 of 20; 28 of 30 / 20 of 20
     - 26 of 30 / 20 of 20; 28 of 30 / 20 of 20
   * - coverage, lines / branches
     - 100% / 100%; 99.8% / 98.1%
     - the same
   * - planted faults caught
     - slice 7 of 7, top 8 of 8
     - slice_eco1 4 of 4; top_eco1 has none
   * - bench time, twelve runs (``rtl_simulation_s``)
     - 15.1 s; 15.0 s
     - 27.4 s; 22.1 s
   * - ``errors`` run, wall time in the bench check
     - not read
     - 17.1 s; 13.9 s (227 us simulated)

Gate-level simulation passed at all four levels, 24 of 24 runs each, so the
meetings fall where they are placed on the ECO netlist as well.

The rebuilt release 1.0 databases equal those of run 012-release-1.0:

::

  415382ebaf36cf39b32292b8f4e0a874d4911559b65e2e07f9d0c106a731c338  build/slice/7_route.def
  af8a5013ec28185e2543e157a3ccafeb57b24722f2eeb2b4ebb7637700793c9b  build/top/6_final.def
  gds_digest: 093a1fb7aca5c2bf97c1c96451b3d107de9d923c25a3a8dd8efbe8a7f7b2c8ff  build/slice/noosa_slice.gds
  gds_digest: 708e6a384103bd21b60bcc64821d079d500ac61e189e0915d16405b22d9f056b  build/top/6_final.gds

Project checks on the 1.1 layouts
=================================

The layouts are those of run 019, and every project check of ``make signoff``
passed on them with the same figures:

::

  XCHECK PASS
  SCAN PASS top, 18 chains
  check_vt_mix: PASS: SLVT slice 10.02%, top 4.22%, overall 9.44% (limit 32%)
  check_outline: PASS: utilization 49.62%, widest channel 8.910 um, 0 misses
  check_m6_band: PASS: 729 of 2088 M6 tracks free (34.9%, at least 33.3%), from the abstract build/eco1/slice/noosa_slice.lef
  flat: func slow setup WNS 14.6 ps, TNS 0.0 ps; hold WNS 19.9 ps, TNS 0.0 ps
  flat: func fast setup WNS 227.8 ps, TNS 0.0 ps; hold WNS 6.2 ps, TNS 0.0 ps
  flat: shift slow setup WNS 765.3 ps, TNS 0.0 ps; hold WNS 24.2 ps, TNS 0.0 ps
  flat: shift fast setup WNS 918.2 ps, TNS 0.0 ps; hold WNS 6.6 ps, TNS 0.0 ps
  flat: insertion delay (late) at 48387 flop and memory clock pins: max 533.5 ps, min 488.0 ps, mean 515.9 ps (limit 595 ps)
  vddpll: PASS: VDDPLL drop 3.21 mV, 0.509% of 0.63 V (limit 2.0%)
  keepout_report: PASS

``make views`` wrote and read back the views of the ECO slice and the 1.1 top
(58 s; every ``check:`` line PASS), and ``make views-check-fault`` saw each
of the seven planted view faults fail its read-back.

Further DRC draws of the ECO slice
==================================

::

  drc-draws: slice_eco1, seed 2    PASS drc, 12618 markers in 10 stock rules, not judged
  drc-draws: slice_eco1, seed 3    PASS drc, 12565 markers in 10 stock rules, not judged
  drc_windows: slice_eco1: slice_eco1: drc pass, 37 windows, 37 not in an earlier draw
  drc_windows: slice_eco1: drc_slice_eco1_seed2: drc pass, 37 windows, 25 not in an earlier draw
  drc_windows: slice_eco1: drc_slice_eco1_seed3: drc pass, 37 windows, 20 not in an earlier draw
  drc_windows: slice_eco1: 82 of 182 windows covered (45.1%) by 3 draws
  drc-windows-fault: the coverage count failed on a missing window, as it must

These are the draws of run 014-eco1-slice made again on the release clone,
with the same coverage. After them, ``make drc-draws DRC_LEVELS="slice_eco1
top_eco1" DRC_SEEDS="4 5" SIGNOFF_THREADS=14`` (43 min) drew two further
seeds at both ECO levels:

::

  drc-draws: slice_eco1, seed 4    PASS drc, 12948 markers in 10 stock rules, not judged
  drc-draws: top_eco1, seed 4      PASS drc, 300815 markers in 16 stock rules, not judged (1068 s)
  drc-draws: slice_eco1, seed 5    PASS drc, 12954 markers in 12 stock rules, not judged
  drc-draws: top_eco1, seed 5      PASS drc, 310109 markers in 17 stock rules, not judged (1178 s)
  drc_windows: slice_eco1: drc_slice_eco1_seed4: drc pass, 37 windows, 7 not in an earlier draw
  drc_windows: slice_eco1: drc_slice_eco1_seed5: drc pass, 37 windows, 5 not in an earlier draw
  drc_windows: slice_eco1: 94 of 182 windows covered (51.6%) by 5 draws
  drc_windows: top_eco1: drc_top_eco1_seed4: drc pass, 360 windows, 202 not in an earlier draw
  drc_windows: top_eco1: drc_top_eco1_seed5: drc pass, 360 windows, 166 not in an earlier draw
  drc_windows: top_eco1: 725 of 1798 windows covered (40.3%) by 3 draws
  drc_windows: PASS
  drc-windows-fault: the coverage count failed on a missing window, as it must

That count left out run 019's seeds 2 and 3, so ``make drc-draws
DRC_LEVELS=top_eco1 DRC_SEEDS="2 3" SIGNOFF_THREADS=14`` (42 min) drew them
again on the same top layout. Their marker counts equal run 019's, and the
five draws of the 1.1 top cover at least 1,000 windows:

::

  drc-draws: top_eco1, seed 2      PASS drc, 308453 markers in 16 stock rules, not judged (1222 s)
  drc-draws: top_eco1, seed 3      PASS drc, 302700 markers in 17 stock rules, not judged (1242 s)
  drc_windows: top_eco1: top_eco1: drc pass, 360 windows, 357 not in an earlier draw
  drc_windows: top_eco1: drc_top_eco1_seed2: drc pass, 360 windows, 196 not in an earlier draw
  drc_windows: top_eco1: drc_top_eco1_seed3: drc pass, 360 windows, 168 not in an earlier draw
  drc_windows: top_eco1: drc_top_eco1_seed4: drc pass, 360 windows, 155 not in an earlier draw
  drc_windows: top_eco1: drc_top_eco1_seed5: drc pass, 360 windows, 124 not in an earlier draw
  drc_windows: top_eco1: 1000 of 1798 windows covered (55.6%) by 5 draws
  drc_windows: PASS
  drc-windows-fault: the coverage count failed on a missing window, as it must

What was not checked
====================

- ``top_eco1`` is not signed off: its frozen check and the four goals on its
  figures cannot run while the command refuses a frozen start equal to the
  final layout (signoff/pending, tool rows). ``make eco1-top-compare`` stands
  in.
- The ``TX`` meeting rests on the ``TX`` count edge that the interface notes
  now give, read from the egress RTL; the run confirms it only as far as the
  exact read-back confirms it (a meeting one cycle away would leave ``TX``
  one higher than the partner's count).
- A clear that meets a count while the configuration unit serves another link
  is not placed: the partner fails the run if another request is pending.
- DRC ran on draws of 10 um windows, not on the whole die; the memories and
  the PLL are judged by their LEF pins; LVS traced metal and vias with no
  device extracted: at least 94 of the ECO slice's 182 windows and 1,000 of
  the 1.1 top's 1,798 were drawn, each by five draws.
