===================================================
022-top-drc-draws: further DRC draws of the 1.1 top
===================================================

Run 021-eco-drc-windows left 39 of the 208 windows of the 1.1 top that hold
a change of one of the eight slices undrawn, so ``make eco-windows-top``
failed. This run draws further windows of the 1.1 top on the same layouts
and runs the check again. The RTL, the testbench, the constraints, the flow
and the layouts are unchanged.

It also tries the top's frozen check again.

Where it ran
============

On the release clone of run 020 (commit b764f9c, with its build folder and
its sign-off and DRC folders), moved forward by ``git pull`` to commit
82c4973. The commits after b764f9c add documents, ``scripts/eco_windows.py``
with its make targets (run 021) and, in 82c4973, a change of that script's
count alone: a draw whose report cannot be read (one still running) already
failed the check and added no window, and it is now also left out of the
number of draws that the check names. The layouts are those of run 020.

The frozen check of the top, once more
======================================

On a build of commit 3e7c612 in the working checkout (the same layouts,
rebuilt from the cache in about a second), at 03:08 UTC on 2026-12-23::

  signoff run signoff/top_eco1.toml --only frozen --out /var/cache/noosa/so/top_eco1_frozen
  OPEN  frozen       0 of 1 items passed, 19 s
          error run: frozen.start is the final layout itself

The command (version 1.6d, unchanged) still refuses it. The configuration
already gives the final layout as ``build/eco1/top/6_final.def`` and the
start as ``build/top/6_final.def``, two files; their contents are equal by
design. The rows stay in signoff/pending as tool rows, and ``make
eco1-top-compare`` stands in.

Further DRC draws of the 1.1 top
================================

``make drc-draws DRC_LEVELS=top_eco1 DRC_SEEDS=N SIGNOFF_THREADS=14`` drew
seeds 14 to 24 one after the other (03:08 to 07:43 UTC). Each passed, with no
marker beyond the stock rules (one line a draw, condensed from the sign-off
command's verdict and note; the last three lines as printed after seed 24)::

  drc-draws: top_eco1, seed 14     PASS drc, 305128 markers in 16 stock rules, not judged (1038 s)
  drc-draws: top_eco1, seed 15     PASS drc, 302645 markers in 16 stock rules, not judged (1169 s)
  drc-draws: top_eco1, seed 16     PASS drc, 300500 markers in 17 stock rules, not judged (1179 s)
  drc-draws: top_eco1, seed 17     PASS drc, 302040 markers in 17 stock rules, not judged (1327 s)
  drc-draws: top_eco1, seed 18     PASS drc, 295674 markers in 17 stock rules, not judged (1198 s)
  drc-draws: top_eco1, seed 19     PASS drc, 302665 markers in 17 stock rules, not judged (1178 s)
  drc-draws: top_eco1, seed 20     PASS drc, 303060 markers in 17 stock rules, not judged (1062 s)
  drc-draws: top_eco1, seed 21     PASS drc, 301714 markers in 17 stock rules, not judged (1365 s)
  drc-draws: top_eco1, seed 22     PASS drc, 301868 markers in 17 stock rules, not judged (1446 s)
  drc-draws: top_eco1, seed 23     PASS drc, 303414 markers in 17 stock rules, not judged (1557 s)
  drc-draws: top_eco1, seed 24     PASS drc, 299919 markers in 16 stock rules, not judged (1255 s)
  drc_windows: top_eco1: 1704 of 1798 windows covered (94.8%) by 24 draws
  drc_windows: PASS
  drc-windows-fault: the coverage count failed on a missing window, as it must

Each draw runs 360 of the 1,798 windows. The windows covered rose from 1,491
(13 draws, run 021) to 1,704; the windows a draw added fell from 26 (seed 14)
to 11 (seed 24), since the draws favour the spine and
the slices' logic and seldom fall on the die's edges.

The windows the ECO changed, at the top
=======================================

``make eco-windows-top`` was run after seed 14, after seed 23 and after the
last draw::

  after seed 14:  changes in each of 8 instances in 208 windows; 171 of them drawn by 14 draws
  after seed 23:  changes in each of 8 instances in 208 windows; 196 of them drawn by 23 draws
  after seed 24:  changes in each of 8 instances in 208 windows; 198 of them drawn by 24 draws
  eco_windows: top_eco1: window column 12 row 9 (cell of the instance at (63.504, 136.350), ...) was changed and not drawn
  ...
  eco_windows: FAIL

The ten windows still undrawn are (column, row) (12, 9), (25, 9), (26, 7),
(26, 20), (36, 20), (37, 20), (37, 23), (38, 8), (38, 23) and (51, 11), in
five of the eight slices. ``make eco-windows-top`` still fails, and stays in
as a listed miss. Inside the slice every changed window was drawn (run 021;
``make eco-windows``, run once more with the changed count on the same build
folder, passed: 27 of 27 by 35 draws); what the
top's windows add is the context of the top's own shapes over and beside
the slice, which the ten windows lack.

(The runs after seeds 14 and 23 were made while the next draw was running;
its unread report failed them too, and added no window.)

What was not checked
====================

- ``top_eco1`` is still not signed off, on its tool rows alone.
- ``make eco-windows-top`` fails: 10 of the 208 top windows that hold a
  change of one of the eight slices were not drawn.
- DRC of the 1.1 top ran on 1,704 of its 1,798 windows by 24 draws; the
  windows outside the draws are not checked. Markers that only a wider
  context than a window and its halo would show are not looked for.
- No seed was drawn twice in this run to see its marker count repeat.
