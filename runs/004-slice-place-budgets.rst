==================================================
004-slice-place-budgets: the top's planned budgets
==================================================

Run 002 used the slice's own first split of the spine cycle. Noosa-EXP
integration notes, Slice port budgets, plan a different split, which gives
the top far more of each slice-to-top path (926 ps) and the slice 150 ps from
its register to the pin, and which gives the top 500 ps or 600 ps on the
inputs from the spine's centre. Since the top is built to that plan, the
slice's constraints and port entries were set to it, and the slice was
synthesized and placed again (same RTL as run 002 but for small changes of
the scheduler and queue manager).

.. list-table:: Budgets (ps, input or output delay)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Run 002
     - Run 004
     - Slack in run 004
   * - link inputs
     - 490
     - 485
     - +473.9
   * - link outputs
     - 490
     - 485
     - +53.6
   * - ``xo_*``
     - 700
     - 926
     - +39.8
   * - ``req_*``, ``crd_*``
     - 600
     - 926
     - +35.8
   * - ``cfg_up_*``, ``cfg_rdata``
     - 600
     - 926
     - +37.6
   * - ``xi_*``
     - 200
     - 200
     - +781.9
   * - ``gnt_*``, ``avail``, ``cfg_up_ack``, ``rst_n``
     - 350 (``cfg_up_ack`` 400)
     - 500
     - +43.1 (``rst_n`` +153.2)
   * - ``cfg_sel``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rsp_*``,
       ``slice_id``
     - 400
     - 600
     - +65.0
   * - ``port_en`` bound
     - 911
     - 676
     - +53.6

The worst paths are now the slice's registered spine outputs, whose 150 ps
hold a clock-to-QN of about 60 ps, the inverter behind QN and a port buffer:

::

  Startpoint: u_egress.crd_src[0]$_SDFFE_PP0P_
  Endpoint: crd_src[0] (output port clocked by core_clk)
                              114.2   data arrival time
                     -926.0  150.0   output external delay
                               35.8   slack (MET)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 002
     - Run 004
   * - setup WNS / TNS
     - +78.8 ps / 0
     - +35.8 ps / 0
   * - hold WNS
     - +8.5 ps
     - +8.7 ps
   * - cells (without taps and memories)
     - 18,025
     - 18,926
   * - SLVT share
     - 2.0%
     - 9.3%

Synthesis spent SLVT cells and a few hundred more cells on the tighter
``avail`` and configuration paths. Not checked: the 150 ps spine outputs
after the clock tree, where each output register's clock arrival against the
mean adds to or takes from its share. Overflow and area were not recorded
for this run.
