=====================================================
top-01-floorplan-grid: top floorplan and power grid
=====================================================

The top was synthesized with the eight slices and the PLL as macros
(``make synth-top``), then floorplanned and given its power grid
(``make floorplan-top pdn-top``). The slice views were the planned abstract
that ``flow/top/planned_slice.py`` writes from the placed slice of the slice
flow: its outline (106.9 x 128.3 um), its pins and its M6 supply straps, with
the port budgets of the slice constraints as Liberty arcs. No slice abstract
of the slice flow's own existed yet.

The floorplan script sized the spine from the buses that run along it. Of the
slices' spine-edge nets, 645 cross the whole spine (the 8 crossbar outputs of
73 bits and the shared configuration, reset and test nets), and 576 run to a
central unit, half of which cross its middle. With half of the M4 and M6
tracks given to these buses and a third of M6 in each row's band over the
slices, the spine came to 36.72 um.

::

  floorplan: spine buses 645 full length, 576 to the centre, 933 tracks
  floorplan: spine height 36.72 um (267 tracks over the slice bands)
  floorplan: die 517.914 x 295.380 um, core 515.754 x 293.220 um
  floorplan: channel 0-1 8.478 um
  floorplan: u_pll at 13.068 123.660, halo 3.068 113.660 63.068 181.660

The first grid had a short. pdngen filled the 2 um strip west of the halo,
where no regular M9 strap fits, with 0.4 um M9 straps of both nets, and the
VDD one overlapped the M9 bar that joins the PLL's VSS strips to the core
grid:

::

  VDD  NEW M9 400 + SHAPE STRIPE ( 1316 84280 ) ( 1316 205880 )
  VSS  NEW M9 1600 + SHAPE STRIPE ( 2100 104280 ) ( 2100 185880 )

The fix blocks M5 to M9 from the west die edge to the east side of the halo
while the grid is built, so that the strip is left to the bar. After it,
``check_power_grid`` found every shape of VDD, VSS and VDDPLL connected, and
the keep-out check (``make keepout-top``) found no cell and no core strap in
the halo.

.. list-table::
   :header-rows: 1

   * - Grid
     - M9 shapes west of the halo
     - VDD to VSS overlap on M9
     - Supplies connected
   * - first
     - VDD 0.4 um, VSS 0.4 um, VSS bar 1.6 um
     - yes
     - all three (the checker does not look for shorts)
   * - fixed
     - VSS bar 1.6 um
     - no
     - all three

Not checked: routing, DRC and IR drop, which need a routed top. The grid was
checked for connection only.
