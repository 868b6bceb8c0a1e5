=========================================================
top-07-signoff-timing: sign-off timing of the routed top
=========================================================

``signoff run signoff/top.toml --only slack,electrical,clocks,sdc -j 4``
was run on the routed top, with the slices by their timing models and the
PLL as a black box, in modes func and shift at the slow, typical and fast
corners. It takes 10 to 17 minutes. Every run failed ``slack`` on setup of
the scan inputs into the far slices in func, which waits on the slice's
scan budget (top-06-route), and the first two failed more:

.. list-table::
   :header-rows: 1

   * - Database
     - slack
     - electrical
     - clocks
     - sdc
   * - no port strips (top-06-route)
     - setup func SS -20.5 ps (2 ends); hold -10.8 to -31.4 ps on link inputs in both modes at every corner (up to 600 ends)
     - fail: 1,289 ports with no buffer
     - pass
     - pass
   * - port strips
     - setup func SS -22.2 ps (5 ends, scan inputs only); hold +12.9 ps
     - fail: ``ref_clk`` with no buffer
     - pass
     - pass
   * - ``ref_clk`` buffered, final
     - setup func SS -8.3 ps (1 end, ``scan_in[6]`` to ``u_slice3/scan_in[0]``); hold +12.7 ps
     - pass
     - pass
     - pass

::

  FAIL  slack        35 of 36 items passed, 525 s
        fail setup/func/SS: -0.022176 ns (at least 0), scan_in[6] to u_slice3/scan_in[0]; 5 of 5248 endpoints miss, by 0.05651 ns in all
  FAIL  electrical   12 of 13 items passed, 524 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: ref_clk

``buffer_ports`` leaves clock ports out, so ``ref_clk``, which feeds the PLL's
``REF_CLK`` and the reference clock multiplexer, now gets a buffer of its own
at placement. The first try with it broke the reference tree: the clock tree
script found that tree's root as the net of the ``ref_clk`` port, which was
then the new buffer's input, and the tree was built through the multiplexer
(155.6 ps of clock slew at a register, 103 ps of skew). The script now takes
the root from the clock pin of the fenced reference registers.

The keep-out check (``make keepout-final-top``) then failed on that
rebuild: the net from the ``scan_clk`` buffer to both clock multiplexers came
down to M4 at x = 57 um inside the halo and ran east through the corridor
that the floorplan leaves open below M6 for the PLL's own pins.

::

  keepout:   signal net7973 on M4 at (57.011, 159.635, 65.194, 159.685)
  keepout: FAIL: 0 cells, 4 signal wires, 0 straps

The corridor is now open on M5 alone, so the PLL's pins are reached from M6
straight above them and no other net can run along it below M6. The final
database, rebuilt with the scripts as they stand (``make final-top``):

.. list-table:: Sign-off, worst slack by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - -8.3 (scan input only)
     - +34.8
   * - func
     - typical
     - +119.9
     - +21.4
   * - func
     - fast
     - +191.1
     - +12.7
   * - shift
     - slow
     - +799.2
     - +34.8
   * - shift
     - typical
     - +890.6
     - +21.4
   * - shift
     - fast
     - +939.3
     - +12.7

::

  PASS  electrical   13 of 13 items passed, 444 s
  FAIL  slack        35 of 36 items passed, 444 s
        fail setup/func/SS: -0.008307 ns (at least 0), scan_in[6] to u_slice3/scan_in[0]; 1 of 5248 endpoints miss, by 0.008307 ns in all
  PASS  clocks       10 of 10 items passed, 717 s
  PASS  sdc          21 of 21 items passed, 719 s

The project's own report of the same database (``make report-top``) read
+4.1 ps on that path, 12 ps better than sign-off, and met hold within 0.5 ps of
it. The database has no router violation, and global routing ended with 10
gcell edges over the adjusted capacity and none over the real one. The
keep-out check passes (0 cells, 0 signal wires below M6 and 0 straps in the
halo). The scan input miss goes away once the slice sets its func-mode scan
budget as planned (top-06-route).

The slice's typical model that the first run of the final database read was
written from an earlier route of the slice than its slow and fast models,
since the top's own flow had not asked for it (it now does). It was written
again from the routed slice of the other two, and a second run gave the same
figures at every mode and corner (9 minutes 42 seconds).

Not run here: every other sign-off check (placement, routing, DRC, LVS,
power, IR drop, crossings and the rest). Flat timing across both levels was
not run; the slices are timed here by their models alone.
