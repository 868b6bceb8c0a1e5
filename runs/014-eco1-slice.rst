====================================================
014-eco1-slice: the ECO 1 stage on the release slice
====================================================

ECO 1 makes ``BAD`` and ``UNKNOWN`` saturate at 0xFFFF (specification, ECO 1:
saturating error counters). This run built the stage and judged its result
with the sign-off command, apart from the bench, coverage, mutants, gate-level
simulation, faults and DRC, which waited for the ECO testbench. The start was
the release 1.0 slice of run 012, in ``build/slice``, at commit d5de772. The
run was::

  make eco1-slice eco1-views eco1-top THREADS=8
  signoff run signoff/slice_eco1.toml --only frozen,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals -j 6

The patched synthesis has 22,217 cells, five more than the release's 22,212.
Its fan-in cones of the 32 changed registers hold 147 cells (from the cones
step). The ECO stage took about a minute:

::

  eco: before the change, setup 17.6 ps, hold 6.2 ps
  eco: 32 changed registers found
  eco: 170 cells in the released cones
  eco: 110 cells added, 32 registers rewired
  eco: 102 released cells removed
  eco: 102 nets dropped, 189 nets touched
  eco: 400 fillers under new cells left out
  eco: 189 nets to route again
  eco: after the change, setup 18.0 ps, hold 6.2 ps

Of the 147 cells of the patched cones, 37 matched a released net and 110 are
new. The picture below, made by ``make eco1-picture`` from the two DEFs, marks
the added cells red and the removed ones blue over the slice's other cells
(grey) and its memories (outlines).

.. image:: ../doc/images/slice_eco1.png
   :width: 400
   :alt: The ECO slice: added cells in red near the counters, removed cells in blue beside them

Most new cells stand beside the counters' registers in the middle of the
slice. A few stand farther out, towards the ports and the register outputs
that they read, since each new cell starts at the mean of the cells it
connects to. Synthesis mapped the saturating counters to a different structure from
the wrapping ones, so that little of the released incrementers was reused.
The detailed router ended with 0 violations after three repair passes.

Results
=======

Every check that ran passed, and the abstract equals the released one byte
for byte (``eco1: the ECO slice's abstract equals the released one``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 012)
     - ECO 1 (this run)
   * - setup slack, func, slow
     - +20.9 ps
     - +17.5 ps
   * - hold slack, func, fast
     - +4.3 ps
     - +4.3 ps
   * - cells added, removed, resized, moved
     - none
     - 110, 102, 0, 0 (goals: at most 147, 0 resized, 0 moved)
   * - nets rerouted (frozen figure)
     - none
     - 296
   * - placed cells
     - 27,734
     - 27,742
   * - static IR drop, VSS
     - 0.34%
     - 0.34%

The worst setup path is the same as in the release (``scan_in[0]`` to
``u_sched.req_valid``), 3.4 ps slower. It runs beside rerouted wires. The
frozen check counts 296 rerouted nets against the 189 whose pins changed: the
detailed router also moved 107 neighbouring wires while it cleared the new
wires' spacing. The router has no setting that holds the other wires, so this
is listed as a weakness of the stage.

Equivalence passed against the patched synthesis (``equiv``) and against the
patched RTL (``rtl``), with the same note as the release: one compare point of
the queue manager (``u_qm.pool_ok``) rests on random cycles.

What failed on the way
======================

- The register patterns (``bad_count\[*``) were first read as a Tcl list,
  which dropped the backslashes, so the cones step found no register. The step
  now splits the words without list parsing.
- The fan-in search also returns the design's top instance, which has no
  name, and the stage first took it for a cell.
- The sign-off command cannot read the router's database, so the frozen start
  is the released DEF.
- The top of release 1.1 keeps the released top's DEF unchanged. The sign-off
  command refuses a frozen start that equals the final layout ("frozen.start
  is the final layout itself"), so ``top_eco1:frozen`` cannot run.

Whole sign-off runs
===================

Once the ECO bench was in (run 016-eco1-bench), ``slice_eco1`` was run whole
at commit cee3b5e, with ``--record`` to write its figures to
``runs/signoff.csv``::

  signoff run signoff/slice_eco1.toml -j 6 --record

It gave ``SIGNOFF PASS slice_eco1: 31 passed`` in 32 minutes, with the same
figures as above and these of the checks that had not run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 012)
     - ECO 1
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - mutants caught
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20 (survivors 5, 9, 14 and 30, as in the release)
   * - planted faults
     - 4 of 4 (of the released RTL)
     - 2 of 2 (``wrapping_error_counters``, ``increment_wins``)
   * - bench, twelve runs
     - 37.4 s
     - 37.2 s
   * - DRC beyond a stock block's
     - 0 in 37 of 182 windows
     - 0 in 37 of 182 windows

The top of release 1.1 was judged before the ECO bench was in, at commit
d5de772 with the released top DEF, without the bench checks and the frozen
check. Its timing passed with setup +30.6 ps and hold +7.4 ps (release 1.0:
+30.4 and +7.6 ps), and DRC found 0 markers beyond a stock block's in 360 of
the 1,798 windows. Two checks failed, and neither result stands: the top's
constraints were changed while the run read them (the hold false path from
``LOCK`` was removed, run top-11-lock-exceptions), so that the exceptions check
read a mixture of both files, and the levels check found only the partial
slice run above. ``make eco1-top-compare`` then found the 1.1 top's DEF equal
to the released one, and 185 of its 186 GDS structures equal, ``noosa_slice``
being the one that differs.

Project checks on the release 1.1 layouts
=========================================

The project's own checks then ran on the ECO slice in the released top, at
commit 8866d47::

  make xcheck-eco1 scan-shift-eco1 project-checks-eco1

Every one passed. Flat timing reads the ECO slice's netlist and extracted
wires in all eight places of the released top:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 012)
     - Release 1.1 layouts
   * - flat setup, func, slow
     - +18.5 ps
     - +14.6 ps (``link7_partner_up`` to ``u_slice7/u_egress.credits[7]``)
   * - flat hold, func, fast
     - +6.2 ps
     - +6.2 ps
   * - flat setup and hold, shift
     - +765.3 ps (slow), +7.3 ps (fast)
     - +765.3 ps (slow), +6.6 ps (fast)
   * - insertion delay, latest of 48,387 clock pins
     - 533.5 ps
     - 533.5 ps
   * - SLVT share, slice, top, overall
     - 10.0%, 4.2%, 9.4%
     - 10.02%, 4.22%, 9.44%
   * - free M6 tracks over the slice
     - 34.9%
     - 34.9% (729 of 2,088)
   * - scan shift
     - 18 chains
     - 18 chains (chains of the slices 2,911 and 2,912 flops)
   * - four-state reset
     - passed, 913 samples
     - passed, 913 samples
   * - keep-out and VDDPLL drop
     - 0, 0, 0 and 0.509%
     - 0, 0, 0 and 0.509%

The flat setup slack lost 3.9 ps on a path from a link input into a slice's
egress, which runs beside the rerouted nets. The project's checks took 42
minutes on the loaded machine.

The hand-off views of the ECO 1 layouts were built and read back once, with
``make views VIEW_SLICE_BUILD=build/eco1/slice VIEW_TOP_GDS=build/eco1/top/6_final.gds``:
38 steps in 120 s, every read-back passed, and ``make views-check-fault`` with
the same variables caught each of its seven planted faults.

Whole sign-off run of the release 1.1 top
=========================================

``top_eco1`` was run whole at commit 8866d47, with ``--record``, on the released
top's DEF, the merged GDS and the ECO slice's views::

  signoff run signoff/top_eco1.toml -j 10 --record

It ended ``SIGNOFF OPEN top_eco1: 29 passed; open: frozen, goals``. The two
open checks are the tool rows of ``signoff/pending``: the frozen check refuses
a start equal to the final layout, and the four goals on its figures have no
figure. Every other check passed, among them levels, which found the whole
``slice_eco1`` run above. Its bench was the one before run
017-review-followup.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 012)
     - Release 1.1 top
   * - setup and hold slack
     - +30.4 ps, +7.6 ps
     - +30.6 ps, +7.4 ps
   * - static IR drop, VDD
     - 1.84%
     - 1.84%
   * - DRC beyond a stock block's
     - 0 in 360 of 1,798 windows
     - 0 in 360 of 1,798 windows
   * - lines and branches covered
     - 99.8%, 98.1%
     - 99.8%, 98.1%
   * - mutants caught
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - bench, twelve runs
     - 37.4 s
     - 35.7 s

The top's draw lost one mutant against release 1.0 because the draw is taken
from the patched RTL, whose counter expressions differ. The run did not
include the pool case of run 017-review-followup, which catches top mutant 98.

Release 1.0 rebuilt from this checkout
======================================

The ECO starts from the release 1.0 databases, so they must still rebuild from
this checkout. The slice was rebuilt from synthesis in a clean clone of
commit 69a71b1 (``make gds-slice THREADS=8``), and the top from synthesis in
the working build after the removal of the hold false path from ``LOCK``
(``make gds-top THREADS=4``, as in run top-11-lock-exceptions). Both equal the
databases of run 012-release-1.0; the GDS digests leave out the write times
(``scripts/gds_digest.py``):

.. list-table::
   :header-rows: 1

   * - File
     - Run 012 and rebuilt (sha256)
   * - ``build/slice/7_route.def``
     - 415382ebaf36cf39b32292b8f4e0a874d4911559b65e2e07f9d0c106a731c338
   * - ``build/slice/noosa_slice.gds``, digest
     - 093a1fb7aca5c2bf97c1c96451b3d107de9d923c25a3a8dd8efbe8a7f7b2c8ff
   * - ``build/top/6_final.def``
     - af8a5013ec28185e2543e157a3ccafeb57b24722f2eeb2b4ebb7637700793c9b
   * - ``build/top/6_final.gds``, digest
     - 708e6a384103bd21b60bcc64821d079d500ac61e189e0915d16405b22d9f056b

The slice's synthesized netlist, placed, clock tree and routed DEFs and its
SPEF are equal too.

A clean clone of commit b55da16 then built the whole chain that ``make
signoff`` runs ahead of the sign-off command, in 9.7 minutes on eight
threads::

  make gds-slice views-slice gds-top eco1-synth eco1-slice eco1-views eco1-top eco1-top-compare pll-views THREADS=8

Its patched synthesis, cones, ECO DEF and SPEF, ECO abstract and timing
models, and top DEF equal those of this run byte for byte, so the ECO stage
repeats exactly at a fixed thread count.

Two further DRC draws of the ECO slice were made at commit b55da16 with ``make
drc-draws DRC_LEVELS=slice_eco1``, against the draw of the whole
``slice_eco1`` run above. Each found 0 markers beyond a stock block's (12,618
and 12,565 markers in 10 stock rules), and the three draws cover at least 82
of the slice's 182 windows (45.1%). The target's own fault then failed, since
it took the released slice's draw, which was not in this build; it now takes
the first configuration of ``DRC_LEVELS`` and failed on a missing window, as it
must.

