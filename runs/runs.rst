======
Runs
======

Each run that decided something has a record of its own beside this table.
Timing is at the slow corner with the 5% derates, 10% on the memories and
35 ps of setup uncertainty. Hold is at the slow corner up to placement, and
at both corners from the clock tree on. Slack before the clock tree is with
ideal clocks. Area is that of the cells, taps and memories.

.. list-table::
   :header-rows: 1
   :widths: 26 14 10 10 14 9 8 17

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 001-slice-synth
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 5,985.7 (synthesis)
   * - 002-slice-place
     - placement
     - +78.8
     - 0
     - +8.5
     - 0
     - n/a
     - 6,603 (50.3%)
   * - 003-slice-early
     - early sign-off of 002
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 004-slice-place-budgets
     - placement
     - +35.8
     - 0
     - +8.7
     - not kept
     - n/a
     - not kept
   * - 005-slice-connections32
     - placement
     - +33.7
     - 0
     - +7.3
     - 0
     - n/a
     - 7,455.3 (50.2%)
   * - 006-slice-place
     - placement
     - +34.3
     - 0
     - +8.4
     - 0
     - n/a
     - 7,492.3 (47.9%)
   * - 007-slice-route
     - routing, sign-off
     - +14.0
     - 0
     - +7.0 (fast)
     - 2
     - 0
     - 7,820.1 (50.0%)
   * - 008-slice-signoff
     - sign-off (SIGNOFF PASS)
     - +17.0
     - 0
     - +7.0
     - 0
     - 0
     - 16,188 die (50.0%)
   * - top-01-floorplan-grid
     - power grid
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - die 517.9 x 295.4 um
   * - top-02-early-constraints
     - early sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top-03-place-budgets
     - placement (planned slice abstract)
     - -318.3 (+36.4 without the scan pins)
     - -6,859
     - -7.2
     - 0 (trial global route)
     - not run
     - die 510.5 x 299.4 um
   * - top-04-slice-views
     - slice views (LEF, slow, typical and fast Liberty)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top-05-scan-clock
     - clock tree and repair
     - -91.0 (scan pins only)
     - not read
     - +12.3
     - n/a
     - n/a
     - not read
   * - top-06-route
     - routing, port strips
     - -8.7 (one scan input)
     - -8.7
     - +13.1
     - 0
     - 0
     - 134,141 (76%)
   * - top-07-signoff-timing
     - routing, GDS, sign-off timing
     - -8.3 (one scan input)
     - -8.3
     - +12.7
     - 0
     - 0
     - 134,148 (76%)
   * - top-08-ir-drop
     - IR drop of trial grids
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - 009-final-signoff (slice)
     - sign-off (SIGNOFF PASS)
     - +20.9
     - 0
     - +4.3
     - 0
     - 0
     - 16,188 die (49.6%)
   * - 009-final-signoff (top)
     - sign-off (fails ir)
     - met (slack passes)
     - 0
     - met
     - 0
     - see the record
     - 574.9 x 308.6 um die
   * - top-09-grid-abstract
     - grid C, slice abstract cuts, sign-off (DRC cut off)
     - +18.5 (flat, slow)
     - 0
     - +6.2 (flat, fast)
     - 0
     - 0 of 152 windows read
     - 574.9 x 308.6 um die
   * - 010-release (slice)
     - make signoff from a clean checkout (SIGNOFF PASS)
     - +20.9
     - 0
     - +4.3
     - 0
     - 0 (37 windows)
     - 16,188 die (49.6%)
   * - 010-release (top)
     - make signoff from a clean checkout (SIGNOFF PASS with --record)
     - +30.4 (top); +18.5 (flat, slow)
     - 0
     - +7.6 (top); +6.2 (flat, fast)
     - 10 edges over the adjusted capacity, all with free tracks
     - 0 (360 windows)
     - 574.9 x 308.6 um die
   * - 011-release-bench (slice)
     - make signoff from a clean checkout, new checks (SIGNOFF PASS)
     - +20.9
     - 0
     - +4.3
     - 0
     - 0 (37 windows)
     - 16,188 die (49.6%)
   * - 011-release-bench (top)
     - make signoff from a clean checkout, new checks (SIGNOFF PASS)
     - +30.4 (top); +18.5 (flat, slow)
     - 0
     - +7.6 (top); +6.2 (flat, fast)
     - 10 edges over the adjusted capacity, all with free tracks
     - 0 (360 windows)
     - 574.9 x 308.6 um die
   * - top-10-timing-exceptions
     - sign-off timing of 011's layouts, constraints with reasons (PARTIAL, 5 checks passed at each level)
     - +30.4 (top); +20.9 (slice)
     - 0
     - +7.6 (top); +4.3 (slice)
     - not rerun
     - not rerun
     - unchanged
   * - 012-release-1.0 (slice)
     - release 1.0: make signoff RELEASE=1 from a clean checkout (SIGNOFF PASS with --release), views, DRC draws
     - +20.9
     - 0
     - +4.3
     - 0
     - 0 (3 draws, at least 81 of 182 windows)
     - 16,188 die (49.6%), frozen
   * - 012-release-1.0 (top)
     - release 1.0: make signoff RELEASE=1 from a clean checkout (SIGNOFF PASS with --release), views, DRC draws
     - +30.4 (top); +18.5 (flat, slow)
     - 0
     - +7.6 (top); +6.2 (flat, fast)
     - 10 edges over the adjusted capacity, all with free tracks
     - 0 (3 draws, at least 721 of 1,798 windows)
     - 574.9 x 308.6 um die
   * - 013-views-readback
     - make views and views-check-fault on 012's databases, every view read back
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - unchanged
   * - top-11-lock-exceptions
     - make gds-top from synthesis without the hold exception from ``LOCK``, sign-off timing, crossings and sdc (PARTIAL, 9 passed)
     - +30.4
     - 0
     - +7.6
     - as 012 (same databases)
     - not rerun
     - as 012 (same databases)
   * - 014-eco1-slice
     - ECO 1 stage on 012's slice; whole runs of slice_eco1 (SIGNOFF PASS) and top_eco1 (SIGNOFF OPEN on two tool rows); project checks on the 1.1 layouts passed; two more DRC draws of the ECO slice
     - +17.5 (slice); +30.6 (top); +14.6 (flat, slow)
     - 0
     - +4.3 (slice); +7.4 (top); +6.2 (flat, fast)
     - not rerun
     - 0 (slice: 3 draws, at least 82 of 182 windows; top: 360 of 1,798)
     - 16,188 die, frozen; 110 cells added, 102 removed
   * - 015-review-bench
     - bench cases for review rows P3, S3 and P6 and slice mutant 30 (design, bench and slice mutants passed)
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - unchanged
   * - 016-eco1-bench (slice)
     - bench and faults only: the P1 credit check on the released RTL, and the ECO 1 bench on the patched copy (PARTIAL, every check run passed)
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - unchanged
   * - 017-review-followup
     - bench cases for the top's free list node mutant and the soft reset lead (top mutants, design, bench at both levels and slice faults passed)
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - unchanged
   * - 018-function-checks
     - bench, gate-level simulation, coverage, mutants and faults of slice, top and slice_eco1 on the merged benches (every check passed); the ECO bench's top bit step, top_eco1 mutants 28 of 30
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - unchanged
   * - 019-release-1.1 (slice_eco1)
     - release 1.1: make signoff RELEASE=1 from a clean checkout, four levels (slice, top, slice_eco1 SIGNOFF PASS with --release), views
     - +17.5 (slice_eco1); +20.9 (slice, rebuilt)
     - 0
     - +4.3
     - 0
     - 0 (37 windows)
     - 16,188 die (49.6%), frozen
   * - 019-release-1.1 (top_eco1)
     - release 1.1: top_eco1 SIGNOFF FAIL on its tool rows (frozen, goals) alone, every other check passed; project checks on the 1.1 layouts passed; two further DRC draws
     - +30.6 (top_eco1); +14.6 (flat, slow)
     - 0
     - +7.4 (top_eco1); +6.2 (flat, fast)
     - not rerun
     - 0 (3 draws, at least 721 of 1,798 windows)
     - 574.9 x 308.6 um die
   * - 020-release-1.1-counter-clears (slice_eco1)
     - release 1.1 at b764f9c: ECO bench clears TX, and BAD or UNKNOWN below 0xFFFF, at the edge of an increment; make signoff RELEASE=1 from a clean checkout (slice, top, slice_eco1 SIGNOFF PASS with --release; slice_eco1 faults 4 of 4), views, four further slice_eco1 DRC draws
     - +17.5 (slice_eco1); +20.9 (slice, rebuilt)
     - 0
     - +4.3
     - 0
     - 0 (5 draws, at least 94 of 182 windows)
     - unchanged
   * - 020-release-1.1-counter-clears (top_eco1)
     - top_eco1 SIGNOFF FAIL on its tool rows (frozen, goals) alone, every other check passed; project checks on the 1.1 layouts passed with run 019's figures; four further DRC draws
     - +30.6 (top_eco1); +14.6 (flat, slow)
     - 0
     - +7.4 (top_eco1); +6.2 (flat, fast)
     - not rerun
     - 0 (5 draws, at least 1,000 of 1,798 windows)
     - unchanged
   * - 021-eco-drc-windows (slice_eco1)
     - 30 further DRC draws of the ECO slice on run 020's layouts; make eco-windows: every one of the 27 windows that the ECO changed drawn; frozen check of top_eco1 tried again, refused
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - 0 (35 draws, at least 132 of 182 windows; all 27 changed)
     - unchanged
   * - 021-eco-drc-windows (top_eco1)
     - 8 further DRC draws of the 1.1 top; make eco-windows-top FAIL: 169 of the 208 top windows holding a slice change drawn
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - 0 (13 draws, at least 1,491 of 1,798 windows)
     - unchanged
   * - 022-top-drc-draws (top_eco1)
     - 11 further DRC draws of the 1.1 top (seeds 14 to 24) on run 020's layouts; make eco-windows-top FAIL: 198 of the 208 top windows holding a slice change drawn, 10 not; frozen check of top_eco1 tried again, refused
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - 0 (24 draws, at least 1,704 of 1,798 windows)
     - unchanged
   * - 023-top-drc-draws (top_eco1)
     - 11 further DRC draws of the 1.1 top (seeds 25 to 35) on run 020's layouts; make eco-windows-top FAIL: 206 of the 208 top windows holding a slice change drawn, 2 not; frozen check of top_eco1 tried again, refused
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - 0 (35 draws, at least 1,747 of 1,798 windows)
     - unchanged
   * - 024-release-1.2 (slice_eco2)
     - release 1.2 at 5d4d7b3: ECO 2 on the release 1.1 slice (175 cells added, 1 removed, 0 moved); make signoff RELEASE=1 from a clean checkout (slice, top, slice_eco1, slice_eco2 SIGNOFF PASS with --release; slice_eco2 faults 5 of 5); views; 29 further slice_eco2 DRC draws, make eco-windows ECO=2 FAIL: 42 of the 45 changed slice windows drawn, 3 not
     - +20.9 (slice_eco2)
     - 0
     - +4.4
     - 0
     - 0 (30 draws, at least 127 of 182 windows)
     - unchanged
   * - 024-release-1.2 (top_eco2)
     - top_eco1 and top_eco2 SIGNOFF FAIL on their tool rows (frozen, goals) alone, every other check passed; project checks on the 1.2 layouts passed
     - +29.1 (top_eco2); +12.3 (flat, slow)
     - 0
     - +7.4
     - 0
     - 0 (sign-off draw, 360 of 1,798 windows)
     - unchanged
