==========================================================
top-03-place-budgets: placed top against the slice budgets
==========================================================

The top's own logic (about 10,250 cells from synthesis, 13,000 after repair,
taps aside, 4.9% of them SLVT) was placed with ``make place-top`` on 4 threads and timed at the
slow corner in mode func: 5% derates on cells and wires, 10% on the PLL,
35 ps setup and 10 ps hold uncertainty, ideal clocks and wires estimated from
the placement. The slices were the planned abstract of
``flow/top/planned_slice.py``.

The first planned view carried estimates of the slice's own delays (150 ps
from clock to a spine output, 100 to 350 ps of setup). With them the placed top
met timing by 58 ps. The view was then changed to carry the port budgets of
the slice constraints instead: what the slice may take of each cycle, at the
10 fF load and the top's 5% derate. The slice flow changed its outline while
these runs went on (106.9 x 128.3 um, then 105.1 x 130.4 um), and the planned
view followed it. The top then missed timing on the scan
ports alone:

::

  Startpoint: u_slice3 (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: scan_out[7] (output port clocked by core_clk)
               5013.91    0.00    0.00 ^ u_slice3/clk (noosa_slice)
     1    6.35   25.90  514.39  514.39 v u_slice3/scan_out[1] (noosa_slice)
     ...  twelve INVx6 repeaters along the spine to the west edge
                 37.70    5.68  821.80 v scan_out[7] (out)
                       -555.50  520.50   output external delay
                               -301.30   slack (VIOLATED)

In mode func the scan ports count against ``core_clk`` at half its period,
as the locked port limits ask, and the slice takes the other half less the
uncertainty for its own scan paths. That leaves the top no time for the
430 um from the eastern slices to the west edge. The cause is the split of the
budget, not the placement, and the top cannot mend it: the slice's func-mode
scan budget must leave the top its share (about 300 ps for slices 3 and 7),
or the slice's timing view must leave out the scan arcs that ``scan_en`` = 0
closes. Every other interface meets its budget, here in the last run of the
table below:

.. list-table:: Worst slack by interface, mode func, slow corner (ps)
   :header-rows: 1

   * - Interface
     - Worst slack
   * - link inputs (slice 0, 485 ps budget)
     - 36.4
   * - crossbar into the slices (200 ps budget)
     - 72.8
   * - reset into the slices (500 ps)
     - 101.6
   * - grant and ``avail`` into the slices (500 ps)
     - 151.5
   * - configuration into the slices (600 ps)
     - 209.7
   * - ``port_en`` through the slices to the link outputs
     - 96.4
   * - slice outputs into the crossbar registers
     - 236.0
   * - slice outputs into the configuration unit
     - 342.4
   * - slice outputs into the allocator
     - 547.7

Two further changes came from this run. The reference-domain registers had
been pulled to the configuration unit at x = 212 um in the spine. A fence
north of the halo now keeps them in the west column (x 52 to 61 um, y 183 to 189 um). The scan
pins had been spread over the west edge up to 100 um from the spine. They now
stand within 21 um of it, which took 70 ps off the worst scan path.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice view
     - WNS (ps)
     - TNS (ps)
     - WNS without scan ports (ps)
     - Hold (ps)
   * - first
     - estimates
     - +58.3
     - 0
     - not read
     - -22.1
   * - budgets
     - budgets
     - -370.8
     - -6,617
     - +36.4
     - -7.2
   * - scan pins by the spine
     - budgets
     - -301.3
     - -6,088
     - +36.4
     - -7.2
   * - last, slice at 105.1 x 130.4 um
     - budgets
     - -318.3
     - -6,859
     - +36.4
     - -7.2

The hold misses are link inputs with a minimum delay of 0 against ideal
clocks; they wait for the clock tree and hold repair. A trial global route of
the placed top on M2 to M7 ended with no overflow after three extra
iterations (the tightest spot at 115% of capacity, 0.7% of the die above
100%).

Not done: clock tree, hold repair, routing and extraction. All figures rest on
the planned slice abstract, not on the slice flow's own views, and are
estimates.
