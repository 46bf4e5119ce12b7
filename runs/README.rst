Runs
====

Every run that decided something is listed here, failed ones too. Timing is
``core_clk`` setup at SS (0.63 V, 100 C) with 5% derates, 28 ps uncertainty
and scan flops in place, and hold at FF, both from the flow's own reports
unless a row names sign-off. Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - ``trial-synthesis``
     - ``rrs_sector``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 67,817
     - 8,379
   * - ``trial-synthesis``
     - ``massicot_rrs``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 18,907
     - 2,259
   * - ``rrs_sector-place-1``
     - ``rrs_sector``
     - detailed placement
     - -307.1
     - -85,872
     - not run
     - not run
     - not run
     - 73,568
     - 9,429
   * - ``rrs_sector-place-2``
     - ``rrs_sector``
     - detailed placement
     - -408.4
     - -19,103
     - not run
     - not run
     - not run
     - 55,843
     - 7,737
   * - ``rrs_sector-place-3``
     - ``rrs_sector``
     - detailed placement
     - -9.3
     - -126.6
     - not run
     - not run
     - not run
     - 55,512
     - 7,726

   * - ``massicot_rrs-place-1``
     - ``massicot_rrs``
     - detailed placement
     - +119.5 (core_clk)
     - 0 (core_clk)
     - not run
     - not run
     - not run
     - 17,730
     - 2,426

   * - ``rrs_sector-place-4``
     - ``rrs_sector``
     - detailed placement (fetch that reads each word once)
     - -4.6
     - -34.1
     - not run
     - not run
     - not run
     - 56,166
     - 7,821
   * - ``massicot_rrs-place-2``
     - ``massicot_rrs``
     - detailed placement (views of ``rrs_sector-route-3``)
     - +126.0
     - 0
     - not run
     - not run
     - not run
     - 17,745
     - 2,430
   * - ``rrs_sector-route-3``
     - ``rrs_sector``
     - detailed routing
     - +61.4
     - 0
     - -3.3 (one endpoint, FF)
     - 0
     - 0 (router); 14,331 M2 minimum-area markers at sign-off
     - 59,981
     - 8,216
   * - ``massicot_rrs-cts-4``
     - ``massicot_rrs``
     - clock tree (views after the partition's tree)
     - -133.7
     - -1,613
     - -75.9 (453 endpoints)
     - not run
     - not run
     - 24,633
     - 3,007
   * - ``massicot_rrs-cts-5``
     - ``massicot_rrs``
     - clock tree (views of ``rrs_sector-route-3``)
     - -129.5
     - -390
     - -66.7 (382 endpoints)
     - not run
     - not run
     - 23,350
     - 2,909
   * - ``rrs_sector-route-4``
     - ``rrs_sector``
     - detailed routing, ECO, GDS; whole sign-off run passes
     - +61.4; sign-off +11.4
     - 0
     - -3.3 (one endpoint, FF); sign-off +10.9
     - 0
     - 0 (router); none judged at sign-off
     - 59,981
     - 8,216
   * - ``massicot_rrs-route-1``
     - ``massicot_rrs``
     - global routing with hold repair and fill; detailed routing stopped
       after 15 minutes with DRT-0255 at ring 3's pins (the mirrored macros'
       pins stood half an M4 pitch off track)
     - -177.7 (resets -291.1)
     - -1,009
     - -23.4 (21 endpoints)
     - 1 (M6)
     - not run
     - 
     - 
   * - ``massicot_rrs-cts-6``
     - ``massicot_rrs``
     - clock tree on the flow's own trunk (views of ``rrs_sector-route-4``
       with ``test_mode`` low)
     - +87.9 (resets -11.7)
     - 0
     - +10.4 (5,010 hold buffers)
     - not run
     - not run
     - 23,330
     - 2,900
   * - ``massicot_rrs-route-2``
     - ``massicot_rrs``
     - global and detailed routing of ``-cts-6``, then the ECO stage's
       timing repair, GDS; whole sign-off run below
     - global route -6.6; routed -34.0, after the ECO +30.8 (own extraction
       per corner)
     - 0 after the ECO
     - global route -11.0 (19 endpoints); routed -33.7, after the ECO +4.6
     - 3 at global routing (M6)
     - 0 (router, before and after the ECO); sign-off M6.W.2 346 and
       V6.S.1-2-3 21,076 markers in the grid's stacks
     - 24,462 before the ECO
     - 3,001 before the ECO
   * - ``massicot_rrs-cts-7``
     - ``massicot_rrs``
     - clock tree with the pairs' gates at their sinks; global routing;
       stopped in detailed routing for ``-cts-8``
     - +113.1; global route -31.9
     - 
     - +11.6 (5,314 hold buffers); global route -12.4 (35 endpoints)
     - 6 at global routing
     - not run
     - 23,634
     - 2,921
   * - ``massicot_rrs-cts-8``
     - ``massicot_rrs``
     - clock tree with the ring macros on buffers of their own; global
       routing; detailed routing stopped in its second pass (8,231
       violations after the first) to free cores for sign-off
     - +113.1; global route -48.6
     - 
     - +11.6 (4,393 hold buffers); global route -14.7 (23 endpoints)
     - not read
     - not finished
     - 22,717
     - 2,855
   * - ``massicot_rrs-cts-9``
     - ``massicot_rrs``
     - new floorplan (10.8 um mesh, south pins on M7); gates at the root,
       every branch padded in rounds to a target taken afresh; stopped
       after padding, every branch at 696 to 757 ps
     - 
     - 
     - 
     - not run
     - not run
     - 
     - 
   * - ``massicot_rrs-cts-10``
     - ``massicot_rrs``
     - as ``-9`` with one pad at a time to a fixed target and tree buffers
       at the centre of their loads; global routing stopped after its
       congestion report for ``-11``
     - +42.6 (resets -15.0)
     - 0
     - +14.2 (3,145 hold buffers)
     - 1 (M6) at global routing
     - not run
     - 21,365
     - 2,771
   * - ``massicot_rrs-cts-11``
     - ``massicot_rrs``
     - as ``-10`` with a repeater 4 um from every partition pin
     - +61.8 (resets -21.2)
     - 0
     - +14.4 (3,382 hold buffers)
     - not run
     - not run
     - 21,615
     - 2,791
   * - ``massicot_rrs-route-3``
     - ``massicot_rrs``
     - global and detailed routing of ``-cts-11``; the ECO stage stopped five
       times on DRT-1231 and is off, GDS; whole sign-off run below
     - global route -12.7; routed -62.4 (own extraction), no ECO
     - 
     - global route -7.3; routed -1.8, no ECO
     - 0 at global routing
     - 0 (router)
     - 21,808
     - 
   * - ``massicot_rrs-eco-1``
     - ``massicot_rrs``
     - ECO stage on ``-route-3``: SLVT padding on ``u_sector3``'s spine,
       repair without the flow's dont-use list, routed in round 2 after
       DRT-1231 in round 1; not finished
     - routed -107.0 (own extraction; HB1xp67 repeaters)
     - 
     - +5.5
     - 
     - 0 (router)
     - 
     - 
   * - ``massicot_rrs-eco-2``
     - ``massicot_rrs``
     - ECO stage on ``-route-3`` with the dont-use list and 10 ps setup
       margin, routed in round 2, GDS; whole sign-off run (slack +16.6,
       hold +4.8, IR and slew open)
     - +12.6 (own extraction); sign-off +16.6
     - 0
     - +4.8; sign-off +4.8
     - 
     - 0 (router); sign-off DRC passes
     - 
     - 2,825 (sign-off)
   * - ``massicot_rrs-route-4``
     - ``massicot_rrs``
     - new floorplan run: M8/M9 mesh every 5.4 um, flow slew limit 250 ps,
       14 threads; routed, ECO in three passes (the last resizing only),
       GDS; whole sign-off run below
     - place +79.2, tree +47.8, global route -11.8 after repair; after the
       ECO's passes -90.3, -107.6, -2.2 (own extraction)
     - 
     - tree +13.5; after the ECO +6.6
     - 2 at global routing (M6)
     - 0 (router, every pass)
     - 22,266 after the tree
     - 2,872 after the tree
   * - ``massicot_rrs-route-5``
     - ``massicot_rrs``
     - ``-route-4``'s floorplan and scripts from scan insertion on, against
       the partition's views with derated check arcs (commit ``026031a``,
       ``make signoff``); routed, ECO in three passes in one stage run
       (150 minutes), GDS; whole sign-off run in
       ``massicot_rrs-route.rst``
     - place +64.1, tree +29.8, global route -8.4 after repair; after the
       ECO's passes -50.4, -75.0, -0.1 (``core_clk``, own extraction)
     - 
     - tree +13.7; after the ECO +5.5
     - 0 at global routing
     - 0 (router, every pass)
     - 22,506 after the tree
     - 2,892 after the tree
   * - ``massicot_rrs-upsize-1``
     - ``massicot_rrs``
     - ``-route-5``'s ECO database; 53 drivers upsized for slew, setup
       mended by resizing to 17.0 ps, 122 nets routed again; sign-off's
       timing and electrical classes only (stopped before DRC and IR);
       not kept
     - -28.6 (``res2_data[30]``, own extraction); sign-off -37.1
     - 
     - +5.4
     - 
     - 0 (router)
     - 
     - 
   * - ``massicot_rrs-upsize-2``
     - ``massicot_rrs``
     - as ``-upsize-1``, with 48 routing blockages over the partitions'
       open edge strips on M2 to M5 and 534 nets routed again after a
       whole global route; not kept, no sign-off run
     - -109.2 (``res3_data[14]``, own extraction)
     - -251.9 (``core_clk``)
     - -6.8
     - 7 at global routing (M6)
     - 4 (router, against the new blockages)
     - 
     - 
   * - ``massicot_rrs-strips-trial``
     - ``massicot_rrs``
     - ``-route-5``'s scripts with the partitions' open edge strips
       blocked from the floorplan on (patch in ``massicot_rrs-route.rst``,
       not in the flow); stopped at global route
     - place +64.1 (as ``-route-5``); global route -243.1 before repair
     - -5,609 (``core_clk``)
     - tree as ``-route-5``
     - 116 at global routing (M6, all over ``u_sector2``)
     - 
     - 
     - 
   * - ``massicot_rrs-route-6``
     - ``massicot_rrs``
     - the east arm's pins moved from under their partitions into the
       channel mouths on M3 and M7, and the partitions' open edge strips
       closed (``massicot_rrs-route.rst``); scripts of ``204cfd2``;
       routed, ECO in three passes (103 minutes), GDS; whole sign-off run
       in ``massicot_rrs-route.rst``
     - place +117.9, tree +33.0, global route +54.6 before repair and
       +34.4 after; after the ECO's passes -21.2, -26.9, +11.0
       (``core_clk``, own extraction); sign-off +11.0
     - 
     - tree +12.2; after the ECO +5.1; sign-off +5.1
     - 0 at global routing
     - 0 (router, every pass)
     - 23,208 after the tree
     - 2,932 after the tree; 2,974.3 signed off
   * - ``massicot_rrs-route-7``
     - ``massicot_rrs``
     - ``-route-6``'s floorplan; every global route reads the partition as
       a plain cell, so that M6 over the partitions keeps its capacity
       (``massicot_rrs-route.rst``); scripts of ``a88ade4``; routed, ECO
       in three passes (92 minutes), GDS; whole sign-off run in
       ``massicot_rrs-route.rst``
     - place +117.9, tree +33.0 (both as ``-route-6``), global route
       +50.5 before repair and +45.9 after; routed +78.5, after the ECO's
       passes +78.6, +78.6, +78.6 (``core_clk``, own extraction);
       sign-off +78.6
     - 
     - tree +12.2; routed -2.8; after the ECO +5.2; sign-off +5.2
     - 0 at global routing (341.7 mm of wire)
     - 0 (router, every pass)
     - 23,208 after the tree
     - 2,932 after the tree; 2,946.7 signed off
   * - ``release-1.0``
     - both
     - ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of
       ``993ef1b`` (``massicot_rrs-route.rst``, section "Release 1.0 from a
       clean checkout"): both levels from synthesis to GDS, both sign-off
       runs under the release bars and the own checks; ``SIGNOFF PASS
       rrs_sector``, ``SIGNOFF FAIL massicot_rrs`` (ir), every recorded
       figure equal
     - partition sign-off +11.4; top global route +50.5 before repair,
       routed +78.5, sign-off +78.6 (as ``rrs_sector-route-4`` and
       ``massicot_rrs-route-7``)
     - 
     - partition +10.9, top +5.2 (sign-off)
     - 0 at global routing (341.7 mm of wire)
     - 0 (router, every pass)
     - 
     - 8,217.9 partition, 2,946.7 top (signed off)
   * - ``massicot_rrs-reset-trial``
     - ``massicot_rrs``
     - trial, not in the flow: the flow's constraints time the resets
       from the clock's edge at the port (``massicot_rrs-route.rst``);
       built from the floorplan of ``release-1.0``'s build; two ECO passes;
       whole sign-off run without ``--record``
     - place +117.9, tree +33.0, global route +50.2 before repair and
       +43.4 after; routed +52.5, after the ECO +52.0; sign-off +52.0
       (its ``record`` check fails on it against +78.6)
     - 
     - tree +12.2; routed -3.0; sign-off +5.1
     - 0 at global routing (341.7 mm of wire)
     - 0 (router, every pass)
     - 
     - 2,941.5 signed off
   * - ``rrs_sector-route-5``
     - ``rrs_sector``
     - the fourth grid: 0.216 um M5 straps (``massicot_rrs-ir.rst``,
       ``rrs_sector-route.rst``); from the floorplan on, scripts of
       ``32073c7``, 7 threads; the ECO stage routes again the two nets of
       a corner-spacing marker that sign-off's first run found, and the
       net of a pin where the router stopped; whole sign-off run with
       ``--record``: ``SIGNOFF PASS rrs_sector``
     - place -4.6, tree +2.1 (as ``-route-4``); global route -28.0 before
       repair, -8.6 after; routed +61.4; after the ECO +5.2 (own
       extraction); sign-off +5.2
     - global route -109 after repair
     - tree +12.7; after the ECO +10.9; sign-off +9.8
     - 0 at global routing
     - 0 (router); sign-off ``routing`` 1 corner spacing before the ECO,
       0 after
     - 
     - 8,218.8 signed off
   * - ``massicot_rrs-route-8``
     - ``massicot_rrs``
     - the fourth grid: three-column stacks onto the partitions' straps,
       the top's own straps at 0.12 um, the flow's reset input delays at
       ``core_clk``'s port edge; from synthesis on the views of
       ``rrs_sector-route-5``, scripts of ``32073c7``, 14 threads; two
       routed ECO passes; whole sign-off run with ``--record``:
       ``SIGNOFF PASS massicot_rrs`` (``massicot_rrs-route.rst``)
     - place +132.0, tree +47.8, global route +54.6 before repair and
       +51.3 after; routed +62.1, after the ECO +61.1 (own extraction);
       sign-off +61.1
     - 
     - tree +14.3; routed -0.0; after the ECO +5.5; sign-off +5.5
     - 0 at global routing (342.3 mm of wire)
     - 0 (router, every pass)
     - 
     - 2,949.0 signed off
   * - ``release-1.1``
     - both
     - ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of
       ``16a0a49`` (``massicot_rrs-route.rst``, section "Release 1.1 from
       a clean checkout"): both levels from synthesis to GDS, both sign-off
       runs under the release bars and the own checks, 10,419 s;
       ``SIGNOFF PASS rrs_sector`` and ``SIGNOFF PASS massicot_rrs``, every
       recorded figure equal
     - partition sign-off +5.2, top sign-off +61.1 (as
       ``rrs_sector-route-5`` and ``massicot_rrs-route-8``)
     - 
     - partition +9.8, top +5.5 (sign-off)
     - 0 at global routing
     - 0 (router, every pass)
     - 
     - 8,218.8 partition, 2,949.0 top (signed off)
   * - ``rrs_sector-route-6``
     - ``rrs_sector``
     - the repaired RTL of ``9724757`` (``rtl-repair.rst``), synthesized
       again; scripts of ``32073c7`` with the ECO hook of useful skew on
       the derotator's ``y_i`` and ``sum_q[34..35]`` registers, 7 threads;
       whole sign-off run with ``--record``: ``SIGNOFF PASS rrs_sector``
       (``rrs_sector-route.rst``)
     - place -15.4, tree -26.7, global route -49.4 before repair and
       -49.9 after; routed -24.9 (own extraction), after the ECO +4.4;
       sign-off +4.4
     - 
     - routed +10.5; after the ECO +9.2; sign-off +9.2
     - 0 at global routing
     - 0 (router, every pass)
     - 61,238
     - 8,350.3 (signed off)
   * - ``massicot_rrs-route-9``
     - ``massicot_rrs``
     - the repaired RTL of ``9724757`` from synthesis on the views of
       ``rrs_sector-route-6``, 14 threads; stopped in the ECO stage's
       second routing round, no sign-off run (``rtl-repair.rst``)
     - place +112.8, tree +13.5, global route +66.3 before repair and
       +56.4 after; routed +78.2 (own extraction)
     - 
     - routed -4.6, 23 slew and capacitance misses before the ECO
     - 0 at global routing (347.0 mm of wire; 306.2 mm routed)
     - 0 (router)
     - 
     - 
   * - ``rrs_sector-route-7``
     - ``rrs_sector``
     - the RTL of ``906dd7d`` from synthesis; scripts of ``39c1425``,
       whose ECO hook chooses the registers to skew from the routed
       timing, 7 threads; whole sign-off run with ``--record``:
       ``SIGNOFF PASS rrs_sector``, correction path 21 cycles
       (``rrs_sector-route.rst``)
     - place -10.7, tree -8.9, global route -33.7 before repair and
       -24.4 after; routed -2.3 (own extraction), after the ECO +13.0;
       sign-off +12.0
     - 
     - routed +11.2; after the ECO +11.2; sign-off +11.2
     - 0 at global routing
     - 0 (router, every pass)
     - 
     - 8,287.8 (signed off)

   * - ``massicot_rrs-route-10``
     - ``massicot_rrs``
     - the RTL of ``906dd7d`` from synthesis on the views of
       ``rrs_sector-route-7``, 14 threads, scripts of ``196e8c7`` (the
       tree stage frees flops that its repair resized); routed, two ECO
       passes, GDS. Rebuilt from empty at ``57b386f`` with the same
       figures, its whole sign-off run ended ``SIGNOFF FAIL
       massicot_rrs`` on ``clocks`` alone: 68.8 ps of clock slew at TT on
       ``u_gate_control.pair_enable[1]_reg/CLK`` (limit 60), behind a
       dummy load 148 um from its driver (``massicot_rrs-route.rst``,
       section "Last RTL")
     - place +101.9, tree +20.5, global route +44.0; routed +24.6 (own
       extraction), after the ECO +24.3; sign-off +24.3
     - 
     - routed -1.1, 6 slew and capacitance misses; after the ECO +5.2;
       sign-off +5.2
     - 0 at global routing (347.6 mm of wire)
     - 0 (router)
     - 
     - 
   * - ``massicot_rrs-route-11``
     - ``massicot_rrs``
     - as ``massicot_rrs-route-10`` from the tree stage on, with the
       scripts of ``fe04673`` (dummy loads placed on their drivers); two
       ECO passes, GDS; whole sign-off run with ``--record``:
       ``SIGNOFF PASS massicot_rrs`` (29 passed), every own check passes
     - tree +26.5, global route +46.2; routed +36.2 (own extraction),
       after the ECO +37.0; sign-off +37.0
     - 
     - routed +1.7, 8 slew and capacitance misses; after the ECO +6.1;
       sign-off +6.1 (FF, at a ring macro pin, an estimate)
     - 0 at global routing (345.7 mm of wire)
     - 0 (router)
     - 
     - 2,948.6 (signed off)
   * - ``massicot_rrs-route-12``
     - ``massicot_rrs``
     - as ``massicot_rrs-route-11`` from the tree stage on, with the
       scripts of ``3eb6cd8`` (``u_sector3``'s padding buffers no longer
       swapped to SLVT in the ECO stage); the tree stage and both routes
       came out byte for byte as before; two ECO passes, GDS; whole
       sign-off run with ``--record``: ``SIGNOFF PASS massicot_rrs`` (29
       passed), every own check passes, block skew 74.9 ps at SS; its GDS
       breaks M8.L.1 at 46 edges on y = 375.900 um, which the kit's deck
       on sign-off's draw of windows missed and the project's deck for M8
       and M9 (from ``8afcb25``) finds, so it is not signed off
     - routed +36.2 (own extraction), after the ECO +36.9; sign-off +36.9
     - 
     - routed +1.7; after the ECO +6.1; sign-off +6.1 (FF, at a ring
       macro pin, an estimate)
     - 0 at global routing (345.7 mm of wire)
     - 0 (router)
     - 
     - 2,948.6
   * - ``massicot_rrs-route-13``
     - ``massicot_rrs``
     - the RTL of ``906dd7d`` from synthesis at ``a6710ca`` (the floorplan
       leaves out the cut ``VSS`` strap at the core's top edge whose vias
       broke M8.L.1 on ``-route-12``) on the views of
       ``rrs_sector-route-7`` rebuilt at the same commit, 14 threads;
       routed (0 violations), two ECO passes, GDS, on which the project's
       upper-metal deck finds no item; no sign-off run ended (``massicot_rrs-route.rst``, "The top margin's M8
       strap")
     - global route +46.2; routed +36.2 (own extraction), after the ECO
       +36.9
     - 
     - global route +8.5; routed +1.7, 8 slew and capacitance misses;
       after the ECO +6.1
     - 0 at global routing (345.7 mm of wire)
     - 0 (router)
     - 
     - 

Records: ``trial-synthesis.rst``, ``rrs_sector-place.rst``,
``rrs_sector-route.rst``, ``massicot_rrs-place.rst``,
``massicot_rrs-clock-tree.rst`` and ``massicot_rrs-route.rst``. Bench
studies: ``rtl-repair.rst`` (the defects mended after release 1.1) and
``tracking-bring-up.rst`` (the loop start order). The pictures ``rrs_sector_place.png`` and
``massicot_rrs_place.png`` are the placed levels of ``rrs_sector-place-3``
and ``massicot_rrs-place-1``, ``rrs_sector_final.png`` the routed
partition of ``rrs_sector-route-7`` and ``massicot_rrs_final.png`` that of
``massicot_rrs-route-12``, both drawn with their signal routing (the top's
M8 and M9 hidden), ``massicot_rrs_route2.png`` the routed top of
``massicot_rrs-route-2`` after the ECO stage. ``massicot_rrs_drop.png`` is
the top's static drop per rail from the sign-off run of
``massicot_rrs-route-12`` and ``massicot_rrs_drop_release-1.0.png`` that of
``release-1.0`` (``make drop-map``, ``flow/stages/drop_map.py``).
``massicot_rrs-ir.rst`` holds the IR analysis, the grid's DRC fix and the
fourth grid. ``signoff.csv`` holds the figures of the recorded sign-off
runs, now those of ``rrs_sector-route-7`` and ``massicot_rrs-route-12``.
