===============================================================
021-eco-drc-windows: DRC of every window that the ECO changed
===============================================================

Run 020-release-1.1-counter-clears left DRC of release 1.1 on draws of
windows: five draws covered at least 94 of the ECO slice's 182 windows and
1,000 of the 1.1 top's 1,798, and nothing showed whether the windows in which
the ECO changed the slice were among them. This run draws further windows on
the layouts of run 020 and adds a check, ``make eco-windows``, that sets the
windows the ECO changed against those drawn. The RTL, the testbench, the
constraints, the flow and the layouts are unchanged.

It also tries the top's frozen check again.

Where it ran
============

On the release clone of run 020 (commit b764f9c, with its build folder and
its sign-off and DRC folders), moved forward by ``git pull`` to commit
01065e5, which adds to b764f9c the records of run 020 (documents only) and
``scripts/eco_windows.py`` with its make targets. The layouts are those of run 020: the 1.0 slice and top rebuilt from
the release sources, the ECO slice and the 1.1 top.

The frozen check of the top, once more
======================================

On a build of commit b4f6f02 in the working checkout (the same layouts; the
whole chain from the cache took under a minute), at 22:09 UTC on
2026-12-22::

  signoff run signoff/top_eco1.toml --only frozen --out /var/cache/noosa/so/top_eco1_frozen
  OPEN  frozen       0 of 1 items passed, 20 s
          error run: frozen.start is the final layout itself

The command (version 1.6d, unchanged) still refuses it. The start was then
given once as the released top's routed database in place of its DEF, by
an edit of signoff/top_eco1.toml for that one run, then undone: the command's own OpenROAD
cannot read the layout tool's database ("incompatible database schema
revision 0.139 > 0.129"), so the DEF stays the start. The four goals on the
frozen figures have no figure either. The rows stay in signoff/pending as
tool rows, and ``make eco1-top-compare`` stands in.

The check of changed windows
============================

``scripts/eco_windows.py`` compares the ECO slice's routed DEF with its start
(the rebuilt 1.0 slice): every cell added, removed, moved or resized, fill
included, and every net or special net whose routing differs, old and new
wires both. It also compares the two GDS layouts of the slice layer by layer
(``--gds``), so that a change the DEF does not show is not missed. Each
change is placed on the sign-off command's grid of windows (13 columns by 14
rows for the slice), and every changed window must be among those that the
sign-off run's draw and the further draws of ``slice_eco1`` ran, each with
DRC passing. ``make eco-windows-top`` carries the same changes through the
transformation of each slice instance in the 1.1 top's GDS onto the top's
grid (58 by 31) and sets them against the draws of ``top_eco1``.

``make eco-windows-fault`` gives the check a copy of the ECO DEF in which the
first signal net gains a wire along the die's bottom row and one up its left
column, where the draws seldom fall; the check must fail and name a window.
Its first version planted the wire on the first routed statement of the DEF,
which is a supply's, and the check, which then read signal nets alone,
passed on it. The check now reads special nets too, and the plant goes on a
signal net.

The DEF comparison gives 1,007 cells changed: 110 added and 102 removed by
the ECO, as the frozen check of run 020 counted, and 395 fill cells added and
400 removed. It gives 296 nets rerouted, the frozen check's figure too. The GDS layouts differ in 15,574 shapes over 23 windows, all of
them inside the 27 windows that the DEF's changes touch.

Further DRC draws of the ECO slice
==================================

``make drc-draws DRC_LEVELS=slice_eco1 DRC_SEEDS="6 ... 35"
SIGNOFF_THREADS=14`` drew 30 more seeds (5,063 s of DRC, 85.6 min in all).
Each passed: 12,229 to 13,885 markers in 9 to 13 rules that stock blocks
break too, not judged, and none beyond them. The draws favour the logic in
the middle of the die; the memories' columns at the edges are drawn seldom::

  drc_windows: slice_eco1: 132 of 182 windows covered (72.5%) by 35 draws
  drc_windows: PASS
  drc-windows-fault: the coverage count failed on a missing window, as it must

Then::

  make eco-windows
  eco_windows: DEF: 1007 cells and 296 nets changed
  eco_windows: GDS: 15574 differing shapes in 23 windows, 0 of them outside the DEF's changes
  eco_windows: slice_eco1: changes in 27 windows; 27 of them drawn by 35 draws
  eco_windows: PASS

  make eco-windows-fault
  eco_windows: slice_eco1: window column 0 row 0 (wire) was changed and not drawn
  eco_windows: slice_eco1: window column 0 row 4 (wire) was changed and not drawn
  eco_windows: slice_eco1: window column 0 row 5 (wire) was changed and not drawn
  eco-windows-fault: the check failed on a planted wire in windows that were not drawn, as it must

Run 020's five draws alone had drawn 22 of the 27: the check, run on those
five, named windows (column 5, row 0), (7, 3), (7, 4), (7, 5) and (8, 3) as
changed and not drawn. Every window in which the ECO changed the slice has
now been drawn and is clean.

Further DRC draws of the 1.1 top
================================

With the slice's draws done, ``make drc-draws DRC_LEVELS=top_eco1
DRC_SEEDS=N SIGNOFF_THREADS=14`` drew seeds 6 to 13 of the 1.1 top, one
after the other (23:37 to 02:28 UTC). Each passed, with no marker beyond the
stock rules::

  drc-draws: top_eco1, seed 6      PASS drc, 306418 markers in 16 stock rules, not judged (1112 s)
  drc-draws: top_eco1, seed 7      PASS drc, 308218 markers in 16 stock rules, not judged (1196 s)
  drc-draws: top_eco1, seed 8      PASS drc, 304761 markers in 16 stock rules, not judged (1319 s)
  drc-draws: top_eco1, seed 9      PASS drc, 303816 markers in 16 stock rules, not judged (1367 s)
  drc-draws: top_eco1, seed 10     PASS drc, 302977 markers in 17 stock rules, not judged (1210 s)
  drc-draws: top_eco1, seed 11     PASS drc, 305553 markers in 17 stock rules, not judged (1161 s)
  drc-draws: top_eco1, seed 12     PASS drc, 304140 markers in 16 stock rules, not judged (1011 s)
  drc-draws: top_eco1, seed 13     PASS drc, 301113 markers in 17 stock rules, not judged (1056 s)
  drc_windows: top_eco1: 1491 of 1798 windows covered (82.9%) by 13 draws
  drc_windows: PASS
  drc-windows-fault: the coverage count failed on a missing window, as it must

The top's draws favour the spine between the two rows of slices. Then::

  make eco-windows-top
  eco_windows: slice_eco1: changes in 27 windows; 27 of them drawn by 35 draws
  eco_windows: top_eco1: changes in each of 8 instances in 208 windows; 169 of them drawn by 13 draws
  eco_windows: top_eco1: window column 10 row 11 (cell of the instance at (63.504, 136.350), ...) was changed and not drawn
  ...
  eco_windows: FAIL

The eight slices' changed windows fall on 208 windows of the top's grid, and
39 of them were not drawn. ``make eco-windows-top`` fails, and stays in as a
listed miss. Inside the slice every changed window was drawn; what the top's
windows add is the context of the top's own shapes over and beside the slice
(its M6 band, the M7 to M9 grid and the channels), which the 39 windows lack.
The ECO drew no new wire in the M6 band (run 020, M6 band check).

What was not checked
====================

- ``top_eco1`` is still not signed off, on its tool rows alone.
- DRC of the slice ran on 132 of its 182 windows, and of the 1.1 top on
  1,491 of its 1,798 by 13 draws; the windows outside the draws are not checked. Markers that only
  a wider context than a window and its halo would show are not looked for.
- ``make eco-windows-top`` fails: 39 of the 208 top windows that hold a
  change of one of the eight slices were not drawn.
- The draws were made once each; this run drew no seed twice to see its
  marker count repeat.
