============================
Project checks of the layout
============================

Sign-off judges each level of Noosa-EXP alone: the slice by itself, and the
top with the eight slices as hardened macros and the PLL as a black box. A few
targets of the specification (Noosa-EXP requirements, Targets and Acceptance)
are met only by the two levels together, or lie outside what sign-off
measures. The scripts on this page measure them on the layout databases. Each
one prints its progress and a verdict line, and exits 1 on a miss and 2 (or
non-zero through make) when it cannot run, so that a missing input, an
unparsed line or a crash is never taken for a pass.

All targets are in ``mk/checks_project.mk``. Each check reads the highest
stage of each level under ``build/slice`` and ``build/top`` (for example
``7_route`` of the slice and ``6_final`` of the top), unless you name the
files on the command line. Outputs go to ``build/checks_project``.

.. code-block:: sh

   make project-checks          # every check, going on past a miss
   make check-vt check-outline check-m6-band flat-timing vddpll-drop keepout-report
   make project-checks-fault    # each check on its planted fault

To run on other databases, set the variables of the fragment, for example:

.. code-block:: sh

   make flat-timing CHECK_TOP_DB=build/top/6_final.odb CHECK_TOP_SPEF=build/top/6_final.spef \
       CHECK_SLICE_DB=build/slice/7_route.odb CHECK_SLICE_SPEF=build/slice/7_route.spef

============================  =====================================================  ==================
Target                         Check                                                  make target
============================  =====================================================  ==================
SLVT at most 32% of cells      ``scripts/check_vt_mix.py``                            ``check-vt``
Slice utilization 50%          ``scripts/check_outline.py``                           ``check-outline``
Channels at most 12 um         ``scripts/check_outline.py``                           ``check-outline``
A third of M6 free (R6)        ``scripts/check_m6_band.py``                           ``check-m6-band``
Flat timing, both levels       ``flow/checks/flat_timing.tcl``                        ``flat-timing``
Insertion delay 595 ps         ``flow/checks/flat_timing.tcl``                        ``flat-timing``
Link clock phase (R9)          ``flow/checks/flat_timing.tcl``                        ``flat-timing``
VDDPLL drop at most 2%         ``flow/checks/vddpll_drop.tcl``                        ``vddpll-drop``
PLL keep-out and VDDPLL        ``scripts/keepout_report.py``                          ``keepout-report``
============================  =====================================================  ==================


What each check counts
======================

SLVT share
----------

``check_vt_mix.py`` reads the COMPONENTS of the slice DEF and of the top DEF
and sorts the standard cells by the flavour in their names (``_SL``, ``_L``,
``_R``). The share is taken over logic cells only: taps, fill and decap carry
no logic, and the routed slice holds about nine times as many of them as
logic cells, so counting them would hide any SLVT excess. They are listed
apart in the output. The share is computed for one slice, for the top's own
cells and overall, with the slice counted as many times as the top holds
``noosa_slice`` instances (eight, or the check fails). Each of the three must
be at most 32%.

Utilization and channels
------------------------

``check_outline.py`` reads the slice DEF with the parser of the floorplan
check. The core is the outline of the rows, as sign-off reads it, and the used
area is that of the standard cells, taps and memories (fill and decap left
out). The routed slice must lie within 2 points of the 50% target. The
outline is sized once from the placed area, and the clock tree, hold buffers
and repair then add a few percent of cells, so a routed slice within 48% to
52% is taken as at target, and one outside that band needs a new outline.

The channel between neighbouring slices in a row is the gap between their
outlines in the top DEF, with the width of the slice DEF's die. Every gap must
lie between 0 and 12 um. When you give the slice view that the top was laid
out with (``--slice-lef``), its size must equal the slice DEF's, because a top
placed with an older outline has different channels.

Free M6 tracks
--------------

``check_m6_band.py`` counts the M6 tracks (horizontal, on the slice DEF's
track grid) that the top can use over a slice, because the crossbar buses
cross whole slices in the band nearest the spine. A track is taken when a wire
of least M6 width on it would come nearer than the M6 spacing to any M6 shape
of the slice, anywhere along its width. The shapes come from the slice's
abstract (``build/slice/noosa_slice.lef``), pins and obstructions both. Without
the abstract, the check counts the slice DEF's signal wires and vias, supply
straps, pins and the memories' M6 shapes, and leaves out the slice's own M6
routing blockages, which only keep its router out of the band. At least a
third of the tracks must stay free. The abstract's obstructions are drawn
wider than the wires, so its count is the lower one and the one that binds.

Flat timing
-----------

``flat_timing.tcl`` runs in two steps. The layout tool writes each level's
netlist from its database, leaving out cells without signal pins. The timer
then reads the slow or the fast corner's cells, both netlists, links
``noosa_top``, reads the top's parasitics and the slice's parasitics once for
each of ``u_slice0`` to ``u_slice7`` (``read_spef -path``), and reads
``constraints/top.sdc`` with the clock tree taken as built. The mode is passed
to the constraints in ``TOP_MODE``. The memories get the 10% derate of the
slice's constraints, since the top's constraints name only the PLL. Each mode
and corner is a session of its own, as sign-off times them, because the
forwarded clocks' latencies mix when several corners are loaded.

Each session reports:

* the count of drivers without parasitics, which must be zero (the session
  stops there otherwise);
* setup and hold WNS and TNS, and the worst paths into and out of the slices
  (``-through`` every slice pin except ``clk``, in ``MODE_CORNER.crossing_max.rpt`` and ``_min.rpt``);
* in mode ``func``, the late clock arrival from ``u_pll/CLK_OUT`` at every
  ``core_clk`` flop and memory clock pin (maximum, minimum and mean, with the
  5% late derate), and the phase of each ``link<n>_clk`` against the mean
  arrival at the registers (midway between early and late).

A session passes when setup and hold slack are not negative and the largest
insertion delay is at most 595 ps. Without a routed top (no ``CHECK_TOP_SPEF``),
the top's wires are estimated from its placement, setup and hold are timed with
ideal clocks, and insertion and phase count from each slice's ``clk`` pin, so
every figure is an estimate and the session fails on the insertion target.

VDDPLL drop
-----------

``vddpll_drop.tcl`` runs the layout tool's grid analysis on the top database
for the net ``VDDPLL`` alone. It places a voltage source of 0.63 V (the SS
corner's supply) on each west-edge ``VDDPLL`` pin, and sets the PLL's power to
3 mA at 0.63 V (1.89 mW) with ``set_pdnsim_inst_power``, which the analysis
draws at the PLL's M8 pins. The technology LEF gives M8 and M9 no resistance,
so both get 0.01 kohm/um at least width (0.4 ohm a square on M8), the value
that sign-off takes. The lowest voltage on the net must stay within 2% of
0.63 V (12.6 mV).

As a cross-check by hand: each of the six 2 um strips carries 0.5 mA over
13.1 um from the edge to the PLL (0.2 ohm/um, 1.3 mV) and then along the 40 um
pin, about 2 mV more if the current is drawn evenly along it, so about 3.3 mV.

Keep-out report
---------------

``keepout_report.py`` runs the PLL keep-out check (``scripts/check_keepout.py``)
on the top DEF and reads the report of ``vddpll-drop``, which must have run on
the same stage. It writes both figures to ``build/checks_project/keepout_report.txt``
and fails if either misses.


Planted faults
==============

Each check is seen to fail once on a bad input. A ``*-fault`` target runs the
check on its good case where there is one, then on the bad one, and succeeds
only if the check reports a miss there (exit 1, or a failed make with the
miss's verdict line), never on a crash.

====================  ===================================================================
make target           Planted fault
====================  ===================================================================
check-vt-fault        every LVT cell of ``tests/cases/vt_top.def`` becomes SLVT (100%)
check-outline-fault   ``tests/cases/outline_wide_top.def``: a 12.5 um channel
check-m6-band-fault   an obstruction over 7 of 10 um (``m6_blocked.lef``), and a 7 um
                      M6 strap in the DEF (``m6_wired.def``): 29% of the tracks free
flat-timing-fault     a slice parasitics file with the clock net alone (``flat_empty.spef``)
vddpll-drop-fault     the VDDPLL feeds narrowed from 2 um to 0.1 um
                      (``tests/cases/vddpll_narrow.tcl``)
keepout-report-fault  the keep-out check's own bad case (``keepout_bad.def``)
====================  ===================================================================


Results
=======

The checks ran on 2026-12-21 on copies of the routed databases, taken at
08:28 into ``build/checks_project/snapshot`` while both levels were still being
rebuilt: the slice ``7_route`` written at 08:13 (the ``CONNECTIONS = 32``
slice, 121.122 x 133.650 um) with its parasitics and its abstract of 08:17, and
the top ``6_final`` written at 08:23, with its extracted parasitics. The slice
abstract and the top were made from that same slice. You can repeat the run
with the command lines above and the ``CHECK_*`` variables pointing at the
copies.

=================================  ==============================================  ===========  ========
Check                              Result                                          Target       Verdict
=================================  ==============================================  ===========  ========
SLVT, one slice                    9.00% (2,585 of 28,713 cells)                   32%          met
SLVT, top's own cells              5.28% (1,186 of 22,454)                         32%          met
SLVT, overall                      8.67% (21,866 of 252,158)                       32%          met
Slice utilization                  49.99% of 15,642 um2                            50% +/- 2    met
Channels between slices            8.478 um, and 8.910 um between slices 2 and 3   12 um        met
                                   (6 and 7)
Free M6 tracks, abstract           728 of 2,088 (34.9%)                            one third    met
Free M6 tracks, layout             1,139 of 2,088 (54.5%), for comparison          one third    met
VDDPLL drop                        3.21 mV (0.509% of 0.63 V)                      2%           met
PLL halo: cells, straps            0, 0                                            0            met
PLL halo: signal shapes below M6   4 (net ``_10350_``)                             0            missed
Flat setup, func slow              -16.8 ps (TNS -32.3 ps)                         0            missed
Flat hold, func slow               -19.5 ps (TNS -226.0 ps)                        0            missed
Flat setup, func fast              191.4 ps                                        0            met
Flat hold, func fast               -18.9 ps (TNS -4,110.4 ps)                      0            missed
Flat setup, shift slow             711.6 ps                                        0            met
Flat hold, shift slow              -226.2 ps (TNS -3,859.0 ps)                     0            missed
Flat setup, shift fast             896.1 ps                                        0            met
Flat hold, shift fast              -168.9 ps (TNS -11,497.3 ps)                    0            missed
Insertion delay, link clock phase  not measured in this run (see below)            595 ps       open
=================================  ==============================================  ===========  ========

The keep-out miss is the reference clock net ``_10350_`` (from the clock
multiplexer to its root buffer ``clkbuf_0__10350_``), which runs on M4 from
x = 54.7 um to 64.7 um at y = 157.6 um, inside the halo that ends at
x = 63.068 um. It is not one of the PLL's own pin nets, so the halo rule
counts it.

The free M6 share from the abstract is close to its limit, because the
abstract's obstructions are drawn wider than the wires they cover. The layout
itself leaves 54.5% of the tracks free, and the widest free run is 73 tracks
(4.6 um) between two supply straps.

Flat timing found every driven net annotated: of the 1,032 drivers that the
timer lists without parasitics, all drive no other pin (unused full-adder
carries and memory outputs) or are ties. The misses it reports are these:

* Setup in func at the slow corner: the worst paths start at the scan inputs
  (``scan_in[7]`` to ``u_slice3/u_egress.in_data[66]``, -16.8 ps). In mode
  func the scan inputs carry half a period of input delay although
  ``scan_en`` is held at 0, so these are paths through the scan multiplexers'
  data side that the top's constraints still time.
* Hold in func at both corners: the link inputs straight into the slices'
  ingress registers (``link1_rx_data[0]`` to
  ``u_slice1/u_ingress.word_data[0]``, -19.5 ps slow, -18.9 ps fast). The
  slice was repaired alone against its own budget, and the top adds no delay
  on these pins.
* Hold in shift: the reference-domain PLL control registers
  (``u_clkrst.div_reg[1]`` to ``u_clkrst.pll_ctrl[1]``, -226.2 ps slow,
  -168.9 ps fast), which are clocked by ``scan_clk`` through both test clock
  multiplexers in this mode.

The worst paths across the slice boundary are the same scan and link input
paths (``func_slow.crossing_max.rpt`` and ``_min.rpt``). 

The insertion delay and the phase of the forwarded link clocks were not
measured in the recorded run. The sessions found no clock arrival at any
register, because the script propagated the clocks again just before reading
the arrivals and the timer's path iterators start no search of their own. The
script now searches again first, as a small case of two registers showed, and
the next run of ``make flat-timing`` gives both figures. Until then the
insertion target (595 ps) and the phase report of the Noosa-EXP design review
(R9) stay open, and this check counts as failed.

The shift corners' paths across the slice boundary were not reported either,
because those sessions ran an earlier version of the script whose path report
came back empty.

On 2026-12-21 each planted fault of the table above failed its check: the SLVT,
outline, M6 and keep-out report faults on their test cases, and the VDDPLL
fault on the placed top of that morning (``build/top/4_place``), where the
narrowed feeds gave 26.95 mV (4.28%). The flat-timing fault
failed on the routed databases of the run above, with 243,384 slice drivers
reported without parasitics.

What was not run, or not judged here: the checks read the snapshot, not the
databases that later runs will write; the VDDPLL analysis takes the PLL's
current as drawn at its M8 pins, since its internal distribution is not in its
views; and the keep-out check reads shapes only from the DEF, so a wire that is
only in the database, not in the DEF, is not seen.
