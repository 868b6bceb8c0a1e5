======================================
001-slice-synth: first slice synthesis
======================================

The slice RTL was synthesized at the slow corner with its default of 16
connections, with the unit borders kept so that cells could be counted by
unit, and again at 24 and 32 connections (``make count-slice``, the last two
with ``SLICE_PARAMS``). Every register of the RTL is kept and stored in its
own polarity, so a flop costs a DFFHQN and the inverter behind its QN. The
counts include the six memories. The constraints were the first trial
budgets of run 002.

.. list-table:: Cells by unit
   :header-rows: 1
   :widths: 28 18 18 18

   * - Unit
     - 16 connections
     - 24 connections
     - 32 connections
   * - ``u_ingress``
     - 1,215
     - 1,371
     - 1,518
   * - ``u_qm`` (with the 6 memories)
     - 8,235
     - 10,228
     - 12,542
   * - ``u_sched``
     - 1,227
     - 1,675
     - 1,972
   * - ``u_egress``
     - 5,345
     - 5,343
     - 5,347
   * - slice's own logic
     - 595
     - 684
     - 765
   * - slice
     - 16,617
     - 19,301
     - 22,144
   * - registers
     - 4,827
     - 5,300
     - 5,744

The slice grows by about 345 cells for each connection, mostly in the queue
manager's per-connection head, tail and credit state and the scheduler's
round robin. The egress holds 16 packet slots in flops (2,352 of its
registers) and does not depend on the connection count.

The plan gives 24,000 cells per slice at 16 connections and lets the count go
from 8 to 32, to bring the slice nearest 24,000. Even 32 connections give
only 22,144 cells, 8% under the plan, so 32 is the recommended setting. Run
005 placed the slice at 32 connections.

What was not checked: the counts rest on the synthesis estimate at the slow
corner. The RTL changed after this run (the scheduler and queue manager
gained a few registers), so later runs count slightly differently.
