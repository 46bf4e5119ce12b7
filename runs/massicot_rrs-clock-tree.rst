Top clock tree, first runs
==========================

These runs built the top's clock tree on the placed top of
``massicot_rrs-place-1``. The partition's views came from its database after
the clock tree (run ``rrs_sector-route-1`` below that stage), written with
placement estimates, so they carry a partition insertion of 168 to 198 ps at
SS and no routing. All timing is at SS for setup and FF for hold, with the
flow's constraints.

Gates at the root (``massicot_rrs-cts-1``)
------------------------------------------

The plan puts all six regional gates at the root in the middle of the
corner square. The tree builder then took the gates as macro sinks and
padded the ungated register tree with over 1,100 delay buffers to match:

::

    1  1.3  10.6  23.5 26823.0 ^ delaybuf_2774_core_clk/Y (BUFx12_ASAP7_75t_L)
    ...
              27103.7 ^ u_gate_control.sector_enable[1]_reg/CLK (SDFHx1_ASAP7_75t_L)
                       -26487.6   slack (VIOLATED)

Each gated branch from the root to a partition's ``core_clk`` pin is a
single sink, which the builder leaves as one wire of up to 300 um, and
its estimate drove the padding. The run was stopped in repair.

Without insertion balancing (``massicot_rrs-cts-2``)
----------------------------------------------------

With ``-no_insertion_delay`` the register tree was short, but every top
register that talks to a partition then launched 180 to 290 ps before the
partition's registers capture. Hold repair stopped at its buffer limit:

::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4783 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

In a first attempt the worst endpoints were shift paths into the ring
registers (-286 ps at ``gen_ring[3].u_ring.ring_rdata[17]_reg/SI``), where
the chain jumped between gated branches. In a second one, with chains
grouped by branch, the worst was ``u_sector1/scan_en`` (-183 ps), timed as
data because the flow leaves ``scan_en`` and ``test_mode`` free.
Both are static in sign-off's modes, so the flow constraints now make them
false from their ports, and the top's chains keep each gated branch's flops
together.

Gates beside the partitions (``massicot_rrs-cts-3`` and ``-4``)
---------------------------------------------------------------

Each partition's gate now stands 4 um west of its ``core_clk`` pin with its
enable flop, and the ring pairs' gates stay at the root. Run 3 stopped at the
constraint check on the scan enables that the new false path leaves
unconstrained, which the flow now exempts. Run 4 completed:

.. list-table::
   :header-rows: 1

   * - figure
     - ``-4``
   * - core_clk setup WNS / TNS (ps)
     - -133.7 / -1,613 (32 endpoints)
   * - reset bounds WNS (ps)
     - -256.6 (``core_rst_n`` to ``u_sector3``)
   * - core_clk hold WHS / THS (ps)
     - -75.9 / -11,998 (453 endpoints)
   * - top register insertion (ps)
     - about 800
   * - partition ``core_clk`` pin arrival (ps)
     - about 300
   * - cells / hold buffers
     - 24,633 / 4,320

The builder still balances the register tree against what it takes as the
gated branches' insertion, and overshoots it by about 300 ps. The top
registers' insertion is over the 590 ps target, and the ring pairs' enable
flops launch 640 ps after their gates' clock. This is open: the tree needs a
trunk of our own with the partitions' insertion as the register tree's
target, or latency added by hand on the partition-facing registers.

With the routed partition (``massicot_rrs-cts-5``)
--------------------------------------------------

The top was placed again on the views of ``rrs_sector-route-3`` and its
tree built with half the builder's padding (``-delay_buffer_derate 0.5``),
each enable flop on its gate's clock net, and up to 40% hold buffers:

.. list-table::
   :header-rows: 1

   * - figure
     - ``-4``
     - ``-5``
   * - core_clk setup WNS / TNS (ps)
     - -133.7 / -1,613
     - -129.5 / -390 (8 endpoints)
   * - reset bounds WNS (ps)
     - -256.6
     - -179.6
   * - core_clk hold WHS / THS (ps)
     - -75.9 / -11,998
     - -66.7 / -12,030 (382 endpoints)
   * - top register insertion (ps)
     - about 800
     - 700 to 773
   * - cells / hold buffers
     - 24,633 / 4,320
     - 23,350 / 4,940

Halving the padding moved the register tree by less than 100 ps, so the
builder's balancing target, not the padding factor, sets it. The reset
misses come from the partition's view: written with ``test_mode`` free, its
Liberty carries the reset synchronizers' test bypass as a 288 ps setup arc
on ``core_rst_n``, which the top's one-period reset bound cannot meet across
300 um. The views for the func mode should be written with ``test_mode``
held low.
