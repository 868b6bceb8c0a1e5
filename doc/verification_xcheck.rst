==============================
Four-state reset simulation
==============================

The control registers of Noosa-EXP have a synchronous reset from the core
reset synchronizer, and the link handshake outputs of each slice are also gated by
``port_en``, which is asserted asynchronously from the same synchronizer
(Noosa-EXP design review, R2). The four-state reset simulation shows that this
structure leaves no control output of ``noosa_top`` unknown once reset has been
asserted. It is the short four-state simulation that Noosa-EXP requirements,
Verification and sign-off, asks for. It is not the top-level testbench and
checks no data.

How it works
============

The testbench ``tests/cases/xcheck_tb.sv`` instantiates ``noosa_top`` with the
PLL behavioural model, the ASAP7 platform's SRAM models
(``fakeram_256x64``, ``fakeram7_256x32``) and the platform's cell model of the
clock gate (``ICGx1_ASAP7_75t_R``). The platform files are read in place from
``$FLOW_HOME/platforms/asap7/verilog`` and are never copied. Every register
and every memory word starts unknown. The testbench confirms this at 1 ps by
reading a few registers and one SRAM word, and fails if they are already known.
Every input pin is driven to a known value from time 0, except ``rst_n``, which
is unknown for the first picosecond and then falls, as it would at power-on.

The run has four phases.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Phase
     - Stimulus
     - Expected outputs
   * - 1. Reset
     - ``rst_n`` low. For four reference cycles the PLL output is held low by
       the testbench, then the PLL runs unlocked for four more.
     - ``up``, ``rx_credit`` and ``tx_valid`` known 0 on every link from 2 ps,
       before any core clock edge. ``LOCK`` is checked to be still low.
   * - 2. Reset release
     - ``rst_n`` rises and every ``partner_up`` rises. The PLL locks and the
       core reset releases. Each link then sends two configuration requests
       against its configuration credit (a SCRATCH write and a read of the
       slice's STATUS), and the partner returns four transmit credits.
     - Every control output known. Every link comes up, and every link
       receives both responses.
   * - 3. Loss of lock
     - ``noosa_pll_bench_pkg::force_unlock`` is set for eight reference
       cycles, then cleared. After relock the configuration traffic of phase 2
       is repeated.
     - Known 0 from 1 ps after lock falls, then known in every cycle of the
       recovery.
   * - 4. Scan shift
     - ``test_mode`` and ``scan_en`` high, both clock multiplexers on
       ``scan_clk``, 16 scan clock cycles with changing ``scan_in``.
     - Every control output known.

Control outputs
===============

A control output is one whose unknown value could be taken by the link
partner as a handshake. The data outputs (``link<n>_tx_data``) may be unknown
and are never checked. The forwarded clocks (``link<n>_clk``) are not checked.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Output
     - When it must be known
   * - ``link<n>_up``
     - always
   * - ``link<n>_rx_credit``
     - always
   * - ``link<n>_tx_valid``
     - always
   * - ``scan_out[17:0]``
     - always
   * - ``link<n>_rx_credit_tag``
     - while ``link<n>_rx_credit`` is 1
   * - ``link<n>_tx_ctrl``
     - while ``link<n>_tx_valid`` is 1

Here "always" starts at 2 ps, just after ``rst_n`` falls. While reset is
asserted (phase 1 and the first part of phase 3), ``up``, ``rx_credit`` and
``tx_valid`` must also be 0. The outputs are sampled at every falling edge of
``ref_clk`` and of the forwarded core clock (``link0_clk``), and in reset
also at every change of a gated output. Each miss prints a line that starts
with ``XCHECK FAIL``, and the run ends with ``XCHECK PASS`` or with an error and
a non-zero exit code.

Running it
==========

You run the simulation from the repository root with::

  make xcheck

It needs ``FLOW_HOME`` to point at the flow installation, uses two threads and
writes its log to ``build/xcheck/plain/sim.log``. The simulator command is set
in ``tools/xcheck.mk``. It passes only if the simulator
exits with 0, the log has the ``XCHECK PASS`` line and no ``XCHECK FAIL`` line.

To see that the check finds a fault, you run::

  make xcheck-fault

This runs two seeded faults and passes only if each run fails with at least
one ``XCHECK FAIL`` line naming an unknown output. A failure to compile does
not count as caught.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Fault
   * - ``bad_cfg``
     - ``tests/cases/xcheck_bad_cfg.sv`` is compiled in place of
       ``rtl/noosa_cfg.sv``. It is a copy of the configuration unit with the
       reset of ``link_quiesce`` deleted, so ``port_en`` becomes unknown when
       the core reset synchronizer releases.
   * - ``skip_reset``
     - The plusarg ``+inject=skip_reset`` makes the testbench force the
       registered core reset (``u_clkrst.core_rst_reg_n``) high from time 0,
       so no register of the core domain is ever reset.

The bad copy is a plain copy of the configuration unit with one line deleted
and a new title. If the configuration unit's ports change, the copy must be
made again, or ``xcheck-fault`` will report it as not caught.

Result
======

The run of 2026-12-21 used the RTL at commit ``bc5b543`` plus the slice units
and wrappers that were not yet committed (``rtl/noosa_slice.sv`` and its units,
``clock_gate``, ``clock_forward``, the SRAM wrappers). The SHA-256 of all
``rtl/*.sv`` files concatenated in name order began with ``7091740e7120``.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Run
     - Samples
     - Misses
     - Outcome
   * - ``plain``
     - 913
     - 0
     - ``XCHECK PASS``. Every link up 10 reference cycles after reset
       release and 17 after relock, 16 responses in each of phases 2 and 3.
   * - ``bad_cfg``
     - 7124
     - 54042
     - Failed as required. First miss at 169983 ps: ``link0_up is x``.
   * - ``skip_reset``
     - 7124
     - 108066
     - Failed as required. First misses at 167761 ps: ``link<n>_up`` and
       ``link<n>_rx_credit`` unknown.

No control output of the RTL was unknown after reset, so no RTL fault was
found.

What it does not cover
======================

* No data packet is sent, so the queue manager's SRAM path, the scheduler,
  the allocator and the crossbar carry no traffic. The platform's SRAM models
  OR the write data into the stored word, so from an unknown start a written
  word reads back mostly unknown. A data phase would therefore report unknowns
  that come from the model and not from the design, and was left out.
* The soft reset through the SOFT_RESET register is not exercised.
* The PLL model's oscillator runs whenever it is not held, so a PLL whose
  output stops on loss of lock is covered only by the held output in phase 1.
* Scan shift runs for 16 cycles with the core out of reset and does not check
  the shifted data. The scan chains are stitched after synthesis, so
  ``scan_out`` is a constant in RTL.
* The run is RTL only. A netlist would need the kit's cell models for every
  cell and is not run here.
* The forwarded link clocks and ``tx_data`` are not checked.
