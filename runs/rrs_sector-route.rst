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

The fourth grid (``rrs_sector-route-5``)
----------------------------------------

The partition was built again from its floorplan with 0.216 um M5 straps
at the same 6.48 um pitch (``massicot_rrs-ir.rst``, section on the fourth
grid), at seven threads from the synthesis and scan netlists of
``rrs_sector-route-4``:

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS / TNS (ps)
     - hold WHS (ps)
     - time (s)
   * - placement
     - -4.6 / -34.1 (as ``-route-4``)
     - not timed
     - 356 (global and detailed)
   * - clock tree and hold repair
     - +2.1 / 0 (as ``-route-4``)
     - +12.7
     - 177
   * - global route, before / after repair
     - -28.0 / -3,274, then -8.6 / -109 (``-route-4``: -30.9 / -2,980,
       then -6.3 / -140)
     - +13.0
     - 219
   * - detailed route, extracted
     - +61.4 / 0 (as ``-route-4``)
     - -3.3 (one endpoint)
     - 1,932
   * - ECO (three nets routed again), extracted
     - +5.2 (all groups)
     - +10.9
     - 1,149

Global routing had no overflow (M2 44.4%, M3 40.8%, M4 12.1%, M5 3.1%).
The wider straps' M2 to M5 stacks took 3.8% of M3's resource and 3.3% of
M5's. Detailed routing ended with no violation and 224,655 um of wire.

A first whole sign-off run on that layout passed every check it reached
but ``routing``:

::

    FAIL  routing      4 of 5 items passed, 675 s
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _027044_ and net4451 at 2.295 42.057 um

The M3 enclosure of a V2 via of ``_027044_`` and an M3 wire of
``net4451`` stood 13 nm apart on both axes, which the router's last pass
had not counted. The run was stopped there (its layout was to change).
The partition's ECO hook (``flow/rrs_sector/eco.tcl``) now takes both
nets' wires off and routes them again, with ``_005805_``, the net of the
SI pin of ``g_slot[0].u_slot.u_fetch.tag[4][0]_reg``: routing the first
one or two alone stopped both times on DRT-1231 at that pin, 13 minutes
in. With the three nets the router ended with no violation (224,657 um of
wire, 19 minutes for the stage), and sign-off's ``routing`` alone then
passed (5 of 5, 228 s). Routing only ``_027044_`` and ``_005805_`` also
routed clean, in a scratch build; it was not checked further.

The whole sign-off run on the layout after the ECO, with ``--record``
and the partition fed at the top's new landings (``make
landing-sources``):

::

    PASS  ir           2 of 2 items passed, 734 s
    (report.json) drop/VDD: 0.32243 % (at most 1), 2.26 mV at clkbuf_6_41_0_core_clk (33.912, 112.59)
    (report.json) drop/VSS: 0.39714 % (at most 1), 2.78 mV at clkbuf_6_47_0_core_clk (66.798, 114.48)
    SIGNOFF PASS rrs_sector: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    setup_slack_ns=0.005237 hold_slack_ns=0.009825 power_mw=29.406 wire_length_um=2.2466e+05 cell_area_um2=8218.8

Setup is 6.1 ps lower than on ``rrs_sector-route-4`` (+5.2 against
+11.4 ps, on ``sample_select[1][5]_reg`` to ``u_farrow_i.s2_window[17]_reg``
inside the slot), and hold 1.1 ps lower (+9.8 ps at FF); the partition's
own drop fell from 0.42% and 0.61% to 0.32% and 0.40%. The two
``drop`` lines are the ``ir`` items of the run's ``report.json``; the last
line is a selection of its figures line.

Not checked here
----------------

The figures above are the flow's own, except where sign-off is quoted. The
sign-off DRC drew 36 of the die's 144 windows, and its IR drop is static
with ideal supplies at the M5 straps.
The top was placed and globally routed on the views of
``rrs_sector-route-3``, which differ from those of the final layout only by
the patches' parasitics.
