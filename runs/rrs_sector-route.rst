Partition to GDS
================

The partition was synthesized again after the fetch change that reads each
ring word once, and taken from placement through scan stitching, the clock
tree, routing and GDS with eight threads. Setup is at SS and hold at FF,
with the flow's constraints, 5% derates and 28 ps of setup uncertainty.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS / TNS (ps)
     - hold WHS (ps)
     - cells
     - time (s)
   * - placement
     - -4.6 / -34.1
     - not timed
     - 56,166
     - 
   * - clock tree and hold repair
     - +2.1 / 0
     - +12.7
     - 59,831
     - 350
   * - global route
     - -30.9 / -2,980
     - +12.9
     - 
     - 
   * - repair after global route
     - -6.3 / -140
     - +12.9
     - 
     - 
   * - detailed route, extracted
     - +61.4 / 0
     - -3.3 (one endpoint)
     - 59,981
     - 3,158

The stitch gives three core chains of 1,838 flops and a link chain of 1,339.
The eight flops of the reset synchronizers have asynchronous set and reset,
for which ASAP7 has no scan flop, and stay out of the chains. The tree put
core_clk at 186 to 235 ps and lnk_clk at 122 to 151 ps, and hold repair after
it inserted 2,365 buffers, mostly on shift paths. Global routing had no
overflow (M2 44%, M3 39%, M4 12%, M5 3%), and detailed routing ended with no
violation:

::

    [INFO DRT-0198] Complete detail routing.
    Total wire length = 223887 um.
    [INFO ANT-0002] Found 0 net violations.

Failed runs
-----------

``rrs_sector-route-1`` stopped at fill, after global routing and repair:

::

    [ERROR DPL-0050] No fillers found for SLVTN.

The SLVT cells need fillers of their own implant. The fill list now holds
both flavours' fillers and decaps.

``rrs_sector-route-2`` stopped at the start of detailed routing, since this
OpenROAD takes the layer range only from ``set_routing_layers``:

::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The database after fill was already written, so routing is now two stages,
``groute`` and ``route``, and ``rrs_sector-route-3`` resumed from it.

Not checked here
----------------

The figures above are the flow's own. The sign-off run on this layout is
recorded in the runs table.
