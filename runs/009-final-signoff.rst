=================================================
009-final-signoff: both levels on the final RTL
=================================================

After the scan budgets of commits a751437 and 26ca683, the slice and the top
were built again from synthesis to GDS (``make gds-slice views-slice
gds-top``), and each level went through a whole run of the sign-off command
(``signoff run signoff/slice.toml -j 8 --record`` and ``signoff run
signoff/top.toml -j 6 --record``), whose reports are in ``build/signoff``.

Slice
=====

The slice signs off: SIGNOFF PASS, 27 checks passed, and frozen, antenna,
rebuilt, levels, goals and faults had nothing to judge.

::

  PASS  slack        36 of 36 items passed, 194 s
  PASS  ir           2 of 2 items passed, 1180 s
  PASS  mutants      2 of 2 items passed, 1202 s
  SIGNOFF PASS slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 008-slice-signoff
     - This run
   * - setup / hold slack
     - +17.0 / +7.0 ps
     - +20.9 / +4.3 ps
   * - clock latency / skew at the port registers
     - 191.7 / 18.6 ps
     - 193.1 / 13.7 ps
   * - utilization (sign-off's count)
     - 50.0%
     - 49.6%
   * - power on the workload, typical corner
     - 34.2 mW
     - 34.1 mW
   * - static IR drop
     - 0.34%
     - 0.34%

Top
===

The top is not signed off. The checks that failed in this run, and what was
done about each:

::

  FAIL  crossings    12 of 13 items passed, 675 s
          fail other/u_cfg.soft_reset_request: u_clkrst.trim_reg: matches no crossing that an earlier entry has not taken
  FAIL  gatesim      ... fails from seed2: BENCH FAIL link 5: credit for tag 2e8 while partner_up low
  FAIL  ir           1 of 3 items passed, 1528 s
          fail drop/VDD: 6.5279 % (at most 2), 45.7 mV at u_slice6 (383.265, 69.573)
          fail drop/VSS: 7.9143 % (at most 2), 55.4 mV at u_slice5 (253.665, 69.957)

- ``crossings``: in mode shift no crossing starts from the reference
  domain's control registers any more, so the entry that listed them for
  shift named registers that match nothing. The entry lost those names, and
  ``--only crossings`` then passed (13 of 13).
- ``gatesim``: the netlists start from random state, and before ``rst_n``
  had a falling edge the reset synchronizers held random values, with the
  PLL's clock not yet running. The bench now drops ``rst_n`` 0.1 ns into
  every run and the partner models judge nothing until the bench's checks
  are on; ``--only bench`` and ``--only gatesim`` then passed (24 of 24).
- ``ir``: the cause and two grids tried are in top-08-ir-drop; it stays on
  the pending list.

Every other check that finished in this run passed: lock, size, structure,
design, equiv, rtl, placement, coverage, bench, grid, macros, parasitics,
electrical, slack (setup and hold at slow, typical and fast in both modes),
corners, power, lvs, clocks, constrained, exceptions and sdc.

Flat timing across both levels (``make flat-timing FLAT_MODES=func``, both
netlists with the top's SPEF and each slice's by path) met in mode func:

::

  flat: func slow setup WNS 40.3 ps, TNS 0.0 ps; hold WNS 19.9 ps, TNS 0.0 ps
  flat: func fast setup WNS 239.6 ps, TNS 0.0 ps; hold WNS 6.2 ps, TNS 0.0 ps
  flat: insertion delay (late) at 48387 flop and memory clock pins: max 538.0 ps, min 507.3 ps, mean 517.0 ps (limit 595 ps)
  flat: MISS link0_clk has no clock arrival

The script failed all the same, since it finds no clock arrival at the
forwarded ``link<n>_clk`` ports and so reports no phase for them; mode shift
was not run. Not checked here: the project's scan shift simulation on these
layouts (it last ran on the placed layouts of 08:00).

Keep-out and VDDPLL report
==========================

``make keepout-report`` on the final top (its whole text):

::

  PLL keep-out and VDDPLL report, 2026-12-21
  top database: build/top/6_final.def
  drop run on: build/top/6_final.odb
  
  standard cells in the 10 um halo                                0  limit 0      met
  signal wires and vias below M6 in the halo                      0  limit 0      met
  VDD and VSS straps over the PLL or its halo                     0  limit 0      met
  VDDPLL static drop at 3 mA, of 0.63 V            3.21 mV (0.509%)  limit 2.0%   met
  
  keepout_report: PASS

The project's other layout checks on the same layouts: SLVT 10.0% of a
slice, 8.2% of the top and 9.9% overall; slice utilization 49.6%; channels
of 8.48 and 8.91 um; 729 of 2,088 M6 tracks (34.9%) free over the slice.
