========================
Scan shift simulation
========================

Noosa-EXP has 18 scan chains. Each slice holds two of them, stitched by
location at placement: slice ``n`` shifts chains ``2n`` and ``2n+1`` from
``scan_in[2n+1:2n]`` to ``scan_out[2n+1:2n]``. Chains 16 and 17 hold the top's
own flops and are stitched at the top's placement. Every scan flop is an ASAP7
``SDFH``, which has only an inverted output, so each stage inverts the data it
passes on. In mode shift (``test_mode`` and ``scan_en`` high) both clock
multiplexers select ``scan_clk``, the PLL inputs are held at fixed values and
the reset synchronizers take ``rst_n`` alone (Noosa-EXP design review, R4).

The scan shift simulation shifts patterns through every chain of the placed
netlists and checks that each bit comes out intact, after the expected number
of stages and with the expected polarity. In the top run the PLL model's
``LOCK`` is low when the shift starts and rises and falls all through it. This
is the scan shift simulation that Noosa-EXP requirements, Verification and
sign-off, asks for, and the test that design review R4 names.

How it works
============

The netlists are written from the placed layout databases
(``build/slice/5_place.odb`` and ``build/top/4_place.odb``), without tap,
filler and decap cells. The script refuses a layout in which a ``scan_out``
port is still driven by a tie cell, because that chain is not stitched. The
platform's cell models come in the RVT flavour only, so the LVT and SLVT cells
of the netlist are renamed to their RVT twins, which have the same function.
The cell models, the SRAM models (``fakeram_256x64``, ``fakeram7_256x32``) and
the PLL behavioural model are read in place. The simulator runs the netlists in
four states from unknown, with the cells' timing left out.

The testbench drives ``test_mode``, ``scan_en`` and ``rst_n`` high and a 10 ns
scan clock. In the top run, ``rst_n`` is low for the first four scan cycles.
Every link input is held at 0. Scan inputs change on the falling edge of the
scan clock, and scan outputs are sampled there. All chains shift in parallel,
in four phases.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Phase
     - Stimulus
     - Check
   * - Flush
     - ``SCAN_MAX_LENGTH`` + 1 zeros (6001 by default)
     - Every ``scan_out`` is known.
   * - Length
     - Ones until every output has moved, at most ``SCAN_MAX_LENGTH``
     - Each output moves. The cycle at which it moves gives the chain length.
   * - Polarity and count
     - none
     - After the zeros, each output equals the parity of its chain's length.
       The lengths add up to the number of ``SDFH`` cells in the netlists (the
       slice's counted eight times at the top).
   * - Pattern
     - Pseudo-random bits, twice the longest chain plus 64, then as many
       again as the longest chain to drain them
     - Every output bit equals the input bit one chain length earlier,
       inverted for an odd length.

In the top run, ``noosa_pll_bench_pkg::force_unlock`` starts set and toggles
every 50 reference cycles, so that ``LOCK`` is low at the start of the shift
and relocks 16 reference edges after each release. The run fails unless
``LOCK`` was low at the start and rose and fell at least four times during the
shift.

The top run also watches the clear of the core reset synchronizer at both of
its flops. While ``test_mode`` is high the clear must equal ``rst_n`` after
every change of ``rst_n``, of the clear and of ``soft_reset_active``, and
``soft_reset_active``, which shifts on chain 16, must rise and fall at least
four times. This is the assertion behind the shift-mode false path from
``soft_reset_active`` to that synchronizer (Noosa-EXP specification, Timing
exceptions).

A chain that fails one phase is reported and left out of the later phases, so
that each chain is reported once. The testbench prints its progress and the
length of every chain, ends with ``SCAN PASS`` or ``SCAN FAIL``, and exits
non-zero on failure.

Running it
==========

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - What it runs
   * - ``make scan-shift-slice``
     - Chains 0 and 1 through one placed slice.
   * - ``make scan-shift``
     - All 18 chains: the top's placed netlist, with the placed slice netlist
       in each of its eight places. Fails if the top's layout is missing or
       its chains 16 and 17 are not stitched.
   * - ``make scan-shift-fault``
     - The seeded faults below. Passes only if each is caught on its own
       chains and on no other.

``SCAN_SLICE_LAYOUT`` and ``SCAN_TOP_LAYOUT`` name other layout databases, and
``SCAN_MAX_LENGTH`` raises the longest chain that the testbench can measure.
By default they are the latest stage database of each level (the final
layouts once the flows have run; the chains are stitched at placement). The
layouts are read by content, so these targets never start the layout flows:
run at least ``make place-slice`` and ``make place-top`` first. The netlists,
logs and simulation folders are in ``build/scan/``.

Results
=======

Run on 2026-12-21 with ``make scan-shift-slice``, ``make scan-shift`` and
``make scan-shift-fault``, on the slice layout ``build/slice/5_place.odb``
written at 07:53 UTC and the top layout ``build/top/4_place.odb`` written at
08:00 UTC. The three targets took 56 s together, the netlists written from the layouts included.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Chains
     - Length
     - Output after zeros
     - Result
   * - 0, 2, 4 .. 14 (slice chain 0)
     - 2911
     - 1
     - pass
   * - 1, 3, 5 .. 15 (slice chain 1)
     - 2912
     - 0
     - pass
   * - 16
     - 867
     - 1
     - pass
   * - 17
     - 850
     - 0
     - pass

The 18 chains hold 48,301 flops, which is every ``SDFH`` in the netlists
(5,823 a slice and 1,717 at the top). The lengths equal the ones that the
stitching at placement reported. ``LOCK`` rose and fell 177 times during the
17,714 shift cycles of the top run. The slice run took 3 s and the top run 24 s
of simulation.

The core reset clear check was added later and run with ``make scan-shift``
and ``make scan-shift-fault`` on the final layouts of run 011-release-bench
(run top-10-timing-exceptions). ``soft_reset_active`` rose and fell 2,211
times each during the shift, the clear never differed from ``rst_n``, and
every chain passed with the lengths above.

Seeded faults
=============

``tests/cases/scan_fault.py`` traces the chains through the netlist and edits a
copy of it. The faults sit at the middle flop of their chain.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Fault
     - How it was caught
   * - Slice chain 1 cut: the scan input of flop 1457 of 2912 tied low
     - ``FAIL chain 1, scan_out stuck at 0 for 6001 cycles of ones``
   * - Slice chain 0 with one more inverting stage: an inverter in front of
       flop 1456 of 2911
     - ``FAIL chain 0, output after zeros is 0, but 2911 inverting stages
       give 1``
   * - Top chain 16 with flop 434 of 867 cleared while ``LOCK`` is low, the
       fault of design review R4
     - ``FAIL chain 16, output after zeros is 1, but 32 inverting stages
       give 0``: the stage toggles with ``LOCK``, so the output moves long
       before the ones arrive.
   * - Core reset clear ANDed with the inverted output of
       ``soft_reset_active`` at both synchronizer flops, as if ``test_mode``
       did not mask the soft reset
     - ``FAIL core reset clear, 00 at the synchronizer with rst_n 1 and
       soft_reset_active 1``, 2,213 times, while all 18 chains pass. The
       target passes only if this check fails and no chain does.

What it does not cover
======================

- Timing. The cells run without delays, so hold on the shift paths and the
  scan clock's skew are left to static timing. The netlists are placed ones,
  without the clock tree or the routing's repairs.
- Capture. Only mode shift is simulated: no pattern is captured and no
  functional path is checked.
- Flops outside the chains. The top's 12 synchronizer flops, which have an
  asynchronous clear, have no scan twin and are not on a chain. The flop count
  covers ``SDFH`` cells only.
- Chain order. Lengths and the flop count are checked, but not which flop sits
  at which stage.
- The slice run has no PLL, so ``LOCK`` toggles only in the top runs.
- The two-state simulator that runs the sign-off testbench was tried with the
  same cell models and gave wrong results: it measured the slice's chains at
  1234 and 1254 stages instead of 2437 (an earlier slice layout), with the
  wrong polarity, because its evaluation of the cells' sequential tables lets
  data pass more than one stage at a clock edge. A netlist run there needs
  other flop models.
- On the final top netlist the fault script traces chain 16 through 17 of its
  867 flops, because the search for the next scan input stops after four
  buffers or inverters. The ``LOCK`` fault is then seeded at flop 9, which is
  still on chain 16, and is caught there.
- The core reset clear check reads two flops of the netlist by their
  instance names. A new synthesis that renames them fails to elaborate the
  testbench, which is a failure and not a silent pass.
- The fault run checks which chains fail, not why. A real break of chain 16
  would also satisfy its check, which is why ``make scan-shift`` must pass as
  well.
