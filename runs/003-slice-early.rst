============================================
003-slice-early: early sign-off of the slice
============================================

``signoff run signoff/slice.toml --early build/slice/5_place.def --out
build/slice/signoff_early`` judged the constraints and taps of the placed
slice of run 002 in both modes.

The first run failed ``sdc`` in both modes: every port's input or output
delay, driver and load were reported as not given by any port entry, for
example::

  fail input_delay/func: avail[0], avail[1], avail[2] and 10 more: no
  [[timing.port]] gives input_ns (the SDC has [0, 0.35] ns as written at SS)
  fail driver/func: avail[0], avail[1], avail[2] and 226 more: driven by
  BUFx2_ASAP7_75t_L, and no [[timing.port]] gives its driver

The slice's locked limits hold no port budgets, since these are the slice's
own. The fix wrote them into ``signoff/slice.toml`` as port entries, one for
each interface, with the top's driver and load as the last entry for every
port. The scan ports take 50% of their clock's period as their least budget.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Before
     - After
   * - lock
     - pass
     - pass
   * - placement (taps)
     - pass, 18,025 of 18,025 cells
     - pass
   * - exceptions
     - pass, 3 of 3
     - pass
   * - constrained
     - pass, 19 of 19
     - pass
   * - sdc
     - fail, 12 of 20
     - pass, 20 of 20
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PARTIAL

The early run notes that ``port_en`` is timed by its bound alone, with no port
budget, as intended. Everything that needs a routed layout (slack, clocks,
electrical rules, grid, IR drop, DRC, LVS) is not judged by an early run.
