===========================================================
018-function-checks: the benches of all four configurations
===========================================================

The review cases of runs 015-review-bench, 016-eco1-bench and
017-review-followup were each run with the bench and the planted faults, but
not with gate-level simulation, coverage and the mutant draws of every
configuration. This run made those checks on the merged benches, so that the
release run meets no surprise in them. It ran at commit 4e0ab6f, three
configurations side by side on the shared machine::

  signoff run signoff/slice.toml --only lock,design,bench,gatesim,coverage,mutants,faults -j 5
  signoff run signoff/top.toml --only lock,design,bench,gatesim,coverage,mutants,faults -j 5
  signoff run signoff/slice_eco1.toml --only lock,design,bench,gatesim,coverage,mutants,faults -j 5

Every check passed in each.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mutants caught (all, control)
     - Lines, branches
     - Planted faults
     - Bench, twelve runs
   * - slice
     - 26 of 30, 20 of 20
     - 100%, 100%
     - 7 of 7
     - 29.0 s
   * - top
     - 28 of 30, 20 of 20
     - 99.8%, 98.1%
     - 8 of 8
     - 31.0 s
   * - slice_eco1
     - 26 of 30, 20 of 20
     - 100%, 100%
     - 2 of 2
     - 39.1 s

The top's draw now catches mutant 98 (``pool``, run 017-review-followup).
Its survivors are 15 and 16, which no port can see (design review, Surviving
mutants).

The ECO bench after survivor 4
==============================

The whole ``top_eco1`` run of run 014-eco1-slice left a new survivor in the
top's draw: bit 15 of ``bad_count`` stuck at 0 in slice 5. The ECO bench had
carried ``BAD`` to 0xFFFF on even links and ``UNKNOWN`` on odd links only, in
place of the release bench's ``BAD`` past 0x7FFF on every link, so the top
bit of ``BAD`` was never set in an odd slice. The ECO bench now first carries
``UNKNOWN`` on even links and ``BAD`` on odd links past 0x7FFF (to 0x8010), and
its errors run got a watchdog of 300 us for the longer stream. At commit
8866d47 with that patch (now commit f1481bb)::

  signoff run signoff/slice_eco1.toml --only design,bench -j 3
  signoff run signoff/top_eco1.toml --only mutants -j 5

Both passed. The top's draw of the patched RTL catches 28 of 30 and 20 of 20,
with survivors 15 and 16 as above. The errors run simulates 225 us against
152 us, and took 32 s of wall time on the loaded machine; the twelve runs
took 50 s in all there, over the 40 s that the sign-off command advises, so
gate-level simulation and the mutant draw of the ECO configurations run
slower.

Not run here: gate-level simulation, coverage and faults of ``slice_eco1``
with the final ECO bench, and any layout check.
