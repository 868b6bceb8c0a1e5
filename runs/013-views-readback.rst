=====================================================
013-views-readback: every hand-off view read back
=====================================================

Release 1.0 wrote the typical and fast timing models, the SDC of each mode
and the netlists with supply pins of both levels, and read none of them back
(design review, V4). Each now has a read-back step in ``make views``, and
``make views-check-fault`` plants one fault for each. The views were built
from the release 1.0 databases in ``build/slice`` and ``build/top``, with the
slice's abstract and models of the release build, at commit 5c867bb. The run
was::

  make views THREADS=4
  make views-check-fault THREADS=4

The views take four threads whatever ``THREADS`` says. ``make views`` redid
all 38 steps, since the make include of the views had changed, and took
170 s (160.5 s summed over the steps) on the shared machine.
``make views-check-fault`` took 23 s on the built views.

Read-back
=========

Every view but the top's GDS came out byte for byte as in the release
build. The top's GDS is a copy of ``build/top/6_final.gds``, whose GDS time
stamps differ from those of the release copy. The read-back of the views
that release 1.0 already read gave the release figures again (slow models
+427.1 and +425.1 ps at the slice, +273.5 and +228.2 ps at the top). The new
read-backs printed:

::

  check: input rx_valid slack 481.7 ps
  check: output tx_valid slack 475.3 ps
  check: u_block linked to library noosa_slice_tt
  check: pins 451 in the model and 451 in the slow model, 0 differ
  check: arcs 904 in the model and 904 in the slow model, 0 differ
  check: input rx_valid slack 507.9 ps
  check: output tx_valid slack 502.8 ps
  check: u_block linked to library noosa_slice_ff
  check: pins 451 in the model and 451 in the slow model, 0 differ
  check: arcs 904 in the model and 904 in the slow model, 0 differ
  check: noosa_slice noosa_slice_func.sdc, 2 clocks (core_clk, link_clk), 0 warnings, 0 accepted
  check: ports without a delay: link_clk, port_en; 0 clock pins without a clock
  check: PASS build/views/slice/noosa_slice_func.sdc
  check: noosa_slice noosa_slice_shift.sdc, 2 clocks (link_clk, scan_clk), 0 warnings, 0 accepted
  check: ports without a delay: link_clk, port_en; 0 clock pins without a clock
  check: PASS build/views/slice/noosa_slice_shift.sdc
  check: noosa_slice noosa_slice_pg.v, 281227 instances, 562454 supply pins, 0 not on their supply, 0 cells without both supplies
  check: PASS build/views/slice/noosa_slice_pg.v
  check: input link0_rx_valid slack 382.7 ps
  check: output link0_tx_valid slack 332.3 ps
  check: u_block linked to library noosa_top_tt
  check: pins 1329 in the model and 1329 in the slow model, 0 differ
  check: arcs 2658 in the model and 2658 in the slow model, 0 differ
  check: input link0_rx_valid slack 442.5 ps
  check: output link0_tx_valid slack 391.1 ps
  check: u_block linked to library noosa_top_ff
  check: pins 1329 in the model and 1329 in the slow model, 0 differ
  check: arcs 2658 in the model and 2658 in the slow model, 0 differ
  check: noosa_top noosa_top_func.sdc, 10 clocks (core_clk, link0_clk, link1_clk, link2_clk, link3_clk, link4_clk, link5_clk, link6_clk, link7_clk, ref_clk), 0 warnings, 2 accepted
  check: accepted: [WARNING STA-3441] build/views/top/noosa_top_func.sdc line 4464, set_max_delay: paths start at 'u_pll/LOCK', and all others are cut there.
  check: accepted: [WARNING STA-1554] build/views/top/noosa_top_func.sdc line 6243, set_false_path: no path can start at 'u_pll/LOCK'.
  check: ports without a delay: link0_clk, link1_clk, link2_clk, link3_clk, link4_clk, link5_clk, link6_clk, link7_clk, rst_n; 0 clock pins without a clock
  check: PASS build/views/top/noosa_top_func.sdc
  check: noosa_top noosa_top_shift.sdc, 10 clocks (link0_clk, link1_clk, link2_clk, link3_clk, link4_clk, link5_clk, link6_clk, link7_clk, ref_clk, scan_clk), 0 warnings, 2 accepted
  check: ports without a delay: link0_clk, link1_clk, link2_clk, link3_clk, link4_clk, link5_clk, link6_clk, link7_clk, rst_n; 0 clock pins without a clock
  check: PASS build/views/top/noosa_top_shift.sdc
  check: noosa_top noosa_top_pg.v, 1083141 instances, 2166282 supply pins, 0 not on their supply, 0 cells without both supplies
  check: PASS build/views/top/noosa_top_pg.v

The top's shift constraints give the same two accepted warnings as func,
at lines 2687 and 2690. They are the warnings that the flow's own sessions
give on ``constraints/top.sdc`` (run top-10-timing-exceptions), because the
PLL's views give ``LOCK`` no timing arc.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - View
     - 012-release-1.0
     - This run
   * - typical and fast models
     - written, not read
     - timed at their corner, pins and arcs as the slow model's
   * - SDC, func and shift
     - written, not read
     - read on the timing netlist, no warning but the two on ``u_pll/LOCK``
   * - netlists with supply pins
     - written, not read
     - every supply pin on its supply (562,454 at the slice, 2,166,282 at
       the top)
   * - planted faults of the views
     - 4, each caught
     - 7, each caught

Planted faults
==============

::

  case: wrote build/views/faults/noosa_slice_ff_no_arc.lib without the setup_rising arc of partner_up (24 lines)
  check: FAIL arcs differ from the slow model: clk partner_up setup {rise/fall rise/rise} (0 against 1)
  check: FAIL [WARNING STA-0366] port 'rx_valid_n' not found. Near it: rx_valid.
  check: FAIL expected the ports without a delay to be link_clk, port_en
  check: FAIL for example u_pll/VDDPLL on VDD
  views-check-fault: the check failed on the planted fault, as it must

Each of the seven planted faults ended with the last line. The fast model
without one arc still times the link ports, so only the comparison with the
slow model catches it.

Release 1.1 builds
==================

``VIEW_SLICE_BUILD`` and ``VIEW_TOP_GDS`` were tried on a folder of links to
the 1.0 slice build and top GDS (``build/trial/slice``, removed after).
That run wrote ``build/trial/views``, every view byte for byte as in
``build/views``, with the same read-back. No ECO 1 slice or merged top
layout exists yet, so the 1.1 views have not been built.

Floorplan key
=============

The top floorplan's content key had hashed the top's hand-off views in
``build/views/top`` in place of the slice abstract, the PLL abstract and
their slow models, because the views' make include reused the name of that
file list. Any ``make views`` that wrote a top view with new content, such
as this run's top GDS with its new time stamps, would therefore have made
the next ``make gds-top`` redo the top from its floorplan. The views' lists
now have names of their own (commit 5c867bb). The key stored in a 1.0 build
was made over its views, so the next top run of such a build redoes the
floorplan and the stages after it once, on unchanged inputs. That rebuild
was not run here.

Not checked
===========

- The SDC read-back does not check the environment (``set_load`` and
  ``set_driving_cell``), since no timing of the netlist shows one missing.
- The supply-pin read-back does not compare its cells with the layout's.
- The views of release 1.1 were not built, and the top GDS read-back was not
  run on a top merged with another slice.
