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

Repaired RTL (``rrs_sector-route-6``)
--------------------------------------

The partition was synthesized again from the repaired RTL
(``rtl-repair.rst``) and taken from the floorplan to GDS and views on the
scripts of the fourth grid, at 7 threads. The retired reroute hook of
``-route-5`` named nets that this netlist does not have, and the ECO
stage now takes useful skew instead (``flow/rrs_sector/eco.tcl``).

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS / TNS (ps)
     - hold WHS (ps)
     - time (s)
   * - synthesis
     - 56,965 cells, 7,358.1 um2
     - 
     - 290
   * - placement
     - -15.4 / -326 (``-route-5``: -4.6 / -34)
     - not timed
     - 734 (global and detailed)
   * - clock tree and hold repair
     - -26.7 / -373 (``-route-5``: +2.1 / 0)
     - +13.5
     - 1,024
   * - global route, before / after repair
     - -49.4 / -5,902, then -49.9 / -1,039 (``-route-5``: -28.0, then
       -8.6)
     - +11.9
     - 832
   * - detailed route, own extraction
     - -24.9 / -329 (20 endpoints)
     - +10.5
     - 3,758
   * - ECO (useful skew), own extraction
     - +4.4 / 0
     - +9.2
     - 4,166

Every miss from placement on sat on two adders of the slot, the Farrow
output sum from ``u_farrow_i.linear_carry_q[7]_reg`` into the
derotator's ``y_i`` registers (24 levels of SLVT logic) and the k2 sum into
``sum_q[34]``. The RTL of both is unchanged; the new netlist's mapping and
placement made them longer. Global routing had no overflow (M2 45.0%, M3
40.5%, M4 12.9%, M5 3.7%), and detailed routing ended with no violation.

The first ECO stage, with the flow's repair alone, stopped in the
resizer's rebuffering:

::

    [INFO FLW-0901] before the ECO: setup -24.9 ps, hold 10.5 ps, 0 slew and capacitance misses
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_068255_/Y' and net '_022836_' at grid (71535, 11115): found route to 1 pins, expected 3

The paths out of the 20 capture registers had over 60 ps of setup to
spare (``u_k1.a[18]`` +120 ps), and hold at their data pins 60 ps or
more, so their capture edge was moved. Two BUFx2 in front of their clock
pins on each of the five leaf nets delay it by about 38 ps at SS, and the
scan inputs whose hold at FF fell under 8 ps took seven BUFx2 between
them. The router's first ECO round stopped on DRT-1231 at
``u_nco.theta[4]_reg/SE`` after 35 minutes, and the second, with that
net's wires cleared, routed clean:

::

    [INFO FLW-0930] 20 registers on 5 clock nets take 10 skew buffers
    [INFO FLW-0932] 7 buffers on scan inputs
    [INFO FLW-0913] after the level's edits: setup 4.4 ps, hold 8.5 ps
    [INFO FLW-0910] round 1 stopped on DRT-1231 at g_slot\[0\].u_slot.u_nco.theta\[4\]_reg/SE: net net6442 loses its wires
    [INFO FLW-0903] after the ECO: setup 4.4 ps, hold 9.2 ps

After the ECO the worst setup path is inside the loops (``k1_sum_q[4]`` to
``ep[34]``), 228,342 um of wire, 61,238 cells and 8,347.1 um2.

The whole sign-off run on that layout, with ``--record`` and the landings
of ``massicot_rrs-route-8``:

::

    PASS  slack        36 of 36 items passed, 665 s
    PASS  routing      5 of 5 items passed, 1602 s
    PASS  ir           2 of 2 items passed, 1685 s
    SIGNOFF PASS rrs_sector: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    setup_slack_ns=0.004411 hold_slack_ns=0.009162 power_mw=29.966 wire_length_um=2.2834e+05 cell_area_um2=8350.3

Setup is +4.4 ps (``u_loops.k1_sum_q[4]_reg`` to ``u_loops.ep[34]_reg``),
hold +9.2 ps at FF, the drop 0.32% on VDD and 0.36% on VSS, and scan shift
passes through its 4 chains of 6,872 flops. The run's bench gives the
correction path as 24 cycles (``bench_latency_jump_cycles``), 3 more
than on ``-route-5``. The re-arm snapshot of this RTL follows ``wtime`` for
three cycles after every request, a delay change's too, where only an
epoch change needs it; the RTL after this layout holds it after epoch
changes alone, which gives 21 cycles again in the partition bench, and has
not been laid out.

Last RTL (``rrs_sector-route-7``)
---------------------------------

The partition was synthesized again from the RTL of commit ``906dd7d``
(the re-arm snapshot held after epoch changes alone, no gate wake after a
commit or capture) and taken from synthesis to GDS and views at 7 threads
on the scripts of ``39c1425``, whose ECO hook chooses the registers to
skew from the routed database's own timing instead of naming them
(``flow/rrs_sector/eco.tcl``; ``-route-6``'s hook is kept as
``flow/retired/rrs_sector_route6_skew.tcl``).

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS / TNS (ps)
     - hold WHS (ps)
     - time (s)
   * - synthesis
     - 56,880 cells, 7,346.7 um2
     - 
     - 243
   * - placement
     - -10.7 / -58 (``-route-6``: -15.4 / -326)
     - not timed
     - 748 (global and detailed)
   * - clock tree and hold repair
     - -8.9 / -9 (``-route-6``: -26.7 / -373)
     - +12.6
     - 922
   * - global route, before / after repair
     - -33.7 / -2,416, then -24.4 / -130 (``-route-6``: -49.4, then
       -49.9)
     - +12.9
     - 732
   * - detailed route, own extraction
     - -2.3 / -2 (1 endpoint)
     - +11.2
     - 3,758
   * - ECO (useful skew), own extraction
     - +13.0 / 0
     - +11.2
     - 2,121

Global routing had no overflow (M2 44.3%, M3 40.5%, M4 12.5%, M5 3.3%,
316,057 um), and detailed routing ended with no violation. The one
endpoint that missed after routing was ``u_derotator.sum_i[35]_reg``
(-2.3 ps at SS); the paths out of it had 635 ps to spare and its data
pin 49.9 ps of hold, so the hook gave it one BUFx2 on its clock pin, and
no scan input needed a hold buffer. The ECO routed in one round:

::

    [INFO FLW-0901] before the ECO: setup -2.3 ps, hold 11.2 ps, 0 slew and capacitance misses
    [INFO FLW-0935] g_slot[0].u_slot.u_derotator.sum_i[35]_reg: setup -2.3 ps, out 635.2 ps, hold 49.9 ps: 1 skew buffers
    [INFO FLW-0930] 1 registers on 1 clock nets take 1 skew buffers
    [INFO FLW-0932] 0 buffers on scan inputs
    [INFO FLW-0913] after the level's edits: setup 11.1 ps, hold 11.2 ps
    [INFO FLW-0905] ECO routed in round 1
    [INFO FLW-0903] after the ECO: setup 13.0 ps, hold 11.2 ps

The whole sign-off run on that layout, with ``--record`` and the landings
of ``massicot_rrs-route-8`` (the top's floorplan and grid are unchanged):

::

    PASS  slack        36 of 36 items passed, 407 s
    PASS  ir           2 of 2 items passed, 1594 s
    PASS  drc          3 of 3 items passed, 1740 s
    SIGNOFF PASS rrs_sector: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    (report.json) setup/func/SS: 0.012028 ns (at least 0), ring_epoch to g_slot[0].u_slot.rearm_rxtime[18]_reg/D
    (report.json) hold/func/FF: 0.011202 ns (at least 0), g_slot[0].u_slot.u_farrow_i.s1_window[16]_reg/QN to g_slot[0].u_slot.u_farrow_i.s1_square[16]_reg/D
    (report.json) drop/VDD: 0.25343 % (at most 1), 1.77 mV at clkbuf_leaf_8_core_clk (7.506, 20.25)
    (report.json) drop/VSS: 0.39429 % (at most 1), 2.76 mV at hold6561 (46.035, 116.1)
    bench_latency_jump_cycles=21 bench_latency_phase_cycles=13 setup_slack_ns=0.012028 hold_slack_ns=0.011202 power_mw=29.733 wire_length_um=2.2549e+05 cell_area_um2=8287.8

Setup is +12.0 ps at SS (from the ``ring_epoch`` port budget into
``rearm_rxtime[18]``), hold +11.2 ps at FF, the drop 0.25% on VDD and
0.39% on VSS, power 29.73 mW, and the run's bench gives the correction
path as 21 cycles again (``bench_latency_jump_cycles``; 24 on
``-route-6``). ``make scan-shift-rrs_sector`` passes through its 4 chains
of 6,872 flops. The run took 1,870 s at 4 threads.

``rrs_sector-route-7`` rebuilt at ``a6710ca``
-------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` at commit ``a6710ca`` with
``build/`` empty rebuilt the partition from synthesis, on 2026-12-31 on a
15-core machine of 2.0 GHz Xeon cores, slower than the one of the earlier
runs: detailed routing took 4,416 s at 7 threads (1,929 s before) and the
ECO stage 2,559 s (1,278 s). The partition's scripts and RTL are those of
``rrs_sector-route-7``, and the landings that the top's new floorplan gives
are equal to the committed ones, so the run keeps that name. Its ECO stage
printed the lines above again (``FLW-0901`` setup -2.3 ps, one skew buffer
on ``u_derotator.sum_i[35]_reg``, ``FLW-0913`` setup 11.1 ps).

The whole sign-off run with ``--record``, at 4 threads beside the top's
layout (2,341 s), with the bench of ``1dfee5f`` (the meter's N after a core
reset, in ``test=cfg``) and its listed fault:

::

    PASS  faults       1 of 1 items passed, 75 s
    SIGNOFF PASS rrs_sector: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, record
    (report.json) faults/meter_reset_dropped: caught by bench:run/test=cfg: BENCH FAIL, after: ERROR at 40540.387 ns: N=0 after a core reset: POWER_SEQ reads 0, expected 48 after 48 windows
    (report.json) drop/VDD: 0.25343 % (at most 1), 1.77 mV at clkbuf_leaf_8_core_clk (7.506, 20.25)
    (report.json) drop/VSS: 0.39429 % (at most 1), 2.76 mV at hold6561 (46.035, 116.1)

Every figure that it wrote to ``signoff.csv`` equals the recorded one
(setup +12.0 ps, hold +11.2 ps, 29.733 mW, 56,880 cells, 8,287.8 um2), so
the file is unchanged. ``make scan-shift-rrs_sector`` passes through 4
chains of 6,872 flops (137 s).

Not checked here
----------------

The figures above are the flow's own, except where sign-off is quoted. The
sign-off DRC drew 36 of the die's 144 windows, and its IR drop is static
with ideal supplies at the M5 straps.
The top was placed and globally routed on the views of
``rrs_sector-route-3``, which differ from those of the final layout only by
the patches' parasitics.
