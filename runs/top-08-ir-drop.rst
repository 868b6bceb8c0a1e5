==============================================
top-08-ir-drop: static IR drop of the top grid
==============================================

The top's grid carries each slice's current from the bumps down M9, M8 and
M7 to the slices' M6 supply pins. The slice itself drops 0.34% when fed at
its own M6 pins, so the top has 2.0% of the 3% budget for VDD and for VSS.
The full sign-off run of the routed top (``signoff/top.toml``, 284 mW at the
typical corner, 99 VDD and 98 VSS bumps at a 40 um pitch a rail, 16 um pads,
three feed points a pad on M9) failed ``ir`` on both rails:

::

  FAIL  ir           1 of 3 items passed, 1042 s
          fail drop/VDD: 6.5311 % (at most 2), 45.7 mV at u_slice6 (383.265, 69.573)
          fail drop/VSS: 7.9273 % (at most 2), 55.5 mV at u_slice5 (253.665, 69.957)

  Average IR drop  : 1.66e-02 V      (VDD; VSS 1.83e-02 V)

Cause
=====

The sign-off's segment currents (``ir/VDD.current.csv``, magnitudes in
amperes) were read with the kit's sheet resistances that the check uses
(M6 0.38, M7 to M9 0.401 ohm a square) and the strap widths of the grid.
The loss in each layer, divided by the 406 mA that VDD carries, gives that
layer's share of the current-weighted mean drop. The slices draw 272 mA of
it and sit at 41 to 46 mV, so this mean is close to the drop at the slices:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - VDD loss
     - Share of the mean drop
   * - bump to M9 (feed points lie on the M9 strap)
     - none
     - 0 mV
   * - along M9, 1.6 um straps
     - 9.0 mW
     - 22.3 mV
   * - along M8, 1.6 um straps
     - 2.3 mW
     - 5.6 mV
   * - along M7, 0.544 um straps
     - 1.4 mW
     - 3.4 mV
   * - along the slices' M6 pins
     - 4.9 mW
     - 12.2 mV
   * - V8, V7 and V6 via arrays (196, 147 and 28 cuts)
     - estimate
     - under 1 mV each

VSS gives the same picture (M9 23.5 mV, M6 13.4 mV, M8 6.2 mV, M7 4.0 mV).

Most of the drop is on M9. The bumps of each rail stand at y = 20 + 40k um
(VDD) and 40k um (VSS), but the M8 straps of the rail ran at y = 5.08 + 40k
and 25.08 + 40k um, so every bump fed an M8 strap 15 to 25 um away along a
1.6 um M9 strap (0.25 ohm/um). The largest single current in the grid,
6.9 mA, runs 18.3 um of M9 on the strap at x = 251.08 um from the bump at
y = 20 um to the M8 strap at y = 45.08 um, which alone costs 31.7 mV (4.5%).

The second part is in the slices' own M6 pins. The check draws each
slice's 34 mW at the column of its instance centre on every M6 pin, so the
pins carry about 1.9 mA each from the M7 straps on either side (2.8 mA over
the last 2.2 um at x = 381.08 um in ``u_slice6``). A 0.288 um M6 pin has
1.32 ohm/um, so the column sits about 8 to 10 mV below the nearest M7
strap. This part follows from how the check treats a hardened block, and
more M7 and M8 near the column only shortens the spreading.

Fixes tried
===========

Each grid was built by the top flow from the same netlist in a build folder
of its own (``make gds-top`` with the grid script swapped, slice views of
the last slice run), and measured by ``signoff run ... --only ir`` (two or one jobs) with
a configuration that includes the top's limits and points ``[files]`` at
that DEF and GDS. The bump sites are the 99 VDD and 98 VSS pads of the last
sign-off, a 40 um pitch a rail, which is taken as the package's pitch. The
grid tool ends each M9 strap at its outermost M8 crossing, so in both new
grids 47 feed points of the pads nearest the north and south ends lay off
the strap and were moved onto it, within their pad. That folder found no
slice power of its own (its first try drew 11 mW in all), so the slice was
given the 34.15 mW of the last full top run as ``macro_mw.noosa_slice``.

A. M8 straps under the bumps. The M8 offset moves from 4.0 to 18.92 um, so
the VDD straps run at y = 20 + 40k um and VSS at 40k um, through the bump
centres, and the middle feed point of every pad lands on an M8 crossing.
The M9 loss fell from 22.3 to 0.4 mV of the mean (VDD). What is left is
the slices' M6 pins (10.0 mV), M8 (4.2 mV) and M7 (3.6 mV).

B. As A, with M8 pairs at about a third of the pitch (13.336 um), VDD still
at y = 20 um so that a strap of each rail stays under every bump. M8 carries
no signals, so the denser straps take no routing, and the M7 runs between
M8 crossings fall from 40 to 13.3 um. More M7 straps now share each slice's
current, so the M6 pin part fell to 6.5 mV of the mean (VDD), with M8 at
3.1, M7 at 1.5 and M9 at 1.3 mV. The slices sit at 10.2 to 15.6 mV.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
     - VDD mean drop
     - Run
   * - M8 at 4.0 um offset, 40 um pitch (last sign-off)
     - 6.53% (45.7 mV, ``u_slice6``)
     - 7.93% (55.5 mV, ``u_slice5``)
     - 16.6 mV
     - ``build/check/top_full``
   * - A: M8 under the bumps
     - 3.22% (22.5 mV, ``u_slice3``)
     - 3.53% (24.7 mV, ``u_slice5``)
     - 2.3 mV
     - ``build/irfix/ir_2``
   * - B: as A, M8 at 13.336 um
     - 2.22% (15.6 mV, ``u_slice3``)
     - 2.35% (16.5 mV)
     - 1.3 mV
     - ``build/irfix/ir_3``

Grid B is the better one and is the proposed change to the top's grid
script. The router reported no violation on either new grid. ``VDDPLL`` stayed at
0.89% (6.2 mV) in both runs, as in the last sign-off.

Still open
==========

- Neither grid meets the top's 2.0% share, so ``ir`` still fails and stays
  on the pending list with the best figures above.
- The rest of the drop is the slices' M6 pins, which carry each slice's
  current to the column where the check draws it. M7 pairs at 5.4 um over
  the slices would halve the longest pin run, at twice the M7 tracks that
  power takes from the top's routing. That grid was not built or measured.
- With the patched grid, ``flow/top/bumps.py`` finds fewer whole pads on
  the shortened M9 straps (86 VDD and 97 VSS on grid B), so ``make
  bumps-top`` would write fewer bumps than were measured. Carrying M9 to
  the die edge (``-extend_to_boundary``) was built through the grid stage
  alone and gave 116 VDD and 97 VSS pads, again not the measured set. The
  measured feed table is in ``build/irfix/ir_B.toml``. How the package
  places its bumps must be settled before the table is regenerated.
- Only ``ir`` was run on the new grids. Timing, DRC, LVS and the rest of
  sign-off were not rerun, and the PLL keep-out script was not run on them.
- The per-layer shares rest on the segment currents and the strap widths
  and sheet resistances, with the diagonal segments of the solver's mesh
  taken at their x plus y length. Via drops are estimates from the cut
  counts, since the current file gives no via resistance.

The change to ``flow/top/pdn.tcl`` that gave grid B, not yet applied to the
flow:

.. code-block:: diff

   --- flow/top/pdn.tcl
   +++ flow/top/pdn.tcl
   @@ -47,7 +47,10 @@
    
    # Core grid: rails, M5 and M6 straps over the spine and the west column, then M7 straps over the
    # whole core to meet the slices' M6 pins, and M8 and M9 straps fed from the bumps
   -# M8 and M9 pairs repeat every 40 um, the bump pitch of each rail, so that every bump lands on a strap.
   +# M9 pairs repeat every 40 um, the bump pitch of each rail, so that every bump lands on a strap.
   +# M8 pairs repeat at about a third of that, with VDD at y = 20 um, so that an M8 strap of its own
   +# rail runs under the centre of every bump: M9 is too thin (0.4 ohm a square) to carry a bump's
   +# current to a strap 15 to 25 um away. The pitch is 13.336 um because the grid tool refuses 40/3.
    set bump_pitch 40.0
    define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
   @@ -55,7 +58,7 @@
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
   -add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] -pitch $bump_pitch -offset 4.0
   +add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 5.066 -pitch 13.336 -offset 18.92
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] -pitch $bump_pitch -offset 10.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
