=============================
Noosa-EXP integration notes
=============================

Noosa-EXP is delivered to chip integration as one hard block, ``noosa_top``,
574.938 x 308.610 um, with its eight slices and the PLL placed inside it. You
connect eight link interfaces on the block's north and south edges, and the
reference clock, reset and scan pins on its west edge. ``VDD`` and ``VSS``
come from bumps over the block, and ``VDDPLL`` enters on M8 at the west
edge. The ports, registers and link protocol are given in Noosa-EXP ports
and registers.

The layout figures below come from the routed block of release run
012-release-1.0, whose layouts are those of run 011-release-bench, and the
timing figures from the flat timing of both levels in the release run. Figures that rest on the memories' or the
PLL's views are estimates (section Estimates).


Release 1.1
===========

Release 1.1 changes two registers of every slice and nothing at the block's
boundary. ``BAD`` (0x20) and ``UNKNOWN`` (0x21) now stop at 0xFFFF and hold
that value until a write clears them, where release 1.0 wrapped them to 0.
``RX`` (0x22) and ``TX`` (0x23) still wrap. Software that reads the error
counters as deltas must take 0xFFFF as "at least 65,535" (Noosa-EXP ports and
registers).

The change was made as an ECO on the routed release 1.0 slice (specification,
ECO 1: saturating error counters), so the block's outline, pins, pin order,
obstructions and supplies are those of release 1.0. The slice's abstract is
equal to the released one byte for byte, and the top's own cells and wires are
unchanged. What you take again is the GDS, in which the slices' layout
changed, and the timing models, netlists and parasitics of both levels, which
``make views`` writes from the release 1.1 layouts with ``VIEW_SLICE_BUILD=
build/eco1/slice VIEW_TOP_GDS=build/eco1/top/6_final.gds``.


Release 1.2
===========

Release 1.2 changes one register of every slice and nothing at the block's
boundary. The receive credit register loads no credit at an edge that
samples ``link<n>_partner_up`` low, so no credit is driven in the cycle after
E, however short the partner's reset. With releases 1.0 and 1.1 a partner
reset of one cycle can leave the partner a credit that the slice has
cancelled, so hold ``link<n>_partner_up`` low for at least two cycles with
them. The rule and the partner's duties are given in Noosa-EXP ports and
registers, Link protocol.

The change was made as an ECO on the routed release 1.1 slice (specification,
ECO 2: receive credits after a partner reset), so the outline, pins, pin
order, obstructions and supplies are those of release 1.0, and the top's own
cells and wires are unchanged. What you take again is the GDS and the timing
models, netlists and parasitics of both levels, which ``make views`` writes
from the release 1.2 layouts with ``VIEW_SLICE_BUILD=build/eco2/slice
VIEW_TOP_GDS=build/eco2/top/6_final.gds``.


Hand-off views
==============

``make views`` builds the views of both levels from the routed databases
already in ``build/`` (``build/slice/7_route.odb`` and
``build/top/6_final.odb``) and reads each one back. It never starts the layout
flow: route the levels first (``make gds-slice views-slice gds-top``). The
views are written to ``build/views/slice/`` and ``build/views/top/``. They are
build outputs and are not committed. In release run 012-release-1.0 a whole
run took 181 s on four threads, and with the read-backs added since, its 38
steps took 170 s in run 013-views-readback.

Two variables select the builds that the views come from.
``VIEW_SLICE_BUILD`` names the slice build (``build/slice`` by default), whose
routed database, parasitics, layout, abstract and timing models give the
slice's views and the slice models that the top's timing views are made
with. ``VIEW_TOP_GDS`` names the
top's merged layout (``build/top/6_final.gds`` by default). The top's
database is always ``build/top/6_final.odb``. The views are written beside
the slice build, so a slice build other than the default never overwrites
``build/views``. Release 1.1 keeps the 1.0 top database with the slice of
ECO 1, and its views are made with::

  make views VIEW_SLICE_BUILD=build/eco1/slice VIEW_TOP_GDS=build/eco1/top/6_final.gds

which writes them to ``build/eco1/views/``. Pass the same variables to ``make
views-check-fault``. On links to the 1.0 build this gave the views of
``build/views`` byte for byte (run 013-views-readback). On the ECO 1 layouts
of run 014-eco1-slice every read-back passed (38 steps, 120 s), and each of
the seven planted faults was caught. The views of release 1.1 are handed off
only from a release run: in runs 019-release-1.1 and
020-release-1.1-counter-clears, from clean checkouts of commits 084ef90 and
b764f9c, every view of the ECO slice and the 1.1 top was written and
read back, and each of the seven planted faults was caught. In both runs the
1.1 top's link ports have +273.7 ps in and +228.2 ps out against the 445 ps
budgets (slow model), and the flat timing of the ECO slice in the released
top has setup +14.6 ps (func, slow) and hold +6.2 ps (func, fast). The
sign-off command passed the ECO slice with the release bars, and passed
every check of the 1.1 top but its frozen check and the goals on its
figures, which it cannot run on a top whose layout equals the released one;
the comparison of the two tops stands in (README, Release 1.1). The views of
release 1.2 come from ``make views VIEW_SLICE_BUILD=build/eco2/slice
VIEW_TOP_GDS=build/eco2/top/6_final.gds``, written to ``build/eco2/views/``.
In run 024-release-1.2, from a clean checkout of commit 5d4d7b3, every view
of the ECO 2 slice and the 1.2 top was written and read back, and each of the
seven planted faults was caught. The 1.2 top's link ports have +274.2 ps in
and +228.2 ps out against the 445 ps budgets (slow model), and the flat
timing of the ECO 2 slice in the released top has setup +12.3 ps (func,
slow) and hold +6.2 ps (func, fast). The sign-off command passed the ECO 2
slice with the release bars, and every check of the 1.2 top but its frozen
check and the goals on its figures (README, Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - Files (``noosa_slice`` or ``noosa_top``)
     - Content and use
   * - GDS
     - ``<block>.gds``
     - The layout of the level. The top's holds the eight slices' own
       layouts and every standard cell's. The SRAMs and the PLL have no
       layout in the kit and are empty cells named ``fakeram_256x64``,
       ``fakeram7_256x32`` and ``noosa_pll``, which you replace with the
       vendors' layouts before DRC and LVS.
   * - LEF
     - ``<block>.lef``
     - The abstract: outline, pins and obstructions. See Abstracts below.
   * - Liberty
     - ``<block>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - The interface timing model at the slow (SS, 0.63 V, 100 C), typical
       and fast corners, one cell with the port checks and arcs of the level.
       See Timing models below.
   * - Budget origin
     - ``<block>_<corner>_origin.txt``
     - The clock arrival, late and early, at the register from which the
       level's port budgets count. You need it to apply the budgets to the
       timing model.
   * - Netlist
     - ``<block>.v``, ``<block>_pg.v``
     - The final netlist with the scan chains stitched. ``<block>.v`` leaves
       out the cells without signal pins (taps, fill) and is for timing.
       ``<block>_pg.v`` holds every cell with its supply pins and is for the
       chip's LVS.
   * - SPEF
     - ``<block>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - The parasitics of the level's own wires at each extraction corner.
       The top's files hold the top's wires only. Read the slice's at each
       slice instance.
   * - SDC
     - ``<block>_func.sdc``, ``<block>_shift.sdc``
     - The constraints of each mode as the timer read them on the extracted
       wires, with every port budget's reference register named.

Abstracts
---------

The top's abstract closes M1 to M9 over the whole die except the pins,
because the top routes signals on M2 to M7 everywhere and carries power on M8
and M9. You cannot route across the block. The link ports are pins on M4 and
M5 at the north and south edges, and ``VDD`` and ``VSS`` are pins on the M9
straps, 17 and 16 of them, which take the bumps. ``VDDPLL`` enters on six M8
pins at the west edge. The PLL and its 10 um halo (3.1 to 63.1 um by 120.4 to
188.4 um) are closed on every layer and no M9 strap crosses them, so you must
place no bump strap of your own over the PLL.

The slice's abstract is the one the top is built with. It is given for
timing or floorplanning the slice on its own, and is not needed to integrate
``noosa_top``.

Timing models
-------------

The slice's models are made in the constraints' flow mode, with
``test_mode`` and ``scan_en`` free, so that one model serves both modes.

The top's models are made in mode ``shift``. In ``func`` the core clock
starts at the PLL's output inside the block, so a model of that mode has no
arc at any link port. In ``shift`` the clock enters at ``scan_clk`` and
reaches the same clock trees through the test clock multiplexers at their
roots, so the arcs at the link ports are those of ``func`` taken from a port.
Time the link interface with the top's model as follows:

#. Clock ``scan_clk`` at 1,111 ps.
#. Give the clock of the outside registers a source latency of the late
   origin for launch and the early origin for capture, from
   ``noosa_top_<corner>_origin.txt``.
#. Set the link budgets of 445 ps as input and output delays on that clock.

The shift model is a little pessimistic against the top's own ``func``
timing. At the slow corner ``link0_rx_valid`` has a slack of 273.5 ps with the
model against 294.4 ps in ``func``, and ``link0_tx_valid`` 228.2 ps against
233.1 ps. The model leaves out the constraints' exceptions that name a
``-through`` or ``-to`` point.

Parasitics
----------

The SPEF files come from the same extraction that the flow's timing uses,
with the platform's rules file and via resistances. That rules file holds a
single model, so the slow, typical and fast files are the same parasitics,
as in the flow's own timing at every corner. The top's slow file matches the
flow's ``6_final.spef`` to one resistor value in its fifth digit.

Reading the views back
----------------------

``make views`` ends with a read-back of every view, and ``make views-check``
repeats it. Every read-back fails the make run if its view is wrong, and
also if it cannot read the view or a report that it parses.
``make views-check-fault`` plants faults in copies of the views and passes
only if every read-back fails on its fault.

.. list-table::
   :header-rows: 1
   :widths: 20 48 32

   * - Read-back
     - What it does
     - Result (slice, top)
   * - LEF and slow Liberty
     - Links the block in a wrapper, compares the pins of abstract and
       model, and times one link input and output against the budget
       (485 ps at the slice, 445 ps at the top) at the slow corner
     - ``rx_valid`` +427.1 ps, ``tx_valid`` +425.1 ps; ``link0_rx_valid``
       +273.5 ps, ``link0_tx_valid`` +228.2 ps
   * - Typical and fast Liberty
     - Does the same with the corner's model and budget origin, checks
       that the wrapper linked the corner's own library, then reads the
       slow model and compares every pin with its direction and every arc
       with its role and edges
     - 451 pins and 904 arcs, as the slow model's; 1,329 pins and 2,658
       arcs, as the slow model's
   * - GDS
     - Counts the top cells, the slice instances and the slice's layout in
       the top, against the slice's own GDS
     - one top cell; one top cell, eight slices of 165 child cells each
   * - Netlist and SPEF
     - Reads both at each corner and counts the drivers without parasitics
     - none at any corner (27,740 instances, 25,082 at the top)
   * - SDC
     - Reads each mode's file on the timing netlist and fails on any
       warning of the read, above all a constraint on an object that the
       netlist does not have. It then lists the ports without an input or
       output delay and the clock pins without a clock, and fails unless
       the ports are those the constraints leave free on purpose.
     - no warning, ``port_en`` and ``link_clk`` free; two accepted warnings
       on ``u_pll/LOCK`` in each mode, ``rst_n`` and the eight
       ``link<n>_clk`` free
   * - Netlist with supply pins
     - Links the netlist on the cells' LEF and checks that every supply pin
       of every cell is on the block's supply of its own name (``VDD``,
       ``VSS``, and ``VDDPLL`` at the PLL)
     - 281,227 cells and 562,454 supply pins; 1,083,141 cells and
       2,166,282 supply pins, all on their supply

The first four rows give the figures of release run 012-release-1.0, which
run 013-views-readback gave again, and the last three rows those of run
013-views-readback. The timing of the typical and fast models is in that
record.

The free ports are the forwarded clocks, which are generated clocks on
their ports, and the asynchronous inputs ``port_en`` and ``rst_n``, which
the constraints bound with ``set_max_delay``. The PLL's views give ``LOCK`` no
timing arc, so the timer warns at both exceptions from ``u_pll/LOCK``: the
bound starts at the pin alone, and the hold false path starts no path. The
read-back lists these two warnings and accepts them, and it fails if the
pin is missing from the netlist.

.. list-table:: Planted faults of ``make views-check-fault``
   :header-rows: 1
   :widths: 30 40 30

   * - Read-back
     - Fault
     - Failure
   * - LEF and slow Liberty
     - top abstract without the pin ``link0_rx_valid``
     - the abstract and the model differ
   * - LEF and slow Liberty
     - slow slice model cut off halfway
     - the model does not read
   * - Typical and fast Liberty
     - fast slice model without the setup arc of ``partner_up``
     - arcs differ from the slow model
   * - GDS
     - top layout with seven empty slices
     - expected 8 slices
   * - Netlist and SPEF
     - slow slice parasitics without one net
     - drivers without parasitics
   * - SDC
     - slice ``func`` constraints on a port ``rx_valid_n``
     - three warnings that the port is not found, and ``rx_valid`` left
       without a delay
   * - Netlist with supply pins
     - top netlist with the PLL's ``VDDPLL`` pin on ``VDD``
     - ``u_pll/VDDPLL`` is not on its supply

The read-backs do not check the SDC's environment (``set_load`` and
``set_driving_cell``), which no timing of the netlist shows missing, nor that
the supply-pin netlist holds the same cells as the layout.

Using the views
===============

You place the block from its LEF, which gives the outline, the pins and the
obstructions. Keep chip-level wires out of the PLL and its halo (section PLL
keep-out). The GDS is merged into the chip in place of the LEF at stream-out,
and it holds the slices' and the standard cells' layouts. The memories and
the PLL appear in it as empty cells, so their own layouts must be merged in
their place.

For chip-level timing you read the block's Liberty model at each corner, or,
for the timing of paths that enter the block, its netlist with the SPEF of
the corner. The block's constraints (SDC) give the clocks, the two modes and
the port budgets that the block was closed against, and your chip
constraints must leave at least these budgets outside the block. The netlist
is also the reference for chip LVS and for gate-level simulation, with the
scan chains stitched.


Pins
====

Every signal pin stands on the die edge. The link pins of slice n stand
straight out from the slice's own link pins, so each link's 161 pins lie
within the 59 um in front of its slice. Pin shapes are 0.024 x 0.5 um on M5
and 0.084 x 0.024 um on M4.

.. list-table:: Pins by edge (routed top of run 012-release-1.0)
   :header-rows: 1
   :widths: 12 8 34 10 12 24

   * - Edge
     - Layer
     - Pins
     - Count
     - Pitch
     - Position
   * - north
     - M5
     - links 0 to 3: ``rx_valid``, ``rx_data[63:0]``, ``rx_ctrl[7:0]``,
       ``rx_credit``, ``rx_credit_tag[9:0]``, ``tx_valid``,
       ``tx_data[63:0]``, ``tx_ctrl[7:0]``, ``tx_credit``, ``up``,
       ``partner_up``, ``clk`` of each
     - 644
     - 0.096 um
     - x 103.020 to 551.004 um, in three runs per link
   * - south
     - M5
     - links 4 to 7, the same 161 pins of each
     - 644
     - 0.096 um
     - x 103.020 to 551.004 um, as on the north edge
   * - west
     - M4
     - ``ref_clk``, ``rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``,
       ``scan_in[17:0]``, ``scan_out[17:0]``
     - 41
     - 0.528 um
     - y 99.468 to 220.380 um, north and south of the PLL halo
   * - north and south
     - M9
     - ``VDD`` (15 shapes at each edge) and ``VSS`` (14 at each edge), the
       ends of the M9 straps
     - 2
     - 40 um a rail
     - x 11.08 to 571.08 um (``VDD``), 31.08 to 551.08 um (``VSS``)
   * - west
     - M8
     - ``VDDPLL``, six strips 2 um wide
     - 1
     - 8 um
     - y 132.41 to 174.41 um

On the west edge the pins north of the halo (y 190.812 to 220.380 um) are
``ref_clk``, ``rst_n``, ``scan_clk``, ``scan_en``, ``test_mode`` and the
chains 0 to 7 and 16, and those south of it (y 99.468 to 119.004 um) are the
chains 8 to 15 and 17. ``scripts/pin_table.py`` prints this table from a DEF
of the block.


Link ports
==========

Every link port of ``noosa_top`` has a budget of 445 ps outside the block,
for input and output delay alike, counted from the mean ``core_clk`` arrival
at the core's registers. The block therefore uses at most
1,111 - 35 - 445 = 631 ps between a link pin and its register, with 35 ps of
setup uncertainty. Minimum input and output delays are 0 ps, so the block
holds its own hold margin at every link pin.

In the flat timing of run 012-release-1.0 the link inputs keep +18.5 ps of
setup slack (slow) and +45.3 ps of hold slack (fast) within these budgets, and
the link outputs +198.7 ps and +61.0 ps. The worst input path, from
``link7_partner_up``, carries two hold buffers behind its port buffer, and it
is the worst setup path of the whole block.

``link<n>_clk`` is ``core_clk`` forwarded from slice n's own tree at its outer
edge, so the link layer gets the clock with its phase at the boundary. You
must take the forwarded clock's phase into your link timing. The flat timing
of both levels reports it against the mean clock arrival at the core's
registers:

.. list-table:: Phase of the forwarded link clocks after the mean register arrival (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Clock
     - Slow
     - Fast
   * - ``link0_clk``
     - +65.9
     - +40.6
   * - ``link1_clk``
     - +73.7
     - +45.3
   * - ``link2_clk``
     - +64.4
     - +39.4
   * - ``link3_clk``
     - +62.3
     - +37.7
   * - ``link4_clk``
     - +65.8
     - +40.4
   * - ``link5_clk``
     - +68.8
     - +42.9
   * - ``link6_clk``
     - +64.0
     - +38.9
   * - ``link7_clk``
     - +62.0
     - +37.5

The phases come from the flat timing of run 012-release-1.0, which gives
the range that run 011 recorded as well (+62.0 to +73.7 ps slow, +37.5 to +45.3 ps
fast). The mean register arrival is
478.3 ps from the PLL output at the slow corner and 305.1 ps at the fast
one, and ``link1_clk`` is the latest at both (552.0 and 350.4 ps).

``link<n>_up``, ``link<n>_rx_credit`` and ``link<n>_tx_valid`` fall without a
clock edge on a pin reset or a loss of lock, and ``link<n>_clk`` may stop or
change frequency while the PLL is not locked. Your link layer must therefore
take a fall of ``link<n>_up`` as asynchronous.


Reset and PLL bring-up
======================

#. Power up ``VDD``, ``VSS`` and ``VDDPLL`` with ``rst_n`` low,
   ``test_mode`` and ``scan_en`` at 0, and ``ref_clk`` running at 100 MHz.
#. Hold ``rst_n`` low for at least two ``ref_clk`` cycles, then release it.
   The reference domain leaves reset after two ``ref_clk`` edges, and the PLL
   runs with ``DIV`` = 9, ``TRIM`` = 0 and ``BYPASS`` = 0, which gives 900 MHz
   from 100 MHz.
#. Wait for ``LOCK``. The PLL's behavioural model raises it at the 16th
   ``ref_clk`` edge with ``DIV`` and ``BYPASS`` unchanged, counting the first
   edge that sees their present values. After power-up the reference domain
   holds ``DIV`` at 9 from its first ``ref_clk`` edge, even with ``rst_n``
   low. The lock time of the PLL itself is not given in the
   project and must be taken from its data sheet.
#. Two ``core_clk`` edges after ``LOCK`` rises, the core reset synchronizer
   releases and ``port_en`` rises. The slices' registered reset follows one
   edge later, and each ``link<n>_up`` rises two edges after the release.
#. When ``link<n>_up`` rises, the link layer returns its full transmit credit
   count on ``link<n>_tx_credit``, raises ``link<n>_partner_up`` and waits
   for receive credits. The first receive credit is the configuration credit
   (tag 0x3FF).
#. Configure the slices with configuration packets. A connection of slice n
   is opened by a packet sent on link n, and the response is sent back on the
   same link.

A write to ``PLL_CTRL`` that changes ``DIV`` or ``BYPASS`` makes the PLL lose
lock, which resets the whole core. Wait for ``link<n>_up`` to rise again and
configure the slices anew. A write to ``SOFT_RESET`` on any link resets the
core in the same way but keeps the PLL locked, and the links see ``up`` fall
at a clock edge at least 4 core cycles before the core reset. The top
``STATUS`` register shows ``LOCK`` and whether a ``PLL_CTRL`` handshake is
still busy.


Test mode and scan
==================

In mode ``shift`` you drive ``test_mode`` = 1 and ``scan_en`` = 1 and clock the
chains with ``scan_clk`` at 100 MHz. The clock multiplexers replace
``core_clk`` and ``ref_clk`` with ``scan_clk``, the PLL inputs are held at
``BYPASS`` = 1, ``DIV`` = 9 and ``TRIM`` = 0, and lock and soft reset are
masked from the reset synchronizers. Hold ``rst_n`` high while shifting.

``scan_in`` and ``scan_out`` have budgets of 50% of the 10 ns period outside
the block (5,000 ps). Chains 2n and 2n+1 run through slice n, and chains 16
and 17 through the top. The lengths are those of the stitching in run 012-release-1.0:

.. list-table:: Scan chains (run 012-release-1.0)
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Flops per chain
     - Flops
   * - 2n, in slice n (0 to 7)
     - 2,911
     - 23,288 in chains 0, 2, .. 14
   * - 2n+1, in slice n (0 to 7)
     - 2,912
     - 23,296 in chains 1, 3, .. 15
   * - 16, in the top
     - 867
     - 867
   * - 17, in the top
     - 850
     - 850
   * - all 18
     -
     - 48,301

A full load takes 2,912 shift cycles, 29.1 us at 100 MHz. The two stages of
each of the top's six synchronizers (12 flops) are left out of the chains.
The shift through all 18 chains, with ``LOCK`` and the soft reset register
toggling, passed on the routed layouts of run 012-release-1.0.


Supplies
========

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Supply
     - Entry
     - Static IR drop budget
   * - ``VDD``
     - bumps over the core, M9 and M8 straps
     - 3.0% from the bump: 2.0% in the top, 1.0% in a slice
   * - ``VSS``
     - bumps over the core, M9 and M8 straps
     - 3.0% from the bump: 2.0% in the top, 1.0% in a slice
   * - ``VDDPLL``
     - west edge, M8, from the PLL's own bump
     - 2.0% (14 mV at 0.7 V, at most 4.7 ohm for 3 mA)

The static drop of the block was judged with this bump plan:

.. list-table:: Bump plan of the static drop
   :header-rows: 1
   :widths: 20 80

   * - Rail
     - Bumps
   * - ``VDD``
     - 116 pads of 16 um on a 40 um array, each on an M9 strap of ``VDD``
       and feeding it at three points 6 um apart
   * - ``VSS``
     - 97 pads of 16 um on a 40 um array shifted by half a pitch in x and y
       from ``VDD``, fed in the same way
   * - ``VDDPLL``
     - one feed at the west edge of each of its six M8 strips

Every pad that lies wholly on the die is used, except where the PLL's halo
cuts the M9 straps. With these bumps, run 012-release-1.0 measured a static drop of
1.84% on ``VDD`` and 1.75% on ``VSS`` at the top, 0.32% and 0.34% in a slice, and
0.89% on ``VDDPLL`` in sign-off (0.51%, 3.2 mV at 3 mA, in the project's own
analysis of the ``VDDPLL`` feed). A package with a coarser bump pitch, or with
bumps away from the M9 straps, must be analysed again. The drops from the
package to the bumps are outside these budgets.

``VDDPLL`` is the PLL's own supply at 0.7 V nominal and comes from a bump of
its own. The PLL's ``VSS`` comes in on M8
from the west edge with ``VDDPLL`` and joins the core grid in metal outside
the PLL halo. The block uses M8 and M9 for power only, and none of its
signals leave above M7.


PLL keep-out
============

The PLL (``u_pll``, 40 x 48 um) stands in the block's west column, centred on
the spine, with a 10 um halo (60 x 68 um in all, x 3.068 to 63.068 um and
y 120.410 to 188.410 um). The halo holds no standard cell and no signal wire
below M6 except the PLL's own pin connections, and no ``VDD`` or ``VSS`` strap
runs over the PLL or its halo. The PLL obstructs M1 to M7. When you route
over the block, keep chip-level signals and core straps out of the PLL and
its halo on every layer.


Inside the block
================

Each slice is hardened once and timed alone against port budgets that share
out the 1,111 ps cycle with the top, and the top is closed with the slice's
timing model. The page Slice port budgets gives each budget and the slack
that the flat timing of both levels leaves it. The flat timing, with every
slice's parasitics, is the check of the sums: in run 012-release-1.0 it
has no negative slack in either mode at either corner.


Estimates
=========

The memories' Liberty (``fakeram_256x64``, ``fakeram7_256x32``) has one
corner only, and the same view is read at the slow and fast corners with a
10% derate (0.90 early, 1.10 late). The PLL's Liberty and LEF are generated
from its data sheet figures (setup 250 ps and hold 80 ps at its control pins,
3 mA of supply current), not characterized. The following figures therefore
rest on those views and are estimates:

* every timing path into or out of a memory inside the slices,
* the clock insertion delay and the forwarded clocks' phase, which count
  from the PLL's output pin with no delay of the PLL itself,
* the timing of the PLL's control inputs and of ``LOCK``,
* the ``VDDPLL`` drop, which rests on the PLL's 3 mA, and the static drop on
  ``VDD`` and ``VSS``, which takes the memories at 2.0 mW a payload bank and
  1.0 mW a link memory,
* the lock time, for which only the behavioural model's 16 ``ref_clk``
  edges are known.

The link port budgets, the pin table, the bump plan and the scan chain
lengths do not depend on these views.
