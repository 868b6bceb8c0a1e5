==================================================================
top-04-slice-views: abstract and timing models of the routed slice
==================================================================

The top now reads the routed slice's own views in place of the planned
abstract. ``make views-slice`` runs ``flow/slice/views.tcl`` on
``build/slice/7_route.odb`` once for each corner, each session with only that
corner's Liberty loaded. The constraints are the slice's with the
``set_driving_cell`` lines taken out, the clocks are propagated and the
slice's extracted SPEF is read before ``write_timing_model``. The slow-corner
session also writes the abstract LEF. The slice in these runs was the
CONNECTIONS = 32 slice, first at 107.0 x 133.65 um and then, after the slice
flow ran again, at 121.1 x 133.65 um. The views follow it, since the key of
``mk/slice_views.mk`` hashes the routed database and its SPEF.

The script checks the abstract before it is renamed into place, and the check
stopped two of the versions below. It finds the band from the slice's own M6
blockages (0 to 53.46 um, 40.0% of the height), counts the slice's M6 signal
shapes in the band in the database (0 of 1,652), and then requires of the LEF
that no M6 obstruction lies in the band, that the straps in the band are
supply pins and that no signal pin lies under an obstruction.

::

  views: M6 band 0 to 53.46 um, 40.0% of the height
  views: 1652 M6 signal shapes, 0 of them in the band
  views: 449 edge shapes joined to their pins
  views: 50 M6 supply straps in the abstract, 20 of them in the band
  views: M6 obstructions in the band 0; pin shapes under an obstruction 0 of 950

Three faults of the stock abstract were found on the way:

- ``write_abstract_lef`` draws the supply straps as obstructions as well as
  pins, so a via of the top on a strap would stand in the slice's
  obstruction, which sign-off reads as a short. The first check failed on
  this (10 M6 obstructions in the band). The straps are now cut out of the
  obstructions, and so is the whole band, whose only slice metal on M6 the
  database check shows to be the straps.
- With its default merging, the abstract covered the spine-edge pins and the
  gaps between them on M5 with one obstruction. The first routed top had 177
  router violations, all of them at those pins (88 shorts, 48 end-of-line and
  40 spacing on M5). The abstract is now written unmerged within 1 um of the
  slice's edges and closed inside, and every pin is cut out of the
  obstructions.
- Unmerged, the wire that leaves each pin became an obstruction touching the
  pin, and the top's wires that end on the pins broke the end-of-line rule
  against it (3,112 markers, all M5, at the link pins). Metal that touches a
  pin in the edge strip is the pin's own net, so it is now drawn as part of
  the pin (449 shapes).

.. list-table::
   :header-rows: 1

   * - Abstract
     - M6 band free
     - Router violations of the top
   * - stock, merged
     - no (straps as obstructions)
     - not routed
   * - straps cut out
     - yes
     - 177 (all at slice pins)
   * - unmerged at the edges
     - yes
     - 3,124 (3,112 end-of-line at link pins)
   * - wires joined to their pins
     - yes
     - see top-06-route

The timing models give the slice's clock insertion as the ``clk`` pin's clock
tree path: 194 to 227 ps at the slow corner (by input slew), 97 to 133 ps at
the fast one. The scan ports of the model, at the slow corner, are the figures
of the slice as it was routed for these runs, before its func-mode scan
budgets change:

.. list-table::
   :header-rows: 1

   * - Pin
     - Arc
     - Slow corner (ps)
   * - ``scan_in[0]``
     - setup
     - 13 to 46
   * - ``scan_in[1]``
     - setup
     - -17 to 16
   * - ``scan_out[0]``, ``scan_out[1]``
     - clock to output
     - 275 to 307 (at light load)

Not checked: the typical and fast models were read only by the top's own
flow, not compared with the slice's own timing at those corners. Whether the
abstract matches the slice's GDS is left to the top's DRC and LVS.
