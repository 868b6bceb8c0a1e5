====================
Slice port budgets
====================

The slice (``noosa_slice``) is hardened once and timed alone, so each of its
ports carries a share of the paths that cross the slice edge. The shares below
are the input and output delays of ``constraints/slice.sdc`` and the port
entries of ``signoff/slice.toml``. This page gives the arithmetic of each
share, the placed and routed slack of each interface in the slice's own
timing, and the slack that the flat timing of both levels leaves it.

Every delay counts from the mean ``core_clk`` arrival at the slice's
registers. Before the clock tree is built the constraints name the clock
alone, and after it they add the register nearest that mean as reference pin
(``at_mean_arrival``), so the budgets stay put while the tree grows. The cycle
is 1,111 ps, of which 1,076 ps remain after the 35 ps setup uncertainty. For
an input, the slice's share is 1,076 ps less the input delay. For an output,
it is 1,076 ps less the output delay. All minimum delays are 0 ps, which
leaves the top no hold margin to lend and keeps the slice's hold repair
complete on its own.

Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives
10 fF, the top's port figures.


Link ports
==========

The slice's outer edge lies on the block's edge. Outside the block each link
port has 445 ps. Between the block pin and the slice pin the top has a port
buffer and a few micrometres of wire, planned at 40 ps. The slice's delay is
the sum of the two:

- input and output delay: 445 + 40 = 485 ps
- slice share: 1,076 - 485 = 591 ps

The link outputs leave registers through one AND gate for ``up``,
``rx_credit`` and ``tx_valid``, and no link path came within 50 ps of its
share in runs 006 and 007.


Spine ports
===========

Every spine path goes from a register on one side of the slice edge to a
register on the other side in one cycle, as the cycle timing of the
crossbar, allocator and configuration unit requires. The top's share is its
register or wire, repeaters, logic and setup. The slice's share is the rest.

.. list-table:: Spine budgets (ps)
   :header-rows: 1
   :widths: 34 10 12 12 12 10 10

   * - Ports
     - Direction
     - Top's share
     - Slice delay
     - Slice share
     - Placed slack
     - Routed slack
   * - ``xo_valid``, ``xo_data``
     - out
     - 926
     - 926
     - 150
     - 35.3
     - 16.9
   * - ``req_valid``, ``req_dest``, ``crd_valid``, ``crd_src``
     - out
     - 926
     - 926
     - 150
     - 40.8
     - 22.4
   * - ``cfg_up_valid``, ``cfg_up_data``, ``cfg_rdata``
     - out
     - 926
     - 926
     - 150
     - 34.3
     - 15.8
   * - ``xi_valid``, ``xi_data``, ``xi_src``
     - in
     - 200
     - 200
     - 876
     - 795.4
     - 663.3
   * - ``gnt_valid``, ``gnt_dest``, ``avail``, ``cfg_up_ack``
     - in
     - 500
     - 500
     - 576
     - 95.9
     - 21.8
   * - ``rst_n``
     - in
     - 500
     - 500
     - 576
     - 123.5
     - 76.6
   * - ``cfg_sel``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``,
       ``cfg_rsp_valid``, ``cfg_rsp_data``, ``slice_id``
     - in
     - 600
     - 600
     - 476
     - 45.4
     - 14.0

The top's shares come from its wire lengths: the crossbar bus runs up to
about 500 um from a source to the farthest destination multiplexer, and the
allocator and configuration unit stand at the spine's centre, at most about
270 um from a slice pin. Of a slice output's 926 ps the top plans 740 ps of
wire and repeaters and 186 ps of logic and setup for ``xo_valid`` and
``xo_data``, and 500 ps and 426 ps for the allocator and configuration
outputs. A slice input's delay is the top's register and wire up to the
slice pin. A slice output has 150 ps for its register's clock to
output, the inverter behind the flop's QN and the port buffer, so every spine
output register must stand near the spine edge. The tightest slice inputs are
``avail``, which feeds the scheduler's round-robin choice in the same cycle,
and the configuration write bus, which loads the connection table.

``slice_id`` is tied at the top. It is timed with the configuration bus beside
which it is read, which costs nothing and needs no exception.


Link gate and reset
===================

``port_en`` has no clock: it comes from the top's reset synchronizer, which
asserts it while the clock may be stopped. It is bounded by
``set_max_delay -ignore_clock_latency`` from the pin to ``up``, ``rx_credit``
and ``tx_valid``, with hold left unchecked. The bound is the single cycle that
a soft reset gives it, less the top's 400 ps from its ``link_quiesce`` register
to the slice pin:

- bound: 1,111 - 35 - 400 = 676 ps
- slice share: 676 - 485 = 191 ps, since the timer subtracts the output delay
  of the gated port from the bound

``rst_n`` is the top's registered core reset and is timed as a plain input of
500 ps. Its share of 576 ps carries the buffer tree to every register.


Test ports
==========

``test_mode`` and ``scan_en`` are held by case analysis in each mode: 0 in
``func`` and 1 in ``shift``. Synthesis and layout read the constraints with no
mode, which leaves both free with a 500 ps input delay, so that ``scan_en``
gets a buffer tree and the shift paths get hold repair.

In mode ``shift`` the scan ports take half of the 10,000 ps period plus the
top's 600 ps from its west edge, 5,600 ps, which leaves the slice 4,365 ps.
In mode ``func``, and in synthesis and layout, no scan path carries data, but
the top's half of the 1,111 ps period must still carry a scan signal between
its west edge and the farthest slice, about 450 um. The slice therefore keeps
only 120 ps of a scan input (input delay 1,111 - 35 - 120 = 956 ps) and 276 ps
of a scan output (output delay 800 ps). The first flop of each chain stands
next to its pin, so a scan input takes 30 ps from the top's port buffer and
wire as its minimum delay, in every mode; the top's own timing holds that
path to the slice view's hold requirement. The routed top of the trial run
that set these shares had +33.5 ps on its worst scan input and +1.9 ps on its
worst scan output in the flow's own timing.


Measured figures
================

The placed slack comes from run 006-slice-place, with ideal clocks and wires
estimated from the placement, and the routed slack from run 007-slice-route,
with the built clock tree and extracted wires. Both are at the slow corner
with the 5% and 10% derates and 35 ps of uncertainty, and with the slice at
32 connections. The link ports had 167.9 ps (inputs) and 58.8 ps (outputs)
placed, and 160.9 ps and 63.2 ps routed. The ``port_en`` bound had 58.8 ps
placed and 63.2 ps routed. The memories' views are single-corner, so these
figures are estimates.

Behind the tree, a slice output gains or loses the difference between its
register's clock arrival and the mean, and a slice input the opposite. The
routed slice keeps every share with at least 14 ps to spare.


Budgets in the flat timing
==========================

The flat timing of both levels checks the sums. It links the top's netlist
with the slice's netlist below each of the eight instances, reads the top's
extracted parasitics and each slice's copy of its own, and times the top's
constraints in each mode at the slow and fast corners. For each budget group
it reports the worst setup and hold slack of any path through a slice pin of
the group, over all eight slices. You run it with ``make flat-timing``, and
the figures are in the ``flat: budget`` lines of each mode and corner's
report.

The figures below are the flat timing of release run 012-release-1.0, on
the layouts of run 011, which it repeats figure for figure. The first
table is mode ``func`` with the 1,111 ps period, and the second the scan
groups in mode ``shift`` with the 10 ns period. Setup is tightest at the slow
corner and hold at the fast one.

.. list-table:: Budget groups against the flat slack, mode ``func`` (ps)
   :header-rows: 1
   :widths: 22 10 9 9 10 10 10 10

   * - Group (slice pins)
     - Slice delay
     - Slice share
     - Routed slice slack
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - link inputs (``rx_valid``, ``rx_data``, ``rx_ctrl``, ``tx_credit``,
       ``partner_up``)
     - in 485
     - 591
     - 160.9
     - +18.5
     - +295.0
     - +113.1
     - +45.3
   * - link outputs (``rx_credit``, ``rx_credit_tag``, ``tx_valid``,
       ``tx_data``, ``tx_ctrl``, ``up``)
     - out 485
     - 591
     - 63.2
     - +198.7
     - +357.4
     - +114.5
     - +61.0
   * - spine outputs (``xo_*``, ``req_*``, ``crd_*``, ``cfg_up_valid``,
       ``cfg_up_data``, ``cfg_rdata``)
     - out 926
     - 150
     - 15.8
     - +184.0
     - +593.4
     - +75.0
     - +40.7
   * - crossbar inputs (``xi_valid``, ``xi_data``, ``xi_src``)
     - in 200
     - 876
     - 663.3
     - +542.9
     - +802.7
     - +107.4
     - +41.0
   * - grant and avail inputs (``gnt_valid``, ``gnt_dest``, ``avail``,
       ``cfg_up_ack``, ``rst_n``)
     - in 500
     - 576
     - 21.8
     - +174.7
     - +560.3
     - +107.4
     - +42.0
   * - configuration inputs (``cfg_sel``, ``cfg_we``, ``cfg_addr``,
       ``cfg_wdata``, ``cfg_rsp_valid``, ``cfg_rsp_data``, ``slice_id``)
     - in 600
     - 476
     - 14.0
     - +159.2
     - +555.3
     - +91.8
     - +40.4
   * - scan inputs (``scan_in``)
     - in 956
     - 120
     - not recorded
     - +22.7
     - +227.1
     - +81.9
     - +30.4
   * - scan outputs (``scan_out``)
     - out 800
     - 276
     - not recorded
     - +60.5
     - +236.1
     - +246.3
     - +129.3

.. list-table:: Scan budgets against the flat slack, mode ``shift`` (ps)
   :header-rows: 1
   :widths: 22 10 9 9 10 10 10 10

   * - Group (slice pins)
     - Slice delay
     - Slice share
     - Routed slice slack
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - scan inputs (``scan_in``)
     - in 5,600
     - 4,365
     - not recorded
     - +4,449.2
     - +4,659.2
     - +63.3
     - +21.1
   * - scan outputs (``scan_out``)
     - out 5,600
     - 4,365
     - not recorded
     - +4,504.6
     - +4,681.5
     - +246.5
     - +127.2

The routed slice slack is the slice's own timing of run 007-slice-route at
the slow corner, against its budgets. No group has negative slack. Where the
top's part of a path is shorter than its share the flat slack is larger than
the routed slice slack, as for the link outputs and every spine output. It
is smaller for the link inputs (+18.5 against 160.9 ps) and the crossbar
inputs (+542.9 against 663.3 ps), whose top parts take more than their
shares.

The link inputs carry the worst setup path of the whole flat run, +18.5 ps
from ``link7_partner_up`` to the egress credit counter of slice 7
(``u_slice7/u_egress.credits[7]``). From the block pin to the slice pin it
takes 141 ps against the 40 ps planned. Two hold buffers (``HB1xp67`` and
``HB4xp67``, 119 ps together), which the top's hold repair put behind the port
buffer, make up most of it. The capture
register's clock also arrives 77 ps before that of the reference register at
the mean. The crossbar inputs' difference of about 120 ps has not been
broken down.

The link outputs' worst setup path is the ``port_en`` gate, from the core
reset synchronizer through ``u_slice7/port_en`` to ``link7_rx_credit``.

The scan inputs in mode ``func`` come within 22.7 ps of their 120 ps share
(``scan_in[2]`` to the scan input of ``u_slice1/u_sched.req_valid``). No scan
path carries data in that mode, and the paths are timed only so that the top
keeps its scan wiring within half a cycle.

The memories' views are single-corner and are read at both corners with the
10% derate, so the slack of a path that touches a memory is an estimate.
None of the worst paths in the tables starts or ends at a memory. The start
and end of each group's worst path are listed in
``build/checks_project/flat/<mode>_<corner>.budgets.rpt``.
