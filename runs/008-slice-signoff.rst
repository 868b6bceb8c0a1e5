======================================
008-slice-signoff: the slice signs off
======================================

The routed slice of run 007, at 32 connections, went through a whole run of
the sign-off command with the twelve-run bench (``signoff run
signoff/slice.toml -j 6 --record``). Its verdict is SIGNOFF PASS: 27 checks
passed, and frozen, antenna (ASAP7 has no antenna rules), rebuilt, levels,
goals and faults had nothing to judge. The run took 34 minutes. The figures
went into ``runs/signoff.csv``, which the check ``record`` compares from now
on.

::

  PASS  slack        36 of 36 items passed, 712 s
  PASS  drc          3 of 3 items passed, 1848 s
  PASS  gatesim      24 of 24 items passed, 1855 s
  PASS  ir           2 of 2 items passed, 1940 s
  PASS  mutants      2 of 2 items passed, 2054 s
  SIGNOFF PASS slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Slice
     - Limit
   * - setup / hold slack, worst mode and corner
     - +17.0 ps / +7.0 ps
     - 0 / 0
   * - clock latency / skew at the port registers
     - 191.7 ps / 18.6 ps
     - skew within 5% or 30 ps
   * - placed cells (with taps and fill), utilization
     - 28,713, 50.0%
     - 50%
   * - synthesized cells
     - 22,206
     - 72,000 (1.5 x 48,000)
   * - power on the workload (typical corner)
     - 34.2 mW
     - none
   * - static IR drop, worst of VDD and VSS
     - 0.34% (2.3 mV)
     - 1.0%
   * - router violations, DRC markers beyond a stock block's
     - 0, 0
     - 0, 0
   * - lines / branches covered
     - 100% / 100%
     - 90% / 90%
   * - mutants caught, all / control
     - 26 of 30 / 20 of 20
     - 26 / 14

What the command noted and left out: the memories' timing views are typical
only, so paths that touch them and their power are estimates; the DRC deck
ran on 37 of the die's 182 windows; the IR drop feeds VDD and VSS over the
slice's own M6 pins with ideal supplies, so the top's share is not in it;
activity comes from a run without cell delays, so glitch power is left out.
The four surviving mutants are a clock gate's test enable, which acts only
in test mode, a guard that no response can reach while a tail is pending,
a list slot that is equivalent, and the loss of the reset of the entries'
destinations, which leaves the simulator's own start value of 0, so that the
read of every entry after reset cannot tell it apart.
