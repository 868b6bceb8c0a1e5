==================================================================
017-review-followup: open at the lending limit and soft reset lead
==================================================================

Two cases that run 015-review-bench left open were added to the testbench.
``pool`` now opens an entry with the pool at its lending limit and the
output withheld, which catches the top's free list node mutant (mutant 98
of the top's draw), and ``reset_soft`` now checks the lead of ``up`` over
the core reset against the least count that the specification derives,
which catches the shortened quiesce at the slice level. No RTL, constraint
or flow input changed, so the layouts are those of 012-release-1.0.

Open at the lending limit
=========================

The node mutant hides buffers 138 and 139 of pair 1 for good. An open at
the lending limit (true U = 2, every lent credit spent, the target the only
CLOSED entry) sees ``FREE`` = 4, and it finds no tail only when the two
visible buffers are the spares of both pairs. An enqueue takes the spare of
pair 0 first, so a plain fill leaves every free buffer in pair 1, and the
search there still returns one. That is why the earlier opens of ``pool``
passed with the mutant.

``pool_limit_open`` runs on every slice after the existing fill. It opens
the target toward its own output with the response held in that egress
(reads on that link first use up the egress's transmit credits), so the
tail comes from pair 0 and the entry takes no lent credit during the fill.
After the
fill, entry 0 gives up its held credits with an EOC that waits behind the
withheld output, and the other entries take them back in one run of lends,
which stops at U = 2. The response is then released, the target's reserved
credit carries its EOC, and that EOC returns one buffer to each pair. The
run checks ``FREE`` and U, reopens the target with the output still
withheld and requires its one packet within 300 cycles::

  15616 ns link 0 at the lending limit with entry 31 closed: FREE 4, U 2
  25713 ns link 7 at the lending limit with entry 31 closed: FREE 4, U 2

In a first form without the EOC of entry 0, lending stopped with U at 3 or
4 on every link, and the case was not reached. A first form started the fill right
after the open was posted, and an enqueue in the cycle of the tail
allocation sent the tail to pair 1. With the mutant applied by hand in
slice 7 the run fails at both reference periods::

  26189.603 ns ERROR link 7: entry 31 opened at the lending limit delivered 0 packets

The first mutant run failed the new case on the RTL with no mutant on
(``16 credits still unspent``). Verilator lost the count of the wait loop
that four forked slices ran at once, although the loop had seen 20 quiet
cycles. The verdict now reads the credits again (commit 8f49cdb).

Soft reset lead
===============

The request reaches ``soft_reset_active`` through two reference flops and
the edge detector, more than two reference periods after the quiesce. One
core edge then loads ``core_rst_reg_n`` and the next clears
``rx_credit_tag``, so the lead of ``up`` is at least QUIESCE_CYCLES + 2 +
floor(2 x T_ref / T_core) core cycles, which the specification now gives
(Clocks, modes and resets, Reset structure). The bench takes both periods
from the clocks it measures. The slice's runs give the reference clock a
half period of 0.5555 ns, which the simulator rounds to 556 ps::

  218 ns up fell 8 core cycles or more before the core reset (8 links seen, limit 8 at 1112 and 1111 ps)
  397 ns up fell 25 core cycles or more before the core reset (8 links seen, limit 24 at 10000 and 1111 ps)

With the quiesce cut to 3 cycles the slice level counts 7 at each of the
three soft resets::

  FAIL  bench        14 of 15 items passed, 153 s
          fail run/test=reset_soft: BENCH FAIL link 0: up fell 7 core cycles before the core reset, limit 8

At the top the fault gives 25, 28 and 31, the same counts as the design,
because the request one core cycle earlier meets the same reference edge
in each of the three resets. It is a fault of the slice's sign-off only.

Runs
====

``signoff run signoff/top.toml --only mutants -j 6``, then ``--only
design,bench -j 4`` at both levels and ``signoff run signoff/slice.toml
--only faults -j 4``, all on the bench of commit 8f49cdb:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Run
     - Verdict
     - Figures
   * - top mutants
     - PASS
     - 2 of 2 items, 669 s. 28 of 30 and 20 of 20 caught, mutant 98
       caught by ``test=pool``; survivors 15 and 16 as before
   * - slice design, bench
     - PASS
     - 14 of 14 and 15 of 15 items, 40 s and 100 s
   * - top design, bench
     - PASS
     - 14 of 14 and 16 of 16 items, 48 s and 96 s
   * - slice faults
     - PASS
     - 6 of 6 items, 506 s; ``short_quiesce`` fails ``test=reset_soft``
   * - ECO 1 slice design, bench (``make eco1-src``, then
       ``signoff/slice_eco1.toml``), whose copy of ``tb/`` takes the new cases
     - PASS
     - 14 of 14 and 15 of 15 items, 10 s and 72 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - top mutants caught (all, control)
     - 28 of 30, 19 of 20 (012-release-1.0)
     - 28 of 30, 20 of 20
   * - slice faults caught
     - 5 of 5
     - 6 of 6
   * - least lead of ``up`` over the core reset, checked against
     - 4 at both levels
     - 24 (top), 8 (slice)
   * - simulated time of ``pool`` (the simulator, the run alone)
     - 40.0 us (top), 39.9 us (slice)
     - 47.0 us (top), 46.9 us (slice)
   * - wall time of ``pool``, ``reset_soft`` (top)
     - 5.0 s, 0.9 s
     - 5.8 s, 1.2 s
   * - wall time of ``pool``, ``reset_soft`` (slice)
     - 5.0 s, 1.3 s
     - 5.8 s, 1.0 s
   * - bench simulation, twelve runs (top, slice)
     - 25.5 s, 26.4 s
     - 22.9 s, 27.2 s

The before column's wall times come from ``--only bench -j 4`` at both
levels on commit 6dbe8ae, run right after the others. All wall times were
taken from the runs' simulator reports with the machine shared with other
jobs (load average about 10), and the twelve runs together moved by more
than ``pool`` grew, so the simulated times are the steadier measure of the
added cost: ``pool`` grew by 7.0 us, about 17%, and ``reset_soft`` not at
all.

Not covered
===========

Gate-level simulation and coverage were not run on this bench, and the
slice's mutant draw was not rerun. The top's survivors 15 and 16 (the
decode and search bit mutants of the free list) remain, as no port can see
them. The lead of ``port_en`` over the soft reset request itself is
still not visible at any port, and at the top the count cannot separate a
3-cycle quiesce from the design, whose counts range from 24 to 33 at 10 ns.
``pool_drain`` reads a local flag after its loop in the same way, but it
checks every entry again before it fails, so a lost flag can only add
checks. The other tasks were not reviewed for this.
