# Noosa-EXP

Noosa-EXP is the packet switch core of a SAS 24G storage expander, built in
ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C). Eight identical port
slices, each serving a pair of 24G phys over one credit-based link in each
direction, exchange 128-bit packets through an 8x8 crossbar in the spine
between two rows of four slices. The top holds the crossbar, the one-cycle
allocator with its slot reservation, the configuration unit, the clocking and
reset logic and the PLL. Each slice moves one packet every two cycles in each
direction, 57.6 Gb/s against 38.4 Gb/s of line rate.

<img src="doc/images/top_routed.png" width="600" alt="The routed top: two rows of four slices, the spine with the crossbar between them, the PLL at the west end">

The specification is doc/spec.rst, what is seen at the ports and registers is
doc/interface.rst, the review table is doc/design_review.rst and the
integration notes are doc/integration.rst.

## Status

Release 1.0 is commit 4b84950. Both levels pass a whole run of the sign-off
command with the release bars (SIGNOFF PASS with `--release`, slice 31
checks and top 32, the outline goals judged at both), and every one of the
project's own checks passes, in run 012-release-1.0: `make signoff
RELEASE=1` on a clean checkout, which built both levels from synthesis to
GDS, then `make views` and two further DRC draws at each level (the record
gives the checkout's one move, before the project's checks, to the release
commit). The signoff/pending list was then
empty. Every figure below names the run that made it; runs/runs.rst holds
the table of runs.

The RTL is frozen at commit 0624d07 (with the queue manager fix of commit
1fcf032 before it): the slice at 32 connections, the top and the PLL views.
Since then the RTL has gained only simulation checks, which synthesis drops:
the latency assertions of review finding R8 at the top, and the queue
manager's assertions of review rows D2 and D4 and of its free count and
search. Synthesis gives the same netlists with them. A later change of the
RTL needs a reason from a report, a review or a failing test. The slice's
outline is frozen at 121.122 x 133.650 um (16,188 um2), the one that 50%
utilization gave at the freeze, and the top's, with two rows of four slices,
8.5 to 8.9 um channels, a spine sized from the buses and a 62 um west column
for the PLL, is 574.938 x 308.610 um (177,432 um2). The locked limits hold
both as goals.

Release 1.1 is ECO 1 on the released layouts: `BAD` and `UNKNOWN` stop at
0xFFFF, and `RX` and `TX` keep wrapping (specification, ECO 1: saturating
error counters). The change stands in `eco/` as patches of the RTL and the
testbench, applied to a copy, so `rtl/`, the constraints and the flow still
rebuild release 1.0. Its sign-off configurations are signoff/slice_eco1.toml
and signoff/top_eco1.toml. Release 1.1 is not wholly signed off. Its latest
release run, from a clean checkout of commit b764f9c (the ECO bench with
clears of `TX`, and of `BAD` and `UNKNOWN` below 0xFFFF, at the edge of an
increment), run 020-release-1.1-counter-clears, gave
SIGNOFF PASS with `--release` at `slice`, `top` and `slice_eco1`, and
SIGNOFF FAIL at `top_eco1` on its two tool rows alone (every other check of
`top_eco1` passed), and every project check passed on the 1.1 layouts. The
top's frozen check cannot run, since the 1.1 top's DEF equals the released one
and the sign-off command refuses an equal start, and the goals on its figures
have no figure. Both stand in signoff/pending as tool rows, with `make
eco1-top-compare` in their place; see Release 1.1 below. Run
021-eco-drc-windows drew further DRC windows on run 020's layouts: every
window in which the ECO changed the slice has been drawn and is clean
(`make eco-windows`). Runs 022-top-drc-draws and 023-top-drc-draws made
22 more DRC draws of the 1.1 top: 206 of the 208 windows of the top that
hold a slice change have been drawn and are clean, and 2 have not (`make
eco-windows-top` fails, a listed miss).

Release 1.2 is ECO 2 on the release 1.1 layouts: the receive credit register
loads no credit at an edge that samples `partner_up` low, so no credit is
driven in the cycle after E however short the partner's reset (specification,
ECO 2: receive credits after a partner reset). Its patches stand in
`eco/eco2/`, applied to a copy of the release 1.1 sources, and its sign-off
configurations are signoff/slice_eco2.toml and signoff/top_eco2.toml.
Release 1.2 is not wholly signed off. Its release run, from a clean checkout
of commit 5d4d7b3, run 024-release-1.2, gave SIGNOFF PASS with `--release` at `slice`, `top`,
`slice_eco1` and `slice_eco2`, and SIGNOFF FAIL at `top_eco1` and `top_eco2`
on their tool rows alone (every other check of both tops passed), and every
project check passed on the 1.2 layouts. `top_eco2` stands
as `top_eco1` does: its frozen check and the goals on its figures cannot
run on a top whose DEF equals the released one, and `make eco2-top-compare`
stands in. The project's own checks of `make signoff` now run on the release
1.2 layouts. Those of the release 1.1 layouts (`make xcheck-eco1
scan-shift-eco1 project-checks-eco1`) stay in the tree but are no longer part
of `make signoff`. They last ran in run 020-release-1.1-counter-clears, at
commit b764f9c.

Known weaknesses are listed in doc/design_review.rst. The surviving mutants
of both levels' draws are named there with the tests that aim at them.

The tools that build and check the design are named only in tools/; its
README.rst gives their versions and the step that each one runs. The
project's sign-off is the machine's `signoff` command, configured in
signoff/slice.toml and signoff/top.toml with the locked limits of the
specification.

## Targets and results

Runs: `slice`, `top`, `slice_eco1`, `top_eco1`, `slice_eco2` and `top_eco2`
are the whole sign-off runs of record 024-release-1.2; `checks` are the
project's own checks of `make signoff` in the same record, on the release 1.2
layouts (the ECO 2 slice in the released top), and `views` its `make views`
of release 1.2. `draws` are the further DRC draws of records 012-release-1.0
(slice, top), 019-release-1.1 to 023-top-drc-draws (slice_eco1, top_eco1) and
024-release-1.2 (slice_eco2). Where a figure is the same at a level of 1.0
and its ECO levels, one is given.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.111 ns, setup 35 ps and hold 10 ps of uncertainty | slice: setup +20.9 ps, hold +4.3 ps; top: setup +30.4 ps, hold +7.6 ps; slice_eco1: setup +17.5 ps, hold +4.3 ps; top_eco1: setup +30.6 ps, hold +7.4 ps; slice_eco2: setup +20.9 ps, hold +4.4 ps; top_eco2: setup +29.1 ps, hold +7.4 ps; both modes at slow, typical and fast | all six levels |
| modes | func and scan shift with the PLL bypassed | both timed at three corners at each level | slice, top |
| link port budgets | 445 ps in and out | held by the top's constraints (check sdc passes) | top |
| scan pin budgets | 50% of their period | held by the top's constraints (check sdc passes) | top |
| throughput per slice and direction | at least 500 packets per 1,000 cycles | 500, least over slices and directions | slice, top (bench `workload`) |
| request to grant, payload read to egress | 4 and 7 cycles | asserted in every bench run at RTL and gate level (3 and 5 cycles by the pipeline); a slowed allocator and a late crossbar planted as faults are caught | top (bench, gatesim, faults) |
| slice utilization | 50% | 49.6% (slice, slice_eco1), 49.7% (slice_eco2) by sign-off | slice, slice_eco1, slice_eco2 |
| channels between slices | at most 12 um | 8.48 and 8.91 um | checks |
| insertion delay, PLL output to every flop and SRAM | at most 595 ps | 533.5 ps at the latest of 48,387 clock pins (flat timing, slow, late) | checks |
| forwarded link clocks' phase | reported | +61.9 to +73.7 ps after the mean register arrival (slow), +37.5 to +45.3 ps (fast) | checks |
| SLVT share | at most 32% of cells | 10.2% of a slice, 4.2% of the top, 9.6% overall | checks |
| static IR drop, VDD and VSS | 1.0% in a slice, 2.0% at the top | slice 0.32% (VDD) and 0.34% (VSS); top 1.84% (VDD) and 1.75% (VSS), the same at the ECO levels | all six levels |
| static IR drop, VDDPLL | 2% | 0.89% (sign-off); 0.51% (3.2 mV at 3 mA, the project's analysis) | top, top_eco1, top_eco2, checks |
| PLL keep-out | no cell, no signal wire below M6 but its pins, no core strap over PLL and halo | 0, 0, 0 | checks |
| free M6 tracks over a slice for the top | at least a third | 34.9% | checks |
| slice size | about 24,000 cells planned at 16 connections (at most 72,000 synthesized) | 22,206 synthesized at 32 connections; 22,211 with ECO 1, 22,200 with ECO 2 (sign-off's count) | slice, slice_eco1, slice_eco2 |
| core size | about 210,000 placed cells planned (8 x 24,000 + 16,000) | 246,945 placed: 27,734 in each slice and 25,073 at the top (taps, fill, 48 SRAMs and the PLL apart); 187,902 synthesized | checks (scripts/count_cells.py on the release layouts) |
| outline | slice at most 16,200 um2, top at most 177,500 um2 (goals) | 16,188 and 177,432 um2, unchanged by both ECOs | all six levels |
| DRC | no class of error beyond a stock block's | 0 in each draw (sign-off: slice 37 of 182 windows, top 360 of 1,798, at all six levels); two more draws at each level: 0, at least 81 (slice) of 182 and 721 (top, top_eco1) of 1,798 windows covered by the three; four more at each ECO level in run 020: 0, at least 94 (slice_eco1) of 182 and 1,000 (top_eco1) of 1,798 by the five; in run 021, 30 more of slice_eco1 and 8 more of top_eco1: 0, at least 132 of 182 by 35 and 1,491 of 1,798 by 13; in run 022, 11 more of top_eco1: 0, at least 1,704 of 1,798 by 24; in run 023, 11 more of top_eco1: 0, at least 1,747 of 1,798 by 35; every one of the 27 slice windows that ECO 1 changed drawn, and 206 of the 208 top windows that hold a slice change; slice_eco2 and top_eco2 0 in the sign-off draw, and in 29 more of slice_eco2 in run 024: 0, at least 127 of 182 by 30, 42 of the 45 slice windows that ECO 2 changed | all six levels, draws, eco-windows |
| coverage of lines and branches | 90% | slice 100% and 100%; top 99.8% and 98.1%; the same at the ECO levels | all six levels |
| mutants caught | 85% of all, 70% in control logic | each slice level 26 of 30 and 20 of 20; each top level 28 of 30 and 20 of 20 | all six levels |
| planted faults | each caught | slice 7 of 7, top 8 of 8 (queue manager assertions, R8 latency, soft reset quiesce, configuration credit, partner reset); slice_eco1 4 of 4 (the wrapping 1.0 counter, an increment winning over a clear in every counter, in `TX` alone, and in `BAD` or `UNKNOWN` below 0xFFFF); slice_eco2 5 of 5 (the release 1.1 credit register, and the four of ECO 1 on the 1.2 sources); top_eco2 1 of 1 (the 1.1 credit register) | slice, top, slice_eco1, slice_eco2, top_eco2 |
| bench time | twelve runs under 40 s together | slice 18.1 s, top 18.1 s, slice_eco1 23.4 s, top_eco1 31.3 s, slice_eco2 24.5 s, top_eco2 22.3 s (`rtl_simulation_s`, with other jobs on the machine) | all six levels |
| flat timing across both levels | no negative slack | func: setup +12.3 ps (slow), hold +6.2 ps (fast); shift: setup +765.3 ps, hold +6.5 ps (fast) | checks |
| scan shift through every chain | 18 chains intact with lock toggling | passed on the routed layouts, 18 chains | checks |
| four-state reset | no control output unknown after reset | passed, 913 samples | checks |
| hand-off views | built and read back at both levels | GDS, LEF, Liberty at three corners, netlists with supply pins, SPEF at three corners and SDC per mode at each level of 1.2, all read back, each read-back failing on its planted fault; top link ports +274.2 ps in and +228.2 ps out against 445 ps (slow model) | views |

## Release 1.0

Commit 4b84950 is released as one hard block, `noosa_top`, with the views
that `make views` builds from its routed databases (integration notes,
doc/integration.rst). Run 012-release-1.0 records the release:

| item | verdict |
|---|---|
| sign-off, slice, `--release` | SIGNOFF PASS, 31 checks |
| sign-off, top, `--release` | SIGNOFF PASS, 32 checks |
| project checks (`make signoff`) | every level and check passed, 131 minutes |
| hand-off views (`make views`) | every view of both levels built and read back (181 s); each read-back failed on its planted fault |
| further DRC draws (`make drc-draws`) | 0 markers beyond a stock block's in two more draws at each level; the three draws cover at least 81 of the slice's 182 windows and 721 of the top's 1,798 |
| pending items | none |

What is signed off: both levels from RTL to GDS against the locked limits,
timing at three corners in both modes, static IR drop, DRC on the drawn
windows, LVS by tracing, function by the testbench at RTL and gate level,
coverage, mutants and the planted faults.

What was not checked: DRC outside the drawn windows (at least 44.5% of the
slice and 40.1% of the top were drawn); the memories and the PLL, which have no layout in the kit, beyond their LEF
pins; devices in LVS, since the kit has no LVS deck; any path or supply
figure through a memory or the PLL beyond their single-corner or generated
views, which makes those figures estimates; the queue manager's early open
response, which no bench run reaches (review row D1); the read-back of the
typical and fast timing models, the SDC views and the netlists with supply
pins. The top's timing models are made in shift mode, since in func the
core clock starts inside the block.

## Release 1.1

Release 1.1 is release 1.0 with ECO 1: in every slice `BAD` (0x20) and
`UNKNOWN` (0x21) stop at 0xFFFF until a write clears them, and `RX` and `TX`
keep wrapping (Noosa-EXP ports and registers, Slice registers). The ECO is a scripted stage
on the routed slice database (run 014-eco1-slice): 110 cells added, 102
removed, 0 resized, 0 released cells moved, 296 nets routed again, the
slice's abstract unchanged; the 1.1 top is the 1.0 top with the ECO slice's
GDS and Liberty, its DEF equal to the released one. The findings of the 1.0
review are named in doc/design_review.rst with their tests. Run
019-release-1.1 was the first release run, from a clean checkout of commit
084ef90. Run 020-release-1.1-counter-clears is the release run of commit
b764f9c, which adds to the ECO bench a clear of `TX`, and one of `BAD` or
`UNKNOWN` below 0xFFFF, at the edge of an increment, with two planted faults
that fail on them; the RTL, constraints, flow and layouts are those of run
019, and every verdict below is the same in both runs:

| item | verdict |
|---|---|
| sign-off, slice, `--release` | SIGNOFF PASS, 31 checks |
| sign-off, top, `--release` | SIGNOFF PASS, 32 checks |
| sign-off, slice_eco1, `--release` | SIGNOFF PASS, 32 checks; frozen figures: 0 cells moved, 110 added (at most 147, the patch's fan-in cones), 0 resized; planted faults 4 of 4 (run 020) |
| sign-off, top_eco1, `--release` | SIGNOFF FAIL: 30 checks passed; frozen and goals failed on their tool rows (signoff/pending) |
| comparison of the 1.1 top with the released one (`make eco1-top-compare`) | DEF equal; in the GDS only the slice's structures differ |
| project checks on the 1.1 layouts | every check passed (flat timing, insertion delay, Vt mix, keep-out and VDDPLL, M6 band, scan shift through 18 chains, four-state reset) |
| release 1.0 rebuilt | slice and top DEF and GDS equal those of run 012 (checksums) |
| hand-off views of 1.1 (`make views`) | every view of both levels built and read back; each read-back failed on its planted fault |
| further DRC draws of the 1.1 top (run 019) | 0 markers beyond a stock block's in two more draws; at least 721 of 1,798 windows covered by three |
| further DRC draws of the ECO slice and the 1.1 top (run 020) | 0 markers beyond a stock block's in four more draws at each level; at least 94 of 182 slice windows and 1,000 of 1,798 top windows covered by five |
| further DRC draws and the windows the ECO changed (run 021) | 0 markers beyond a stock block's in 30 more slice draws and 8 more top draws; at least 132 of 182 slice windows by 35 draws and 1,491 of 1,798 top windows by 13; `make eco-windows` PASS: all 27 slice windows that the ECO changed drawn; `make eco-windows-top` FAIL: 169 of the 208 top windows that hold a slice change drawn, 39 not |
| further DRC draws of the 1.1 top (run 022) | 0 markers beyond a stock block's in 11 more top draws (seeds 14 to 24); at least 1,704 of 1,798 top windows by 24 draws; `make eco-windows-top` FAIL: 198 of the 208 top windows that hold a slice change drawn, 10 not |
| further DRC draws of the 1.1 top (run 023) | 0 markers beyond a stock block's in 11 more top draws (seeds 25 to 35); at least 1,747 of 1,798 top windows by 35 draws; `make eco-windows-top` FAIL: 206 of the 208 top windows that hold a slice change drawn, 2 not, (25, 9) and (38, 23) |
| pending items | `top_eco1:frozen` and the four goals on its figures, tool rows |

What is not signed off: `top_eco1`. The sign-off command refuses a frozen
start whose layout equals the final one, and the 1.1 top keeps the released
top's layout by design, so the top's frozen check and its goals (no cell
added, removed or moved, no net rerouted) cannot run; `make
eco1-top-compare` stands in and passes. The command was tried again alone at
the start of release run 020 and again in runs 021, 022 and 023, and refused
each time; in run 021 a start given as the released top's routed database in
place of its DEF could not be read by the command's own OpenROAD (an older
database schema), so the DEF stays the start.

What was not checked: DRC outside the drawn windows, among them 2 windows
of the 1.1 top that hold a change of a slice (run 023; every changed window
of the slice itself was drawn); the memories and the PLL beyond their LEF
pins; devices in LVS, since the kit has no LVS deck; any path or supply
figure through a memory or the PLL beyond their single-corner or generated
views; a counter clear that meets a count while the configuration unit
serves another link, since the specification leaves the order of requests
free (Noosa-EXP ports and registers, Configuration access) and the bench
cannot place the meeting.

## Release 1.2

Release 1.2 is release 1.1 with ECO 2: in every slice the receive credit
register loads no credit at an edge that samples `partner_up` low, so no
credit is driven in the cycle after E however short the partner's reset
(Noosa-EXP ports and registers, Link protocol, Status and reset rules). The
ECO is a scripted stage on the routed release 1.1 slice: 175 cells added
(at most 252, the patched cone), 1 removed, 0 resized, 0 released cells
moved, 422 nets routed again, the slice's abstract unchanged; the 1.2 top is
the 1.0 top with the ECO 2 slice's GDS and Liberty, its DEF equal to the
released one. The bench patch makes the link partner keep every credit driven
while its `partner_up` is high and places resets of one cycle in the
`partner`, `churn` and `pool` runs. Run 024-release-1.2 is the release run,
from a clean checkout of commit 5d4d7b3:

| item | verdict |
|---|---|
| sign-off, slice, top, slice_eco1, `--release` | SIGNOFF PASS, 31, 32 and 32 checks, with the figures of run 020 |
| sign-off, top_eco1, `--release` | SIGNOFF FAIL: 30 checks passed; frozen and goals failed on their tool rows |
| sign-off, slice_eco2, `--release` | SIGNOFF PASS, 32 checks; frozen figures: 0 cells moved, 175 added (at most 252), 0 resized; planted faults 5 of 5 |
| sign-off, top_eco2, `--release` | SIGNOFF FAIL: 31 checks passed, planted fault 1 of 1; frozen and goals failed on their tool rows (signoff/pending) |
| comparison of each ECO top with the one before (`make eco1-top-compare`, `make eco2-top-compare`) | DEF equal to the released one; in the GDS only the slice's structures differ |
| project checks on the 1.2 layouts | every check passed (flat timing, insertion delay, Vt mix, keep-out and VDDPLL, M6 band, scan shift through 18 chains, four-state reset) |
| release 1.0 and 1.1 rebuilt | slice, top and ECO 1 slice DEF equal those of run 020 (checksums) |
| hand-off views of 1.2 (`make views`) | every view of both levels built and read back; each read-back failed on its planted fault |
| further DRC draws of the ECO 2 slice | 0 markers beyond a stock block's in 29 more draws (seeds 2 to 19 and 26 to 36); at least 127 of 182 slice windows by 30 draws; `make eco-windows ECO=2` FAIL: 42 of the 45 slice windows that ECO 2 changed drawn, 3 not, (2, 5), (8, 11) and (8, 12) |
| pending items | `top_eco1:frozen`, `top_eco2:frozen` and the four goals on the figures of each, tool rows |

What is not signed off: `top_eco1` and `top_eco2`, for the same reason. The
sign-off command refuses a frozen start whose layout equals the final one,
and each ECO top keeps the released top's layout by design, so neither top's
frozen check nor its goals can run; `make eco1-top-compare` and `make
eco2-top-compare` stand in and pass. The command was tried again alone for
`top_eco1` at 22:13 UTC and for `top_eco2` at 22:53 UTC on 2026-12-23, and
refused both.

What was not checked: DRC outside the drawn windows, among them 3 slice windows that ECO 2 changed, (2, 5), (8, 11) and (8, 12), a listed miss;
no further DRC draw of the 1.2 top was made, so the top windows that hold an
ECO 2 change of a slice were not set against any draw but the sign-off run's
(`make eco-windows-top ECO=2` was not run); the memories and the PLL beyond
their LEF pins; devices in LVS; any path or supply figure through a memory
or the PLL beyond their views; the case of word 0 driven in cycle E uses no
credit, since none can be held then, so it shows the ingress's framing and
not a packet a partner may send (doc/design_review.rst, Partner reset of one
cycle).

## Using the repository

You need the machine's installed tools: the `signoff` command (the project's
sign-off, which runs its own open tools), the synthesis, layout, simulation and
equivalence tools listed in tools/README.rst with their versions and the step
that each one runs, OpenROAD and KLayout (pictures and the GDS merge), and
rumur for `make model`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`. `build/` may be a link to a folder outside the
checkout.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing, the test command of `.ci/run`; ends with `N passed, N failed` |
| `make signoff` | both levels of release 1.0 to GDS and the ECO 1 and ECO 2 stages on them, the sign-off command on slice, top, slice_eco1, top_eco1, slice_eco2 and top_eco2, the comparison of each ECO top with the one before, then the project's own checks on the release 1.2 layouts; `RELEASE=1` applies the release bars |
| `make drc-draws` | two further draws of DRC windows at each level, and the windows that all draws cover; `DRC_LEVELS="slice_eco2 top_eco2"` draws those of release 1.2, `DRC_SEEDS` names the seeds |
| `make eco-windows` | checks that every DRC window in which ECO 1 changed a cell, wire or shape of the slice was drawn by slice_eco1's draws; `make eco-windows-top` carries those windows into the 1.1 top's eight slices against top_eco1's draws; `make eco-windows-fault` plants a wire that the check must fail on; `ECO=2` does the same for ECO 2 with slice_eco2 and top_eco2 |
| `make pll-views` | the PLL's views rebuilt from their generator, which sign-off compares with the committed ones |
| `make gds-slice views-slice gds-top` | the slice's flow, its views for the top, and the top's flow |
| `make views` | the hand-off views of both levels under `build/views/`, from the routed databases, each read back (integration notes, Hand-off views); `VIEW_SLICE_BUILD=build/eco2/slice VIEW_TOP_GDS=build/eco2/top/6_final.gds` writes those of release 1.2 (`eco1` for release 1.1) |
| `make views-check-fault` | a planted fault in each kind of view, which its read-back must catch |
| `make model` | the two protocol models (outside CI) |
| `make xcheck`, `make scan-shift`, `make project-checks` | the four-state reset simulation, the scan shift through all 18 chains, and the layout checks that sign-off does not make |
| `make eco1-src`, `make eco1-slice eco1-views eco1-top` | ECO 1: the patched copy of the sources in `build/eco1/src`, then the ECO stage on the routed release slice, its views, and the release 1.1 top with the ECO slice merged in |
| `make eco2-src`, `make eco2-slice eco2-views eco2-top` | ECO 2: the copy of the release 1.1 sources with ECO 2's patches in `build/eco2/src`, then the ECO stage on the routed release 1.1 slice, its views, and the release 1.2 top |
| `make eco1-top-compare`, `make eco2-top-compare` | the release 1.1 top's DEF against the released one, and its GDS structure by structure against the released top's (1.2: against the 1.1 top's): only the slice's structures may differ |
| `make sdc-check`, `make sdc-check-fault` | each level's constraints read on its synthesized netlist in every mode, failing on an exception that names a pin at which no path can start; the fault target plants one from `LOCK` |

Each stage of the flow writes its own database under `build/` and is redone
only when the content of its inputs changes.

To rebuild release 1.0 from this checkout, run `make gds-slice views-slice
gds-top` and sign it off with `make signoff-slice signoff-top`: the RTL,
constraints and flow that build it are those of release 1.0, and the one
constraint removed since (a hold false path from `LOCK` that constrained
nothing) leaves the top's DEF and database as released (run
top-11-lock-exceptions).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the self-checking testbench |
| eco/ | the patches of ECO 1 (eco/*.patch) and of ECO 2 (eco/eco2/), each applied to a copy of the sources under `build/` |
| model/ | the Python reference model and the two protocol models |
| constraints/ | the constraints of each level, both modes in one file |
| flow/ | the layout scripts, one per stage, and the checks that read layouts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | the sign-off configurations, the locked limits and the pending list |
| designs/ | the design descriptions that the sign-off configurations name |
| mk/ | the make includes of each flow, check and ECO |
| views/ | the PLL's LEF, Liberty, port stub and behavioural model, with their generator |
| scripts/ | the project's own checks and the CI driver |
| tests/ | inputs of the project's own checks and their planted faults (cases/) |
| doc/ | the specification and the user guides |
| runs/ | the table of runs and a record of each run that decided something |
