==============================================================
016-eco1-bench: the configuration credit check and ECO 1 bench
==============================================================

Review finding P1 had no failing check. The ``errors`` run sent one kind 1
configuration packet and only printed whether the configuration credit came
back. It now sends one on every link, and the link partner fails the run
unless the credit is driven 4 cycles after word 1 of the packet, the latency
given in Noosa-EXP ports and registers, Link protocol. A bound of 3 cycles,
tried in a scratch copy, failed on every link, so the bound is the pipeline's
own. The planted fault ``malformed_config_credit`` keeps the ingress from
reporting a malformed configuration packet to the queue manager.

ECO 1 makes ``BAD`` and ``UNKNOWN`` hold at 0xFFFF. Its testbench is
``eco/tb.patch``, applied by ``make eco1-src`` after the RTL patch. In the
``errors`` run it replaces the carry of ``BAD`` past 0x7FFF with a carry of
``BAD`` on the even links and ``UNKNOWN`` on the odd links to 0xFFFF and 64
packets beyond, in the stream that also takes ``RX`` round 0xFFFF. The
counters are then cleared while packets are counted every second cycle, one
link at a time. The link partner places word 1 of a packet 3 cycles after
word 1 of the write request, so that its count meets the clear, and every
counter is read back against the partner's exact count.

A first form of the ECO bench checked the counters in a module bound into
``noosa_slice``. It failed the sign-off's ``design`` check
(``bench/inside: 1 places where the bench reaches inside the design:
build/eco1/src/tb/noosa_tb.sv:354 bind noosa_slice``), so the meetings are
now placed from the documented latencies at the top's ports alone.

Results
=======

::

  signoff/slice.toml --only design,bench
  PASS  design       14 of 14 items passed, 40 s
  PASS  bench        15 of 15 items passed, 93 s
  signoff/slice.toml --only faults
  PASS  faults       5 of 5 items passed, 622 s
  malformed_config_credit pass caught by bench:run/test=errors: BENCH FAIL link 1: configuration
    credit not issued again 4 cycles after a malformed configuration packet
  signoff/slice.toml --only coverage,mutants
  PASS  coverage     3 of 3 items passed, 154 s
  PASS  mutants      2 of 2 items passed, 344 s
  lines 578 of 578, branches 210 of 210; mutants 26 of 30 and 20 of 20 caught, as in 012-release-1.0
  signoff/top.toml --only faults
  PASS  faults       7 of 7 items passed, 716 s
  malformed_config_credit pass caught by bench:run/test=errors: BENCH FAIL link 1: configuration
    credit not issued again 4 cycles after a malformed configuration packet
  signoff/slice_eco1.toml --only lock,design,bench
  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 6 s
  PASS  bench        15 of 15 items passed, 65 s
  signoff/slice_eco1.toml --only faults
  PASS  faults       2 of 2 items passed, 225 s
  wrapping_error_counters pass caught by bench:run/test=errors: BENCH FAIL link 0: held at 0xFFFF
    (0/20) reads 003f, expected ffff
  increment_wins pass caught by bench:run/test=config: BENCH FAIL link 3: RX count 799 just after
    clearing

The ``errors`` run of the ECO bench reports one meeting on every link:

::

  link 0: clears that met a count: BAD 1, UNKNOWN 0, RX 0, at 0xFFFF 1
  link 1: clears that met a count: BAD 0, UNKNOWN 1, RX 0, at 0xFFFF 1
  link 2: clears that met a count: BAD 0, UNKNOWN 0, RX 1, at 0xFFFF 0

and the same on links 4 to 7. The fault ``increment_wins`` (an increment
wins over a clear in every counter, and a saturated counter holds 0xFFFF
against the write) was caught first by the ``config`` run, whose clear of
``RX`` under traffic then reads 799. Its ``errors`` run fails on every link
at the meetings (``counting again (0/20) reads ffff, expected 001f`` and
``RX after the stream: RX reads 0065, expected 0021``). Since every read
back is exact, a meeting one cycle away from the one placed would also fail
the run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 bench
     - ECO 1 bench
   * - ``errors``, simulated time
     - 78.0 us
     - 152.3 us
   * - ``errors``, wall time in sign-off
     - 9.7 s
     - 16.5 s
   * - ``errors``, wall time, both run one after the other, twice
     - 9.8 and 10.6 s
     - 16.9 and 16.2 s
   * - twelve runs, ``rtl_simulation_s``
     - 26.1 s
     - 36.5 s

The release 1.0 figures are from a run of the released bench before this
change. The base bench with the P1 check took 23.8 s in all (``errors``
78.0 us and 8.9 s) in its last run, and 34.4 s in an earlier one on a
machine more loaded by other jobs, so wall times vary with the load by about
half. The carry to 0xFFFF needs 65,536 packets on a link
at one packet every two cycles, twice the carry past 0x7FFF, so the run
cannot be shorter than about 146 us.

What was not checked
====================

The base bench passed at the top level only as the clean run of the top's
faults check, not in a ``--only design,bench`` run of its own, and the top's
coverage and mutants were not rerun. The ECO bench
was run at RTL only. Its gatesim, coverage and mutants checks,
the top level (there is no top sign-off configuration for ECO 1), and the
clear of ``TX`` or of a ``BAD`` or ``UNKNOWN`` below 0xFFFF at the edge of
an increment were not run. The meetings rely on an idle configuration unit,
and the partner fails the run when another request is pending.
