====================
Slice port budgets
====================

The slice (``noosa_slice``) is hardened once and timed alone, so each of its
ports carries a share of the paths that cross the slice edge. The shares below
are the input and output delays of ``constraints/slice.sdc`` and the port
entries of ``signoff/slice.toml``. They follow the top's plan in Noosa-EXP
integration notes, Slice port budgets, and this page gives the arithmetic from
the slice's side and the placed and routed slack of each interface.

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
270 um from a slice pin. A slice output has 150 ps for its register's clock to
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
routed slice keeps every share with at least 14 ps to spare. The flat timing
run across both levels remains the check of the sums.
