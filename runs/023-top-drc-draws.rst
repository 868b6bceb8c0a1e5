===================================================
023-top-drc-draws: further DRC draws of the 1.1 top
===================================================

Run 022-top-drc-draws left 10 of the 208 windows of the 1.1 top that hold
a change of one of the eight slices undrawn, so ``make eco-windows-top``
failed. This run draws further windows of the 1.1 top on the same layouts
and runs the check again. The RTL, the testbench, the constraints, the flow
and the layouts are unchanged.

It also tries the top's frozen check again.

Where it ran
============

On the release clone of run 020 (commit b764f9c, with its build folder and
its sign-off and DRC folders), moved forward by ``git pull`` to commit
3275be6. The commits after b764f9c add documents and
``scripts/eco_windows.py`` with its make targets (runs 021 and 022). The
layouts are those of run 020.

To make room on the disk, the copies of the layout (``layout/``) and of the
routing shapes (``routing/``) in the folders of the earlier draws were
deleted before this run, and in each new draw's folder once the draw had
ended. Each folder keeps its report and its window layouts, which are all
that the window counts read.

The frozen check of the top, once more
======================================

On a build of commit 3275be6 in the working checkout (the same layouts,
rebuilt from the cache in about a second), at 08:22 UTC on 2026-12-23::

  signoff run signoff/top_eco1.toml --only frozen --out /var/cache/noosa/so/top_eco1_frozen
  OPEN  frozen       0 of 1 items passed, 22 s
          error run: frozen.start is the final layout itself

The command (version 1.6d, unchanged) still refuses it. The rows stay in
signoff/pending as tool rows, and ``make eco1-top-compare`` stands in.

Further DRC draws of the 1.1 top
================================

``make drc-draws DRC_LEVELS=top_eco1 DRC_SEEDS=N SIGNOFF_THREADS=14`` drew
seeds 25 to 35 one after the other (08:24 to 12:36 UTC). Each passed, with no
marker beyond the stock rules (one line a draw, condensed from the sign-off
command's verdict and note, with the window count printed after it)::

  seed 25   PASS drc, 300724 markers in 17 stock rules, not judged (1148 s)   1707 of 1798 windows by 25 draws
  seed 26   PASS drc, 301613 markers in 16 stock rules, not judged (1132 s)   1714 of 1798 by 26
  seed 27   PASS drc, 304773 markers in 17 stock rules, not judged (1080 s)   1719 of 1798 by 27
  seed 28   PASS drc, 302189 markers in 17 stock rules, not judged (1176 s)   1722 of 1798 by 28
  seed 29   PASS drc, 307250 markers in 17 stock rules, not judged (1105 s)   1724 of 1798 by 29
  seed 30   PASS drc, 300595 markers in 17 stock rules, not judged (1108 s)   1728 of 1798 by 30
  seed 31   PASS drc, 306631 markers in 17 stock rules, not judged (1059 s)   1731 of 1798 by 31
  seed 32   PASS drc, 298011 markers in 17 stock rules, not judged (1008 s)   1735 of 1798 by 32
  seed 33   PASS drc, 306356 markers in 16 stock rules, not judged (962 s)    1738 of 1798 by 33
  seed 34   PASS drc, 294927 markers in 17 stock rules, not judged (978 s)    1742 of 1798 by 34
  seed 35   PASS drc, 301409 markers in 17 stock rules, not judged (1037 s)   1747 of 1798 by 35
  drc_windows: top_eco1: 1747 of 1798 windows covered (97.2%) by 35 draws
  drc_windows: PASS

Each draw runs 360 of the 1,798 windows. The windows covered rose from 1,704
(24 draws, run 022) to 1,747. The draws were stopped after seed 35 so that
the record could land in the session; eight of the ten windows had been drawn
by then, at most two by any one seed, and seeds 27 to 29 and 33 drew none of
them.

The windows the ECO changed, at the top
=======================================

``make eco-windows-top`` was run once, after the last draw (9 min 14 s)::

  eco_windows: top_eco1: changes in each of 8 instances in 208 windows; 206 of them drawn by 35 draws
  eco_windows: top_eco1: window column 25 row 9 (cell of the instance at (193.104, 136.350), ...) was changed and not drawn
  eco_windows: top_eco1: window column 38 row 23 (wire of the instance at (322.704, 172.260), ...) was changed and not drawn
  eco_windows: FAIL

Of the ten windows undrawn after run 022, eight were drawn in this run:
(12, 9) and (51, 11) by seed 25, (36, 20) by 26, (26, 20) by 30, (37, 23) by
31, (37, 20) by 32, (26, 7) by 34 and (38, 8) by 35, each in a draw that
passed. (25, 9) and (38, 23) are still undrawn, so ``make eco-windows-top``
still fails and stays in as a listed miss. Inside the slice every changed
window was drawn (run 021, ``make eco-windows``).

Between draws, which of the ten windows a new draw had covered was looked up
with a throw-away script outside the repository that reads the window
layouts' places through ``scripts/drc_windows.py``; its figures agree with
the check's run above.

What was not checked
====================

- ``top_eco1`` is still not signed off, on its tool rows alone.
- ``make eco-windows-top`` fails: 2 of the 208 top windows that hold a
  change of one of the eight slices, (25, 9) and (38, 23), were not drawn.
- DRC of the 1.1 top ran on 1,747 of its 1,798 windows by 35 draws; the
  windows outside the draws are not checked. Markers that only a wider
  context than a window and its halo would show are not looked for.
- No seed was drawn twice in this run to see its marker count repeat.
