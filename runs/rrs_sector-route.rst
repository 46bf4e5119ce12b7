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
``groute`` and ``route``, and ``rrs_sector-route-3`` resumed from it in
3,158 s.

Sign-off on the routed partition
--------------------------------

The first whole sign-off run on ``rrs_sector-route-3`` found the layout's
wires short of the router's own result:

::

    fail rules/Min_Area/M2: 14331 in .../routing/violations.txt
    fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The routing stage extracted parasitics for its own report before it wrote
the database, and extraction drops the router's patches. The stage now
writes first. ``rrs_sector-route-4`` routed again from the database after
global routing with seven threads (the same timing and no router
violation), and its sign-off run cleared routing, DRC on the drawn windows
and the GDS check. Three items stayed:

::

    fail SS: 8 of 59750 loaded nets have no or partial parasitics: net_scan_in_buffer_scan_in_1_, ...
    error run: the parasitics do not fit the layout (instance scan_in_buffer_scan_in\[1\]:Y not found)
    fail hold/func/FF: -0.00793 ns (at least 0), scan_in[2] to g_slot[0].u_slot.u_loops.et[31]_reg/SI

All three come from the four scan_in buffers, which the stitch named after
their ports with the brackets in the name. The extraction then names an
instance that the netlist writes differently, the eight nets around them
went unannotated, and the unannotated hold path was the only miss. The
ECO stage renames them on the routed database, which moves no cell or wire.
A sign-off run of parasitics, slack, power, routing and LVS on the result
passed all five.

Both runs' benches also failed on the final netlist because they required
``scan_out`` low, which holds only before the chains are stitched. The
check is gone from both benches.

The whole sign-off run on the layout after the ECO stage passed:

::

    SIGNOFF PASS rrs_sector: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    setup_slack_ns=0.011354 hold_slack_ns=0.01088 power_mw=29.382

Not checked here
----------------

The figures above are the flow's own, except where sign-off is quoted. The
sign-off DRC drew 36 of the die's 144 windows, and its IR drop is static
with ideal supplies at the M5 straps.
The top was placed and globally routed on the views of
``rrs_sector-route-3``, which differ from those of the final layout only by
the patches' parasitics.
