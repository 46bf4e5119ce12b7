Constraints and sign-off checks
===============================

Both levels are constrained in ps and fF, the units of the ASAP7 Liberty
files. Each level has one SDC for the functional mode and one for the shift
mode, under ``flow/constraints``. The files are arranged by clock and by
interface, and each sources ``/opt/signoff/sdc.tcl`` so that every port
budget counts from the mean clock arrival at the registers.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func period
     - shift period
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - 941.18 ps
     - 10 ns
     - 28 ps
     - 8 ps
   * - ``lnk_clk`` (partition), ``lnk_clk0`` to ``lnk_clk3`` (top)
     - 1999.9 ps
     - 10 ns
     - 60 ps
     - 8 ps
   * - ``hclk`` (top)
     - 4000 ps
     - 10 ns
     - 120 ps
     - 8 ps

The link clocks are constrained at the fast end of their 50 ppm tolerance.
The partition sees one core clock, the gated clock that the top drives into
its ``core_clk`` pin, so no generated clock is declared behind the ICGs.

In ``func`` the sign-off SDC holds ``scan_en`` and ``test_mode`` at 0 by case
analysis, and in ``shift`` at 1. The flow reads the same files with the
environment variable ``SDC_PURPOSE`` set, and then leaves both pins free:

- ``flow`` for every stage, so that repair also sees the shift paths and the
  reset bypass;
- ``abstract`` for the partition's timing views, which also drops the
  driving cell on the clock ports, because ``write_timing_model`` would add
  it to every arc.

In both cases the test pins and the asynchronous resets also get an input
delay of 0 on ``core_clk``, because the flow's own check wants every input
timed against a clock. The resets keep their bounds. Unset, the files behave
as sign-off reads them.

At the top the flow also makes ``test_mode`` and ``scan_en`` false from
their ports, since both are static in sign-off's modes and would otherwise
be timed as data into every scan flop and clock gate, and it makes the
resets false to the outputs, which they reach only through the reset
synchronizers' test bypass. The partition's views are written with
``test_mode`` held low (``SDC_PURPOSE`` abstract), so their Liberty does not
carry that bypass as an arc on ``core_rst_n``, and without a driving cell on
the clock ports, which ``write_timing_model`` would otherwise count into
every arc.

Derates, drivers and loads
--------------------------

Cells and nets get 5% early and late derates. The ring macro has a typical
view only, so its instances get 10% each way. Every input is driven by
``BUFx4_ASAP7_75t_L``, the flow's main flavour, and every output carries
4 fF, which is a BUFx4 input and about 20 um of wire. Matching ports at the
two levels use the same driver and load.

Port budgets
------------

The top's budgets are those of its locked limits: 1.0 ns on the link
inputs, 380 ps on the residuals and 2.0 ns on the AHB-Lite ports, with every
``-min`` at 0. We derive the partition's budgets from the top's and from the
arm crossing of the specification. The far partition's arm takes 210 ps of
wire and buffers, and we allow 100 ps of skew between top and partition
registers. A top flop's clock-to-output is taken as 90 ps (DFFHQNx1 at the
slow corner), and a top register's setup with one crossbar mux level as
80 ps.

.. list-table::
   :header-rows: 1

   * - partition ports
     - clock
     - budget
     - derivation
   * - ``lnk_rx_*``, ``lnk_tx_*`` (in)
     - ``lnk_clk``
     - 1310 ps
     - top budget 1000 + arm 210 + skew 100
   * - ``lnk_active`` (out)
     - ``lnk_clk``
     - 1500 ps
     - keeps clock-to-pin under 440 ps, so that with about 250 ps of link
       insertion and the arm the top's 941 ps crossing bound holds
   * - ``ring_rdata``, ``ring_rvalid``, ``ring_wtime``, ``ring_stime``,
       ``ring_epoch``, ``cfg_*``, ``sts_addr`` (in)
     - ``core_clk``
     - 400 ps
     - top clock-to-output 90 + arm 210 + skew 100
   * - ``ring_raddr``, ``ring_ren`` (out)
     - ``core_clk``
     - 365 ps
     - arm 210 + skew 100 + memory setup 55
   * - ``txr_*``, ``sts_data``, ``cg_busy`` (out)
     - ``core_clk``
     - 390 ps
     - arm 210 + skew 100 + top setup and mux 80
   * - ``res_*`` (out)
     - ``core_clk``
     - 690 ps
     - top budget 380 + arm 210 + skew 100, because the residuals go
       straight to the top's ports
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 30% of its period
     - both levels and both modes

The shift mode keeps the functional budgets. The partition's budgets stand
as ``[[timing.port]]`` entries in its own configuration, so that sign-off
holds its SDC to them.

Exceptions
----------

No clock groups and no false path in one clock are used. Every crossing and
asynchronous input keeps a bound.

.. list-table::
   :header-rows: 1

   * - exception
     - level
     - reason
   * - ``set_max_delay -ignore_clock_latency`` of 941.18 ps and
       ``set_false_path -hold`` between ``lnk_clk`` and ``core_clk``, both ways
     - partition
     - Gray pointers, overflow toggles and echoes, FIFO words and start
       stamps. One core period keeps the pointer bits within one write.
   * - the same, 941.18 ps, from ``hclk`` to ``core_clk``
     - top
     - commit and capture toggles, the ``hresetn`` level and the stored
       configuration, which is held while a commit copies it
   * - the same, 4000 ps, from ``core_clk`` to ``hclk``
     - top
     - acknowledge toggles and the status bank, which reaches
       ``ahb_hrdata`` through the read mux and so must leave the output's
       2.0 ns
   * - the same, 941.18 ps, from each ``lnk_clk{n}`` to ``core_clk``
     - top
     - ``lnk_active`` into the gate control's synchronizer
   * - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``
       from ``core_rst_n`` and the link resets
     - both
     - asynchronous assertion, synchronized release. The top bounds them to
       one core period, and the partition to that less the 210 ps arm.
   * - case analysis on ``scan_en`` and ``test_mode``
     - both
     - the mode's values

In ``shift`` the crossing and reset bounds follow the 10 ns period.

Checks of our own
-----------------

``flow/check/floorplan_check.tcl`` reads a placed database and the level's
flow settings in OpenROAD, and exits non-zero on any violation:

- the partition's utilization lies between 4 points below and 5 points above
  the flow's setting (54 to 63% for 58%), because rounding the core to whole
  2.16 um steps takes up to 2 points and taps, ties and port buffers add 2
  to 4;
- every partition pin is on the west edge on M4. At the top, the corner
  square's pins and the north arm's sectors face west and the east arm's
  sectors face south, on the layers of the top's settings;
- macros stand at R0 or MX on the site and row grid, fixed, with no cell in
  a ring macro's halo, and the top's notch holds no cell under a hard
  placement blockage;
- pins stay at or below the level's top layer (M5 in the partition, M7 at the
  top), as does the database's routing range once the flow sets one;
- every flop is a scan flop but the reset synchronizer stages, and once the
  chains are stitched each chain runs from its ``scan_in`` to its
  ``scan_out`` on one clock, holds every scan flop once and does not end on
  a synchronizer's first stage. The top passes each partition's chains
  between its ports.

``make xcheck`` runs a four-state simulation of the top in Icarus after
reset, with link traffic and a few AHB-Lite transfers, and fails if any
``res{n}_valid``, ``ahb_hreadyout``, ``ahb_hresp`` or partition control output
(``res_valid``, ``txr_valid``, ``txr_start``, ``ring_ren``, ``cg_busy``,
``lnk_active``) is X or Z, or if no residual leaves the top. The commit and
capture request toggles have no reset by design, so the testbench gives them
a power-up value. Icarus can't index the RTL's multi-dimensional packed
arrays by a variable, so Yosys elaborates the RTL first.

``make ci`` runs the lock, design, bench and mutants checks of both levels,
the partition through global placement, the early sign-off run on the placed
partition and on the top's netlist, the floorplan check and ``xcheck``.
