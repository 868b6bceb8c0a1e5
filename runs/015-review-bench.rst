=================================================
015-review-bench: bench cases for review findings
=================================================

The testbench gained cases for design review rows P3, S3 and P6 and for
the slice's surviving mutant 30. ``reset_soft`` reads ``SOFT_RESET`` and
counts the lead of ``up`` over the core reset at every link, ``partner``
resets partner 0 with its own open and then its own EOC in flight and takes
its entries back from the ``CONN`` registers, and ``reset_pin`` times a pin
reset onto the edge at which slice 0 takes an open of ``CONN`` 15. No RTL,
constraint or flow input changed, so the layouts are those of 012-release-1.0.

A first form used two bound watchers, on ``noosa_clkrst`` and
``noosa_slice``, and failed the sign-off command's ``design`` check::

  FAIL  design       13 of 14 items passed, 40 s
          fail bench/inside: 2 places where the bench reaches inside the design: tb/noosa_tb_watch.sv:78 bind noosa_clkrst, tb/noosa_tb_watch.sv:84 bind noosa_slice

The watchers were taken out (commit ce2e678). The lead is now counted at the
link ports, and the pin reset is timed from the falling edge of
``link0_clk`` that drives word 1 of the open request. The 3.5-cycle offset
to the configuration unit's acknowledge was measured with a watcher outside
the bench at reference periods of 1.111, 7, 10 and 13 ns, and the reset fell
on the edge of the open each time.

Runs
====

``signoff run signoff/slice.toml --only mutants -j 4`` on the bench of
commit ce2e678, then ``--only design,bench -j 4`` at both levels on commit
ca5710c, whose only bench change since is the 40-cycle partner reset of the
open case in ``partner``::

  PASS  mutants      2 of 2 items passed, 318 s
  PASS  design       14 of 14 items passed, 32 s      (slice)
  PASS  bench        15 of 15 items passed, 88 s      (slice)
  PASS  design       14 of 14 items passed, 55 s      (top)
  PASS  bench        16 of 16 items passed, 111 s     (top)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (top bench, commit 7ff03a5)
     - After
   * - slice mutants caught
     - 26 of 30 and 20 of 20 (012-release-1.0)
     - 26 of 30 and 20 of 20; mutant 30 survives
   * - simulated time of ``reset_pin``, ``reset_soft``, ``partner`` (top)
     - 10.04, 7.46, 6.73 us
     - 10.10, 7.73, 8.04 us
   * - bench simulation, twelve runs (top)
     - 30.2 s
     - 31.9 s
   * - bench simulation, twelve runs (slice)
     - not run
     - 28.2 s
   * - lead of ``up`` over the core reset, least of 8 links
     - not measured
     - 25, 28, 31 cycles (top); 8 (slice)
   * - ``SOFT_RESET`` reads
     - none
     - 8 after power-on and 8 after each of 3 soft resets, all 0; 21 during them, 8 answered 0 and 13 lost

The wall times of the runs moved by up to 1.6 s either way between the two
top benches, with the machine loaded by other jobs (load average about 12),
so the simulated times are the steadier measure of the added cost.

Not covered
===========

The 4-cycle lead of ``port_en`` over the soft reset request is not visible
at any port and is not measured. A 3-cycle quiesce
(tests/faults/short_quiesce.patch) passes the bench. Slice mutant 30
survives the timed reset, because the slice's ``rst_n`` is low for at least
two edges and the second clears what the mutant wrote (design review,
Surviving mutants). The top's free list mutants were worked at the ports
rather than tested, and the top's mutant draw was not rerun. The node
mutant of slice 7 has a case that a port can see, which no run reaches.
Gate-level simulation, coverage and the top's mutants were not run on this
bench.
