Top routing and first sign-off
==============================

``massicot_rrs-route-2`` routed the top placed on the views of
``rrs_sector-route-4`` with the tree of ``massicot_rrs-cts-6``. The first
routing pass (``massicot_rrs-route-1``) had stopped in the detailed router:

::

    [ERROR DRT-0255] Maze Route cannot find path of net net3655 in worker of routeBox ( 99750 47880 ) ( 103740 51870 ).

That box is the west edge of ring 3, a mirrored macro. Its pins stood on
M4 tracks only in the unmirrored copy: the M4 tracks start at 12 nm on a
48 nm pitch, and the mirrored macro's pins fell 24 nm off them. The upper
macro of each pair now stands at the first row offset that puts its pins on
track (1.08 um higher than before), and the router passed that corner.

Routing and the ECO stage
-------------------------

Global routing left 3 overflows (M6) and detailed routing finished with no
violation after 49 minutes at 10 threads. The flow's report after routing
reads all corners from one extraction; the ECO stage reads each corner from
an extraction of its own, as sign-off does, and found more. It repaired
setup and hold on the routed database, legalized only the 80 hold buffers
and 25 resized cells, stripped the wires of the 407 nets they touched and
routed again (no violation left):

::

    [INFO FLW-0901] before the ECO: setup -48.9 ps, hold -33.7 ps
    [INFO RSZ-0032] Inserted 80 hold buffers.
    [INFO FLW-0902] 407 nets changed by the ECO
    [INFO FLW-0903] after the ECO: setup -39.9 ps, hold 4.6 ps

The -39.9 ps left are the flow's own paths from the reset ports through the
reset synchronizers' test bypass, which the flow leaves open with
``test_mode`` free and sign-off's modes hold off. A first version of the
stage extracted in the routing session itself, and its router then started
from 568,681 violations, since extraction rewrites the wires in memory.

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - routed, flow report
     - before the ECO
     - after the ECO
   * - core_clk setup WNS at SS (ps)
     - -6.6
     - +17.8
     - -34.0
     - +30.8
   * - core_clk hold WHS at FF (ps)
     - -11.0 (19)
     - -49.1 (376)
     - -33.7 (97)
     - +4.6
   * - router violations
     - 
     - 0
     - 
     - 0

Sign-off
--------

The whole run in both modes gave these figures; its verdict was FAIL only
because ``signoff/pending`` still held the rows written before the top was
routed, and these rows now replace them:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +9.8 ps (func, SS), hold +4.6 ps (FF), both modes met
   * - bench, gatesim, equiv, rtl, lvs, power, corners, parasitics, placement,
       macros, grid, routing, antenna, sdc, constrained, exceptions, levels
     - pass
   * - clocks
     - port-register skew 70 ps (limit 47), clock slew at TT 171 ps (limit 60)
   * - electrical
     - 30 pins over 320 ps at SS, worst 563 ps
   * - ir
     - 5.6% / 6.1% fed along the M9 pin shapes; 10.6% / 9.1% at one point a
       bump on a 50 um grid (a second run, ``--only ir``)
   * - drc
     - M6.W.2 346 and V6.S.1-2-3 21,076 markers on 289 of 1,444 windows
   * - structure, crossings
     - one unread input (``ahb_htrans[0]``) and three naming and reset
       entries; the configuration now lists them, and a second run
       (``--only structure,crossings``) passes both

::

    OPEN  drc          3 of 5 items passed, 2967 s
            fail rule/M6.W.2: 346 of 'Max. vertical width of M6 : 640nm' at (62.64, 88.56) in massicot_rrs, ...
            fail rule/V6.S.1-2-3: 21076 of 'Min. spacing between V6 : 45nm' at (69.09, 88.10) in massicot_rrs, ...
    OPEN  ir           0 of 2 items passed, 346 s
            fail drop/VDD: 10.611 % (at most 2), 74.3 mV at wire9935 (127.062, 1.35)

A second whole run on the same layout, with the mended configuration and
the rewritten pending list, ended:

::

    SIGNOFF OPEN massicot_rrs (not signed off): 26 passed; open: ir, drc, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The project's own checks on this run: scan shift passes through all 18
chains (30,385 flops), idle power is 3.8% of full load, SLVT is 9.9% of the
top's cells; flat timing misses hold at FF by 6.6 ps inside the partitions
and the clock-tree check misses insertion (599.3 ps) and block skew (203 ps),
as ``signoff/pending`` lists. The whole run took 49 minutes, 32 of them DRC.

The new floorplan, grid and clock (``massicot_rrs-route-3``)
------------------------------------------------------------

This run routes the tree of ``massicot_rrs-cts-11`` on the new floorplan:
the 10.8 um M8 and M9 mesh with seven-row M8-to-M5 stacks, the top's M5
straps at 3.24 um, the ring macros' at 2.16 um, and the east arm's pins on
M7. It was placed and routed on the partition's views of
``rrs_sector-route-4``.

- Global routing: no overflow (1,262,295 GCell usage, 401,226 um), where
  ``-route-2`` left 3 on M6. After hold repair there, the flow read core_clk
  setup at -12.7 ps and hold at -7.3 ps.
- Detailed routing: 7,597, 935, 602, 6 and then 0 violations, in 70
  minutes at 8 threads.
- Before the ECO, the ECO stage's own extraction read setup -62.4 ps, hold
  -1.8 ps, and 43 slew and capacitance misses.

The ECO stage failed three times in the router with the same message, after
repairing slew and capacitance (14 buffers in 26 nets), setup and hold
(21 hold buffers), in the 0th pass over the changed nets:

::

    [ERROR DRT-1231] Pin status_bank\[3905\]_reg/SE does not have access point

The second attempt also kept every scan-enable net and every flop as routed
(``set_dont_touch`` on the nets, no SLVT flops, no pin swapping), and the
third ran ``pin_access`` over the whole block before routing; both stopped
at the same pin. The flop is not changed by the ECO, and its neighbours in
``route.odb`` are ordinary cells and fill. ``-route-2``'s ECO, which
repaired timing only, routed cleanly, so the fourth attempt leaves
``repair_design`` out of the top's ECO and repairs timing only. The two
attempts on the partition with 15 ps more hold margin on the ring inputs
stopped on the same message at another flop (``rearm_n[3]_reg/D``). The
cause inside the router is not found.

The fourth attempt (timing only) and the fifth (fill placed back before the
router, as in the routing stage) stopped at the same pin. The ECO is off
for this layout (``eco_enabled 0`` in the top's hook), and the database
goes on as routed.

Sign-off on ``massicot_rrs-route-3``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole run in both modes, with the feed points of the new grid written
by ``make bump-sources`` from this database:

::

    PASS  drc          3 of 3 items passed, 3547 s
            note: 81557 markers lie in 18 rules that stock blocks break too, and are not judged
    OPEN  ir           0 of 2 items passed, 931 s
    OPEN  slack        39 of 42 items passed, 221 s
    OPEN  electrical   7 of 13 items passed, 220 s
    PASS  clocks       16 of 16 items passed, 611 s
    FAIL  record       17 of 20 items passed, 0 s
    SIGNOFF FAIL massicot_rrs (not signed off): 26 passed; failed: record; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

The record check failed only because ``runs/signoff.csv`` still held the
figures of ``massicot_rrs-route-2`` (cell area, setup slack, wire length);
it now holds this run's, so the other checks decide the next whole run.
The workload power is 157.7 mW and the outline 142,884 um2, within the
goal of 142,885.

.. list-table::
   :header-rows: 1

   * - check
     - ``massicot_rrs-route-2`` (after its ECO)
     - ``massicot_rrs-route-3`` (no ECO)
   * - slack
     - +9.8 ps setup, +4.6 ps hold
     - output setup -58.9 ps at ``res3_data[19]`` (5 of 184 outputs), hold
       -1.8 ps at FF (6 endpoints: link data and ring write times into
       ``u_sector3``, ring 2's macro data)
   * - clocks
     - slew up to 171 ps at TT, port-register skew 70 ps
     - pass
   * - electrical
     - 30 pins over 320 ps at SS
     - 43 pins at SS, worst 618 ps at ``wire8373/A``
   * - ir
     - 10.6% / 9.1% (one point a bump)
     - 3.30% / 3.58% (pads)
   * - drc
     - M6.W.2 346, V6.S.1-2-3 21,076
     - pass (no class beyond a stock block's, 289 of 1,444 windows)

The project's own checks on this run: scan shift passes through all 18
chains (30,385 flops), SLVT is 11.0% of the top's cells, flat timing misses
setup by 25.4 ps on ``res3_data[19]`` and hold by 2.2 ps on ring write
times into ``u_sector3``'s slot and ring 2's macro data, and the clock-tree
check misses insertion (590.9 ps in ``u_sector3`` at SS) and block skew
(115.5, 108.1 and 107.0 ps at SS, TT and FF). Idle power was not run
again.

The ECO on ``massicot_rrs-route-3``
-----------------------------------

Each round of detailed routing now runs in an OpenROAD session of its own
on the edited database. When the router stops on DRT-1231, the stage
strips the wires of the net at the pin that it names and routes again
from the edited database. The first round stopped where every earlier
attempt had, and the second routed:

::

    [INFO FLW-0910] round 1 stopped on DRT-1231 at status_bank\[3905\]_reg/SE: net net4743 loses its wires
    [INFO FLW-0905] ECO routed in round 2

The router redoes every net, not only the changed ones. After its 0th pass
it reported 1,260 violations, which fell to 0 in four more passes, and a
round took about 30 minutes at 8 threads.

Before the repair, the five padding buffers at the head of ``u_sector3``'s
spine go from LVT to SLVT. The branch then reaches the partition about
24 ps earlier, with no cell or wire moved, so ``u_sector3``'s flops drop
below 590 ps and the block's spread below 100 ps. Its launch on the
``res3`` outputs moves with it, and the stage's extraction then read setup
at -40.1 ps instead of -62.4.

The first routed ECO (``massicot_rrs-eco-1``) read setup at -107.0 ps
after routing. The ECO stage
had never applied the flow's dont-use list, so ``repair_design`` used
HB1xp67 delay cells as repeaters. Three of them drove 30 to 56 fF at up to
928 ps of slew on ``u_sector3``'s scan output and on two ring sample
inputs:

::

    -107.0     u_sector3/scan_out[1]      scan_out[15]
     -77.1     u_sector3/txr_data[28]     gen_ring[1].sample_data[28]_reg/D
     -43.7     u_sector3/txr_stamp[14]    gen_ring[2].sample_stamp[14]_reg/D

        1   30.6  583.8  237.1 1038.4 ^ wire8537/Y (HB1xp67_ASAP7_75t_L)
        4   55.8  928.1  307.4 1077.2 ^ wire8533/Y (HB1xp67_ASAP7_75t_SL)

The stage now applies ``PLACE_DONT_USE`` as the placement and tree stages
do. Since the router redoes every net, setup is repaired to a margin of
10 ps as well, so that paths that the repair never touched keep their
slack.

The next run (``massicot_rrs-eco-2``) repaired slew and capacitance (14
buffers in 26 nets, 4 resized), setup to +12.3 ps by four Vt swaps and
five pin swaps, and hold to +5.0 ps with 30 buffers, and stripped 103 nets.
Round 1 of the router stopped at the same pin again, and round 2 routed
(1,199 violations after the 0th pass, then 38, 37, 3, 3 and 0, in 44
minutes). The stage took 67 minutes. Its own extraction then read
``core_clk`` setup +12.6 ps and hold +4.8 ps. The flow's reset paths
through the synchronizers' test bypass read -23.4 ps there, as before,
because the flow leaves ``test_mode`` free.

Sign-off on ``massicot_rrs-eco-2``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole run in both modes, with ``--record``, took 66 minutes, 63 of
them DRC:

::

    FAIL  slack        42 of 43 items passed, 145 s
            fail pending/*: nothing fails under the pending row massicot_rrs:slack: remove the row
    OPEN  electrical   7 of 13 items passed, 142 s
            fail slew/func/SS: 33 pins over; worst _20849_/A2 0.5095 ns (at most 0.32)
    OPEN  ir           0 of 2 items passed, 814 s
            fail drop/VDD: 3.2964 % (at most 2), 23.1 mV at u_sector3 (318.792, 59.4)
            fail drop/VSS: 3.5841 % (at most 2), 25.1 mV at u_sector0 (70.2, 189)
    PASS  drc          3 of 3 items passed, 3781 s
    SIGNOFF FAIL massicot_rrs (not signed off): 26 passed; failed: slack; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The slack check failed only on its pending row: setup is +16.6 ps (func,
SS) and hold +4.8 ps (FF) in every mode. The row is gone, and the record
now holds this run's figures. Slew is the ECO's remaining miss. The four
worst pins are one net that fans out to the ring sample muxes, and
``repair_design`` judged the buffers it inserted from estimates before the
router redid every net.

.. list-table::
   :header-rows: 1

   * - check
     - ``massicot_rrs-route-3`` (no ECO)
     - ``massicot_rrs-eco-2``
   * - setup (worst mode and corner)
     - -58.9 ps at ``res3_data[19]``
     - +16.6 ps
   * - hold (worst mode and corner)
     - -1.8 ps at six endpoints
     - +4.8 ps
   * - slew at SS
     - 43 pins, worst 618 ps
     - 33 pins, worst 509.5 ps
   * - flat timing (func SS setup, FF hold)
     - -25.4 ps, -2.2 ps
     - +11.4 ps, +0.7 ps (pass)
   * - ``u_sector3`` insertion at SS
     - 590.9 ps
     - 568.6 ps
   * - block skew at SS, TT, FF
     - 115.5, 108.1, 107.0 ps
     - 93.1, 94.6, 100.3 ps
   * - IR drop, VDD and VSS
     - 3.30%, 3.58%
     - 3.30%, 3.58% (grid unchanged)
   * - DRC, clocks, LVS, routing
     - pass
     - pass

The project's own checks on this layout: flat timing passes in both modes
at SS and FF, scan shift passes through all 18 chains (30,385 flops), and
SLVT is 11.1% of the top's cells. The clock-tree check passes insertion
everywhere and block skew at SS and TT, and misses block skew at FF by
0.3 ps, because SLVT gains less there: ``u_sector3`` reaches 388.7 ps and
the pair B enable flop at the root 288.4 ps.

With the slack row removed from ``signoff/pending``, a run of the slack,
electrical and clocks checks on the same layout gives ``PASS slack 42 of
42`` (setup +16.6 ps, hold +4.8 ps), ``PASS clocks`` and ``OPEN
electrical``. ``make handoff`` then wrote both levels' views and checked
both abstracts (the top's 788 pins on its three outer edges, the notch
obstructed on M1 to M9 and Pad).

A further ECO run with a 50% slew margin in ``repair_design`` and the last
padding buffer of ``u_sector3`` removed (for the FF skew) was started on
``massicot_rrs-route-3``. Its repair inserted 825 buffers in 641 nets and
83 hold buffers, and its router began from about 12,000 violations. Its
first round stopped on DRT-1231 in the router's 2nd pass, at another flop
(``stored_slot[848]_reg/SI``), after 70 minutes, and the second round was
stopped unfinished. Its settings are not part of the flow, and these
figures are those of ``massicot_rrs-eco-2``.

The 5.4 um mesh and the slew margin (``massicot_rrs-route-4``)
--------------------------------------------------------------

This run rebuilds the top from its floorplan with three changes, each
aimed at one open class of ``massicot_rrs-eco-2``:

- IR: the M8 and M9 mesh takes a pair of straps every 5.4 um instead of
  10.8 um (``runs/massicot_rrs-ir.rst``).
- Slew: the flow-purpose SDC sets a 250 ps transition limit, 70 ps inside
  the 320 ps that sign-off judges, so that placement, tree and global-route
  repair leave routed nets a margin.
- Layout stages of the top run at 14 threads (8 before), which changes the
  router's result as any new count does.

The partition is unchanged (``rrs_sector-route-4``), and the top's
synthesis and scan stages were not rerun.

.. list-table::
   :header-rows: 1

   * - stage
     - ``massicot_rrs-route-4``
   * - placement
     - setup +79.2 ps
   * - clock tree (branches padded to 517.1 ps at SS, 516.5 to 541.5 after)
     - setup +47.8 ps, hold +13.5 ps; 22,266 cells, 2,872 um2
   * - global route
     - 2 overflows (M6); setup -88.8 ps, after repair -11.8 ps (171 slew
       misses at 250 ps repaired with 226 buffers in 169 nets), hold +13.0
   * - detailed route (49 minutes at 14 threads)
     - 8,209 violations after the first pass, 0 after the fifth

The ECO stage
~~~~~~~~~~~~~

Its first pass read, from its own extraction of the routed database,
setup -86.1 ps at ``res2_data[6]``, hold -9.0 ps and 111 pins over the
flow's 250 ps. It inserted 43 repeaters in 79 nets, resized 25 cells and
added 13 hold buffers, and its router finished in its first round (3,215
violations after the 0th pass, 0 after the third, 32 minutes). Its
extraction then read setup -90.3 ps, now at ``res2_data[23]``:

::

     1   52.0  294.9   68.5  878.0 ^ wire10465/Y (BUFx2_ASAP7_75t_SL)
               511.0  155.1 1033.0 ^ place5478/A (BUFx2_ASAP7_75t_L)

A BUFx2 that the repair had placed from estimates drove 52 fF of routed
wire: five of ``u_sector2``'s residual outputs, which cross the east arm
to their pins on the south edge, missed by 15 to 90 ps. The stage
therefore gained further passes (``flow/stages/eco_pass.tcl``), each in a
session of its own on the routed result of the pass before and judged by
its extraction. The second pass repaired 86 pins (35 repeaters in 70
nets, 11 resized) and setup by resizing and pin swaps only, and routed in
one round (1,436 violations after the 0th pass, 31 minutes). Its
extraction read setup -107.6 ps at ``res2_data[18]``, again behind BUFx2
repeaters of that pass (37 to 40 fF each). Sign-off on that layout
(``--only ir,electrical,slack``) read:

::

    FAIL  slack        41 of 42 items passed
            fail output_setup/func/SS: -0.10214 ns (at least 0), u_sector2/res_data[18] to res2_data[18]; 5 of 184 endpoints miss, by 0.2276 ns in all
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 14 pins over; worst wire10516/A 0.494 ns (at most 0.32), place5167/A 0.4728 ns (at most 0.32)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.2323 % (at most 2), 15.6 mV at u_sector2 (189.192, 59.4)
            fail drop/VSS: 2.4924 % (at most 2), 17.4 mV at u_sector1 (70.2, 318.6)

The third and last pass leaves design rules alone and repairs setup by
resizing only: a repeater's wire is known only after the router has laid
it, and each repair from estimates had made new long wires. Its first
attempt crashed in the resizer's buffer removal (``UnbufferMove``, signal
11) after taking the worst output from -107.6 to -23.5 ps, so the sizing
passes now skip buffer removal as well. (The second pass ran before that
flag was added; its repair removed no buffer.) Run again, the third pass
resized 63 cells (43 up, 20 to a faster Vt) for an estimated +3.3 ps, and
31 nets were routed again.
Its router finished in one round (287 violations after the 0th pass, 0
after the third, 41 minutes with a partition sign-off run sharing the
machine), and the stage's extraction read setup -2.2 ps at
``res2_data[18]`` (+9.3 ps at every other endpoint) and hold +6.6 ps.

.. list-table::
   :header-rows: 1

   * - ECO pass
     - repair
     - nets routed again
     - setup after (own extraction)
     - hold after
   * - 1 (estimates)
     - 43 repeaters in 79 nets, 25 resized, 8 pin swaps, 1 clone, 13 hold
       buffers
     - 131
     - -90.3 ps
     - +6.6 ps
   * - 2 (extracted)
     - 35 repeaters in 70 nets, 15 resized, 10 pin swaps
     - 93
     - -107.6 ps
     - +6.6 ps
   * - 3 (extracted, resizing only)
     - 63 resized (43 up, 20 to a faster Vt)
     - 31
     - -2.2 ps
     - +6.6 ps

Sign-off on ``massicot_rrs-route-4``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole run in both modes, with ``--record``, took 53 minutes, over
which DRC ran for 3,176 s:

::

    OPEN  electrical   7 of 13 items passed, 159 s
            fail slew/func/SS: 10 pins over; worst wire10516/A 0.494 ns (at most 0.32), place5167/A 0.4728 ns (at most 0.32)
            fail slew/func/TT: 6 pins over; worst wire10516/A 0.4435 ns (at most 0.32), place5167/A 0.418 ns (at most 0.32)
            fail slew/func/FF: 6 pins over; worst wire10516/A 0.4178 ns (at most 0.32), wire10180/A 0.4022 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 160 s
    PASS  clocks       16 of 16 items passed, 701 s
    PASS  power        8 of 8 items passed, 708 s
    OPEN  ir           0 of 2 items passed, 1007 s
            fail drop/VDD: 2.2323 % (at most 2), 15.6 mV at u_sector2 (189.192, 59.4)
            fail drop/VSS: 2.4924 % (at most 2), 17.4 mV at u_sector1 (70.2, 318.6)
    PASS  drc          3 of 3 items passed, 3176 s
    SIGNOFF OPEN massicot_rrs (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +3.1 ps at ``res2_data[18]`` (output, func, SS) and +17.3 ps at
the worst register path, hold +6.6 ps (FF); workload power is 158.1 mW.
The partition's whole run with the new landings gives ``SIGNOFF PASS
rrs_sector`` (26 passed), IR 0.42% and 0.61%.

.. list-table::
   :header-rows: 1

   * - check
     - ``massicot_rrs-eco-2``
     - ``massicot_rrs-route-4``
   * - verdict
     - FAIL (stale slack row); open ir, electrical
     - OPEN; open ir, electrical
   * - setup / hold (worst mode and corner)
     - +16.6 / +4.8 ps
     - +3.1 / +6.6 ps
   * - slew at SS
     - 33 pins, worst 509.5 ps
     - 10 pins, worst 494 ps
   * - IR drop, VDD and VSS
     - 3.30%, 3.58%
     - 2.23%, 2.49%
   * - block skew at SS, TT, FF
     - 93.1, 94.6, 100.3 ps
     - 83.7, 87.2, 92.1 ps (pass)
   * - flat timing (func SS setup, FF hold)
     - +11.4, +0.7 ps (pass)
     - -14.7, +3.5 ps (setup missed)
   * - scan shift, Vt mix (SLVT share), idle power
     - pass, 11.1%, 3.5%
     - pass, 10.8%, 3.5%
   * - DRC, clocks, LVS, routing
     - pass
     - pass


The slew misses and the flat-timing miss have one cause. The worst flat
path runs from the top's ``sts_addr[1]_reg`` into ``u_sector3``'s status
registers through two repeaters of the ECO, and the second drives the
routed wire to the partition:

::

     1   45.1  129.8   31.4  859.8 v wire10450/Y (BUFx3_ASAP7_75t_SL)
     1    9.9   47.5  172.4 1032.2 v wire10507/Y (BUFx3_ASAP7_75t_SL)

Sign-off, which times the partition by its views, reads +17.3 ps at
``u_sector3/sts_addr[1]``; flat timing reads -14.7 ps at
``u_sector3/sts_data[1]_reg/D`` on the same layout. The 32 ps between them
has not been traced. No further pass was run: a pass reroutes every net
of the top (about 30 minutes) and a sign-off run takes an hour.

Flat timing and the partition's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 32 ps is the partition's share of the path. Sign-off times
``u_sector3`` by its SS view, whose setup arc from ``sts_addr[1]`` (fall)
reads:

::

                      -188.0 1056.8   library setup time
                            1056.8   data required time
                            -1039.5   data arrival time
                              17.3   slack (MET)

The partition alone, in OpenROAD with its final database, its SPEF and its
functional constraints (driving cells dropped, source latency zero, the
input launched at 0 with no input slew, as the view is written), reads the
same arc as data from the pin to ``sts_data[1]_reg/D`` less the register's
clock delay plus its setup time:

.. list-table::
   :header-rows: 1

   * - partition alone
     - data
     - clock
     - setup
     - arc
   * - with the constraints' 5% derates
     - 352.8 ps
     - 164.1 ps
     - 24.8 ps
     - 213.5 ps
   * - without derates
     - 335.9 ps
     - 172.7 ps
     - 24.8 ps
     - 188.0 ps (the view's 188.03)

OpenSTA's ``write_timing_model`` sets the constraints' derating factors
aside while it writes a model (``MakeTimingModel::saveSdc`` moves them out
and ``restoreSdc`` back), so every arc of the views is nominal. At the top,
the constraints' cell-delay derates reach the views' delay arcs (clock to
output, input to output) but not their setup and hold arcs, and the part
of each path into a partition went without the on-chip variation that
flat timing, which reads the partition's cells, gives it.

The views stage now recomputes every setup and hold arc with and without
the derates after writing the model (``flow/lib/model_checks.tcl``): for
each rise and fall at each input with a check arc, every path to the
registers of the arc's clock, the data delay from the pin less the clock
delay plus the check (recovery and removal as setup and hold, as the model
writes them). ``flow/lib/model_checks.py`` sets each arc to its derated
figure, and stops where the nominal figure is not the view's own within
0.5 ps, or where an arc has no path. On ``rrs_sector-route-4``, 1,182 of
the 1,184 arcs at each corner have both figures and every nominal figure
equals the view's; the two hold arcs from ``scan_en`` to ``lnk_clk`` keep
theirs, since the partition's constraints make paths from ``core_clk`` to
``lnk_clk`` false for hold, and the library's header and the stage's log
list them. With a view whose first setup value had been raised by 1 ps,
the script stopped: ``sts_addr[1] setup rise to core_clk: the table's
nominal 180.88 ps is not the view's 181.88 ps``.

.. list-table:: Check arcs of ``rrs_sector-route-4``'s views, derated less nominal
   :header-rows: 1

   * - corner
     - setup arcs (594)
     - hold arcs (588)
   * - SS
     - +6.4 to +30.7 ps, mean +12.8
     - +8.6 to +16.6 ps, mean +12.5
   * - TT
     - +4.8 to +23.2 ps, mean +9.5
     - +6.3 to +12.4 ps, mean +9.2
   * - FF
     - +3.9 to +20.1 ps, mean +7.6
     - +5.0 to +9.9 ps, mean +7.3

The partition's LEF and latency file come out unchanged. Timed again with
the new views in OpenSTA, as sign-off times it (its libraries, database,
SPEF and constraints), ``massicot_rrs-route-4`` reads setup -8.1 ps at
``u_sector3/sts_addr[1]`` (func, SS; flat -14.7 ps) and hold +2.8 ps at FF
(flat +3.5 ps). The 6.6 ps left between the two at SS stands in the
views' form: a scalar arc, taken with no slew at the input pin and an
ideal edge at the clock pin, while the top drives ``sts_addr[1]`` with
49.9 ps and ``core_clk`` with 28.7 ps. The views change every top stage
from scan insertion on, so the top was built again from its netlist
against them (``massicot_rrs-route-5``).

``massicot_rrs-route-5``
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` at commit ``026031a`` ran the partition's sign-off and
scan shift beside the top's layout (``SIGNOFF PASS rrs_sector``, the same
figures as before; 4 chains pass) and built the top again from scan
insertion on, with ``massicot_rrs-route-4``'s floorplan and scripts,
against the new views. The ECO stage ran its three passes in one go for
the first time.

.. list-table::
   :header-rows: 1

   * - stage
     - ``massicot_rrs-route-4``
     - ``massicot_rrs-route-5``
   * - placement, ``core_clk`` setup
     - +79.2 ps
     - +64.1 ps
   * - tree and repair, setup / hold
     - +47.8 / +13.5 ps
     - +29.8 / +13.7 ps (3,515 hold buffers; 22,506 cells)
   * - global route after repair, overflow
     - -11.8 ps, 2 (M6)
     - -8.4 ps, 0
   * - detailed route
     - 49 minutes, 0 violations
     - 48 minutes, 0 violations
   * - ECO before its first pass (own extraction)
     - -86.1 ps, hold -9.0 ps, 111 misses
     - -95.0 ps, hold -8.2 ps, 105 misses
   * - after pass 1 (estimates)
     - -90.3 ps
     - -50.4 ps (routed in round 3, after two stops on DRT-1231)
   * - after pass 2 (extracted)
     - -107.6 ps
     - -75.0 ps
   * - after pass 3 (resizing only)
     - -2.2 ps
     - -0.1 ps at ``core_clk`` (53 cells resized, 1 hold buffer)
   * - ECO stage
     - three sessions, about 110 minutes
     - one stage run, 150 minutes

The flow's "all groups" figure after the ECO, -50.8 ps, is a reset path
(``lnk_rst_n3`` to ``ring_epoch[3]_reg/D``): the flow's constraints give
the resets an input delay at the registers' mean clock arrival, which the
reset bounds' ``-ignore_clock_latency`` leaves in, so the flow reads them
about 550 ps late where sign-off, with no input delay on the resets,
passes them. The repair works on those paths as well.

Sign-off (whole run with ``--record``, 12 threads):

::

    OPEN  electrical   7 of 13 items passed, 153 s
            fail slew/func/SS: 19 pins over; worst wire10851/A 0.6738 ns (at most 0.32), wire6686/A 0.5564 ns (at most 0.32)
            fail slew/func/TT: 13 pins over; worst wire10851/A 0.616 ns (at most 0.32), wire6686/A 0.5106 ns (at most 0.32)
            fail slew/func/FF: 11 pins over; worst wire10851/A 0.585 ns (at most 0.32), wire6686/A 0.4876 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed, 155 s
            fail output_setup/func/SS: -0.008327 ns (at least 0), u_sector2/res_data[28] to res2_data[28]; 1 of 184 endpoints miss, by 0.008327 ns in all
    OPEN  ir           0 of 2 items passed, 783 s
            fail drop/VDD: 2.2323 % (at most 2), 15.6 mV at u_sector2 (189.192, 59.4)
            fail drop/VSS: 2.4926 % (at most 2), 17.4 mV at u_sector1 (70.2, 318.6)

    PASS  drc          3 of 3 items passed, 2323 s
    SIGNOFF FAIL massicot_rrs (not signed off): 26 passed; failed: slack; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Hold is +5.5 ps at FF in both modes and workload power 158.1 mW. The
setup miss is at the same residual outputs of ``u_sector2`` that bound
every ECO pass; the run read ``signoff/pending`` before its slack row was
added. The whole target took 5 hours 10 minutes: the top's layout 4 hours
15 minutes (102 minutes to routing, 150 for the ECO stage), its sign-off
run 50 minutes, the own checks 15, with the partition's run (24 minutes)
and scan shift beside the layout.

The project's own checks, run by the same target on the same databases:

.. list-table::
   :header-rows: 1

   * - check
     - ``massicot_rrs-route-4``
     - ``massicot_rrs-route-5``
   * - flat timing, func SS setup / FF hold
     - -14.7 / +3.5 ps (setup missed)
     - -27.7 ps on 55 endpoints / +4.8 ps (setup missed)
   * - clock tree, block skew SS / TT / FF
     - 83.7 / 87.2 / 92.1 ps
     - 63.4 / 69.3 / 75.6 ps
   * - insertion, worst
     - 575.6 ps
     - 556.8 ps
   * - scan shift (18 chains), Vt mix (SLVT), idle power
     - pass, 10.8%, 3.5%
     - pass, 10.8%, 3.5%

The worst flat path runs from ``cfg_valid_reg`` into ``u_sector3``
behind an ECO repeater:

::

     1   55.4  205.8   39.9  793.1 ^ wire10847/Y (BUFx3_ASAP7_75t_SL)
     2    1.4   28.7  220.0 1013.1 ^ u_sector3/input70/Y (BUFx2_ASAP7_75t_L)
                             -27.7   slack (VIOLATED)

The views' check arcs now carry the derates, but they are scalar and
taken with no slew at the input pin, so a pin that an ECO repeater drives
through a long wire at a slew of hundreds of picoseconds reads better
through the views than flat. The slew misses, the flat miss and the setup
miss have that one cause: repeaters placed from estimates that then drive
long routed wires. What remains to try is margin on the residual, status
and configuration paths before routing, and a repair that upsizes those
repeaters on the routed database; neither was run.


The upsizing stage on ``massicot_rrs-route-5``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new stage between the ECO and the final database
(``flow/stages/upsize.tcl``, with the top's settings in
``flow/massicot_rrs/upsize.tcl``) works on the routed database from an
extraction of its own. It swaps the driver of each net whose slew at a
load is over 200 ps for the smallest stronger buffer or inverter of its
family and threshold voltage that brings the net and the net into its
input under 200 ps, and keeps a swap only where it takes a tenth off the
net's slew; it then mends setup to 20 ps by resizing alone (sign-off read
``res2_data[28]`` 8.2 ps worse than the flow's extraction on
``massicot_rrs-route-5``) and hold at FF to 5 ps, legalizes the changed
cells with every other cell held, and routes their nets again. It adds no
repeater, since a new net would have no routed wire to judge it by.

On ``massicot_rrs-route-5``'s ECO database, 138 nets were over 200 ps in
the flow's extraction. 53 drivers were swapped (``wire10852``, the driver
of ``wire10851/A``, from BUFx2 to BUFx24: 673.8 to 520.0 ps in the flow's
reading). 50 more were left, since even BUFx24 took less than a tenth off:
there the wire sets the slew. The resizing took setup from 10.9 to 17.0 ps
(reset paths aside, as in the ECO stage). 21 nets driven by ports and 3 by the
partitions cannot be swapped.

Attempt 1 (``massicot_rrs-upsize-1``), the swaps alone (the scripts of commit ``3f2c80d`` with the
setup margin of 20 ps that ``2edbe7d`` commits): 122 nets routed again in one round of
detailed routing, and the whole stage took about 50 minutes. Sign-off's
timing and electrical classes (the run was stopped before DRC and IR):

::

    OPEN  electrical   7 of 13 items passed, 139 s
            fail slew/func/SS: 7 pins over; worst wire10864/A 0.45 ns (at most 0.32), place4825/A 0.4402 ns (at most 0.32)
    OPEN  slack        41 of 42 items passed, 142 s
            fail output_setup/func/SS: -0.037058 ns (at least 0), u_sector2/res_data[30] to res2_data[30]; 2 of 184 endpoints miss, by 0.07301 ns in all

The slew misses fell from 19 pins (worst 673.8 ps) to 7 (450 ps), but the
residual outputs of ``u_sector2`` lost about 30 ps: the router took the
rerouted net ``net10804`` (``wire10805`` to ``wire10864``, on
``res2_data[30]``'s path) along 126 um of M2 and 86 um of M3 with no
upper layer at all, 217 ps of wire delay, where before it had used M6 and
M7.

The cause lies in the partition's abstract. It obstructs M1 to M5 over
the partition's core only: strips about 1 um wide along its south, north
and east edges stay open on every layer, and the partition has no pin in
them (its signal pins are all on the west edge, on M4). The router uses
them as channels. On the top after attempt 1, 449 nets had M2 to M5 wire
in those strips, and 206 of them ran more than 5 um wholly inside one,
7.6 mm in all (M2 2.8 mm,
M3 1.2 mm, M4 2.4 mm, M5 1.1 mm); the longest slow nets ran 200 to 380 um
for a crossing of 125 um.

Attempt 2 (``massicot_rrs-upsize-2``; the scripts of ``2edbe7d``, with the global router started
incrementally before the swaps as the next commit has it: without that,
this build's resizer stopped with a segmentation fault in
``grt::GlobalRouter::addDirtyNet`` at its first resize) added 48 routing
blockages, M2 to M5 in
the three open strips of each partition (the top's south-edge pins are on
M7, so no strip was kept open for a pin), and routed again every net with
wire inside them, 534 nets with the swapped ones. The global router ran
again over the whole level (14 minutes, 7 overflows left on M6), since its
incremental mode reroutes only nets whose pins moved; detailed routing
ended with 4 spacing violations against the new blockages at the
partitions' lowest west-edge pins, which are not shapes of the layout.
The flow's extraction after the stage:

.. list-table::
   :header-rows: 1

   * - reading (flow's extraction, SS)
     - ``massicot_rrs-route-5``
     - attempt 1
     - attempt 2
   * - ``core_clk`` setup
     - -0.1 ps (``res2_data[28]``)
     - -28.6 ps (``res2_data[30]``)
     - -109.2 ps (``res3_data[14]``)
   * - hold, FF
     - +5.5 ps
     - +5.4 ps
     - -6.8 ps
   * - sign-off setup / slew pins at SS
     - -8.3 ps / 19, worst 673.8 ps
     - -37.1 ps / 7, worst 450 ps
     - not run

The blocked strips were the only way to the top's south-edge pins under
``u_sector2`` and ``u_sector3``: ``output750`` now reaches
``res3_data[14]`` through 73.5 fF at 824.6 ps of slew, 246.6 ps of wire.
The floorplan stands those pins under the partitions, where no cell can
be placed, so their nets must run along the strip or come down over the
partition on M7 between the grid's M5-to-M8 stacks.

A third variant was written and only planned, not routed: swap no driver
on a path with less than 50 ps of setup slack and let the repair resize no
cell on a net over 50 um. It leaves ``res2_data[28]`` at -0.1 ps in the
flow's reading (its driver ``wire10857`` drives a 195 um net), so it
could not have closed the slack miss, and it was not run. In its
planning run the timer's ``worst_slack`` read -217.6 ps after the swaps
while ``report_checks -slack_max -100`` found no path; that difference
was not traced, so the stage's own line after the swaps (FLW-955) is not
to be trusted without a path report.

The stage is kept but switched off for the top
(``set upsize_enabled 0`` in ``flow/massicot_rrs/upsize.tcl``), so the
final database is again the ECO stage's, and ``massicot_rrs-route-5``'s
sign-off and own checks stand. What the two runs show for the next build
of the top: the residual and status nets that cross a partition must not
be left to an ECO's reroute. The strips are closed from the floorplan on
(routing blockages in the top's floorplan, or an abstract that obstructs
the partition's whole outline), and the south-edge pins move out from
under the partitions into the channels, or the east arm's pins to the
arm's east edge, so that no pin net needs the strip; then the first
detailed route, not an ECO, routes these nets over the partitions on M6
and M7.

With the stage switched off, ``make finish-massicot_rrs`` wrote the final
database again from the ECO stage's: its netlist is byte for byte the
one that ``make handoff`` took from ``massicot_rrs-route-5``, and
KLayout's layout comparison of the two GDS files found them identical
(they differ only in the files' time stamps), so that run's sign-off and
own checks stand for it.

Closing the strips from the floorplan (``massicot_rrs-strips-trial``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before any route, the strips carry wire already: the extraction of
``massicot_rrs-route-5``'s routed database, before the ECO, has 5.5 mm of
M2 to M5 in them, with setup -19.3 ps at ``res2_data`` and 8 pins over
320 ps (the resets set aside). To see whether the first route does
better without them, the top was built again in a separate work tree and
build folder from the floorplan on, with the patch below (routing
blockages over each partition's open strips on M2 to M5, the south and
north ones starting 1 um in from the west edge, clear of the partition's
end pins) and every other file as at commit ``aa026f6``. It was judged at
global route and stopped there; the patch is not in the flow.

Placement and the tree came out the same as ``massicot_rrs-route-5``'s
(placement +64.1 ps, the tree's timing report identical). Global routing:

.. list-table::
   :header-rows: 1

   * - global route
     - ``massicot_rrs-route-5``
     - strips closed
   * - M6 demand, overflow
     - 107,336, 0
     - 125,026, 116 (all 116 gcells over ``u_sector2``)
   * - ``core_clk`` setup before repair
     - -8.4 ps
     - -243.1 ps (55 endpoints)

With the strips closed, the east arm's traffic that crosses ``u_sector2``
has only M6 for its horizontal runs over the partition, which the grid's
M5-to-M8 stacks under the M8 straps also occupy, and M6 overflows there.
The stacks are not the whole cause: on ``massicot_rrs-route-5``'s final
DEF their 756 M6 landings over ``u_sector2`` cover 21.0 um of its
118.8 um height (18%, without their spacing halo). The same DEF has 316
nets of the south arm with terminals both west and east of ``u_sector2``:
77 on ``u_sector3``'s pins and 239 between repeaters on either side. Why
the global router finds M6 over ``u_sector2`` full for about 316
horizontal crossings, where the landings leave most of its tracks, was
not traced (its per-gcell capacity over the partition, with the 0.2
adjustment on M6, is the first thing to read). Closing the strips alone is therefore no fix; the
next floorplan has to lower that traffic (fewer nets of ``u_sector3`` and
of the south-edge pins routed across ``u_sector2``, for instance by
moving pins from under ``u_sector2`` into the channels or by changing
which sector's pins lie where) or leave more M6 free over the partitions
(fewer stacks), and be judged at global route the same way.

The patch to ``flow/massicot_rrs/floorplan.tcl`` (inserted before its
ties section):

::

    diff --git a/flow/massicot_rrs/floorplan.tcl b/flow/massicot_rrs/floorplan.tcl
    index 9dc7e69..5f00285 100644
    --- a/flow/massicot_rrs/floorplan.tcl
    +++ b/flow/massicot_rrs/floorplan.tcl
    @@ -292,6 +292,65 @@ foreach inst_name $east_arm {
       }
     }
     
    +# PARTITION EDGE STRIPS
    +# The partition's abstract obstructs M1 to M5 over its core only, and
    +# strips about 1 um wide along its south, north and east edges, where it
    +# has no pin, stay open. Routed by an ECO, nets ran along them on M2 to M5
    +# (massicot_rrs-upsize-1: 206 nets, 7.6 mm), so they are closed here, before
    +# anything is routed.
    +foreach inst [$block getInsts] {
    +  set master [$inst getMaster]
    +  if {[$master getName] ne $partition_cell} {
    +    continue
    +  }
    +  if {[$inst getOrient] ne "R0"} {
    +    utl::error FLW 520 "[$inst getName] is placed [$inst getOrient]; the strips assume R0"
    +  }
    +  lassign [$inst getOrigin] ox oy
    +  set width [$master getWidth]
    +  set height [$master getHeight]
    +  foreach layer_name {M2 M3 M4 M5} {
    +    set layer [$tech findLayer $layer_name]
    +    set obs {}
    +    foreach box [$master getObstructions] {
    +      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
    +        if {$obs eq {}} {
    +          set obs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    +        } else {
    +          lassign $obs a b c d
    +          set obs [list [expr {min($a, [$box xMin])}] [expr {min($b, [$box yMin])}] \
    +            [expr {max($c, [$box xMax])}] [expr {max($d, [$box yMax])}]]
    +        }
    +      }
    +    }
    +    if {$obs eq {}} {
    +      utl::error FLW 521 "$partition_cell has no obstruction on $layer_name"
    +    }
    +    lassign $obs x1 y1 x2 y2
    +    if {$x1 > 0} {
    +      utl::error FLW 522 "$partition_cell's $layer_name obstruction leaves its west edge open, where its pins are"
    +    }
    +    # The south and north strips start 1 um in from the west edge, clear of
    +    # the partition's lowest and highest pins there.
    +    set west [dbu 1.0]
    +    set strips {}
    +    if {$y1 > 0} {
    +      lappend strips [list $west 0 $width $y1]
    +    }
    +    if {$y2 < $height} {
    +      lappend strips [list $west $y2 $width $height]
    +    }
    +    if {$x2 < $width} {
    +      lappend strips [list $x2 $y1 $width $y2]
    +    }
    +    foreach strip $strips {
    +      lassign $strip sx1 sy1 sx2 sy2
    +      odb::dbObstruction_create $block $layer [expr {$ox + $sx1}] [expr {$oy + $sy1}] \
    +        [expr {$ox + $sx2}] [expr {$oy + $sy2}]
    +    }
    +  }
    +}
    +
     # TIES
     repair_tie_fanout -separation 5 [get_lib_pins TIELOx1_ASAP7_75t_$::env(MAIN_VT)/L]
     repair_tie_fanout -separation 5 [get_lib_pins TIEHIx1_ASAP7_75t_$::env(MAIN_VT)/H]

Pins in the channel mouths (``massicot_rrs-route-6``)
------------------------------------------------------

The strips trial showed that the east arm's own traffic over its
partitions, not the strips, is what needs to go: the south-edge pins under
``u_sector2`` and ``u_sector3`` put every link and residual net of those
sectors across its own partition, on M6 or along the open strips. The
partition's pins all face the channel west of it, and at ASAP7's pitches
that channel's 10.8 um mouth on the south edge holds a sector's 165 pins:
between 0.54 um clearances from either side, 136 M3 sites two tracks apart
and 76 M7 sites two tracks apart. The floorplan (``flow/massicot_rrs/
floorplan.tcl``, section PINS) now puts two of every three of them on M3
and the rest on M7, evenly over the mouth, the highest partition pin
westmost, so that a net runs west from its partition pin and then south
down the channel without crossing another's run; ``lnk_clk2`` and
``lnk_clk3`` land on M7 at the mouth's east end. No east-arm pin lies
under a partition. The strips are closed as in the strips trial, now in
the flow (section PARTITION EDGE STRIPS). Every other script is as at
commit ``a1129dd``; the floorplan check passes (788 pins).

Judged at global route, at 14 threads as every top run:

.. list-table::
   :header-rows: 1

   * - 
     - ``massicot_rrs-route-5``
     - ``massicot_rrs-route-6``
   * - ``core_clk`` after placement
     - +64.1 ps
     - +117.9 ps
   * - after the tree
     - +29.8 ps, hold +13.7 ps
     - +33.0 ps, hold +12.2 ps
   * - hold buffers placed by the tree stage
     - 3,515 (22,506 cells)
     - 4,259 (23,208 cells)
   * - global route: overflow, wire length
     - 0, 414,360 um
     - 0, 361,117 um
   * - M6 and M7 demand
     - 107,336 and 94,948
     - 82,105 and 45,239
   * - ``core_clk`` at global route, before and after its repair
     - -8.4 ps, -8.4 ps
     - +54.6 ps, +34.4 ps

The stages to global route took 34 minutes (59 on ``-route-5``). The 744
more hold buffers are the price of the shorter link and residual nets,
whose wires no longer delay the link inputs into the partitions; their
breakdown is read on the routed database.

Routing, the ECO and sign-off of ``massicot_rrs-route-6``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing ended with no violation (7,734 after the first pass, 0
after the seventh) in 36 minutes. The ECO stage ran its three passes in
103 minutes (150 on ``-route-5``), each timed from an extraction of its
own:

.. list-table::
   :header-rows: 1

   * - ECO stage, own extraction
     - ``core_clk`` setup
     - hold
     - slew and capacitance misses
     - nets routed again
   * - after routing
     - +34.8 ps
     - -2.4 ps
     - 17
     - 216
   * - after pass 1
     - -21.2 ps (``u_sector3/ring_epoch``)
     - +5.0 ps
     - 29
     - 129
   * - after pass 2
     - -26.9 ps (``u_sector3/cfg_addr[1]``)
     - +5.1 ps
     - 4
     - 27 (resizing only)
   * - after pass 3
     - +11.0 ps
     - +5.1 ps
     - 
     - 

The flow's worst setup figure in each of these extractions is lower
(-75.5, -80.4, -39.1 and -14.5 ps): paths from ``core_rst_n`` through the
reset synchronizers' test bypass, which only the flow sees, since it
leaves ``test_mode`` free. Because of them every pass finds something to
repair and all three passes run.

The whole sign-off run on the final database (``signoff run
signoff/massicot_rrs.toml -j 12 --record``, 43 minutes):

.. list-table::
   :header-rows: 1

   * - sign-off
     - ``massicot_rrs-route-5``
     - ``massicot_rrs-route-6``
   * - setup (func, SS)
     - -8.3 ps at ``res2_data[28]``
     - +11.0 ps, ``cfg_addr[1]_reg`` to ``u_sector3/cfg_addr[1]``
   * - output setup (func, SS)
     - -8.3 ps
     - +142.6 ps
   * - hold (func, FF)
     - +5.5 ps
     - +5.1 ps, ring 2's macro ``wdata_in[56]``
   * - slew over 320 ps
     - 19 pins, worst 673.8 ps
     - 1 pin, ``place4694/A`` 347.8 ps at SS
   * - static IR drop
     - 2.23% VDD, 2.49% VSS
     - 2.23% VDD, 2.49% VSS (same grid)
   * - wire length, cell area
     - 362.8 mm, 2,978.8 um2
     - 316.0 mm, 2,974.3 um2
   * - power (workload)
     - 158.1 mW
     - 157.9 mW
   * - DRC, LVS, routing, clocks
     - pass
     - pass
   * - verdict
     - FAIL (slack; open: ir, electrical)
     - FAIL (slack; open: ir, electrical)

Its verdict failed on the ``slack`` row of ``signoff/pending`` alone,
under which nothing failed any more; the row is removed, and the
``electrical`` row now gives the one pin left. A second whole run on the
same databases with that list (``--out build/signoff/massicot_rrs-run2``,
without ``--record``, 57 minutes beside the own checks and a CI run)
ended ``SIGNOFF OPEN massicot_rrs`` (28 passed, ``record`` among them;
open: ir, electrical), with the same figures. That pin ends a 319 um net
from a BUFx12f in the channel west of ``u_sector2`` across that
partition into ``u_sector3``'s channel, routed with 120 um of M6, 104 um
of M7 and 85 um of M3 for a span of 155 um. The crossing nets of
``u_sector3`` spread evenly over the whole height of ``u_sector2`` on M6
(263 of them at its middle, 8 to 20 in every 6 um band of 93 tracks),
so M6 is not full there; why the router sends some of them up and down
on M7 and M3 instead of straight along M6 was not traced. The ECO's third
pass only resizes, so the detour that its second pass's routing made on
this net stayed.

The hold buffers of the final database by the endpoints they serve
(``flow/check/hold_buffers.tcl``): 2,694 before partition pins, 1,012
before scan inputs, 352 before other registers, 236 before ring macro
pins and 58 before both registers and scan inputs or macros, 4,352 in
all (3,515 after the tree on ``-route-5``). The 588 more before partition
pins than on ``-route-5`` come with the link nets' shorter wires.

The project's own checks on the same databases (``make`` of each, with
the partition's sign-off run of ``rrs_sector-route-4``): the clock tree
passes (block skew 58.4, 63.3 and 73.2 ps at SS, TT and FF; insertion
494.4 to 552.8 ps at SS; ``lnk_clk`` at most 163.3 ps with 10.4 ps of
skew), scan shift passes through all 18 chains (30,385 flops), Vt mix
passes (10.4% SLVT at the top), idle power passes (3.5%, 11.25 of
324.17 mW), and the floorplan figures pass. Flat timing fails in ``func``
at SS: -30.0 ps on 27 endpoints inside ``u_sector3``
(``g_slot[0].u_slot.cfg_gain[*]``), all behind the net from ``wire11216``
(BUFx4f, 52.6 fF) to ``u_sector3/cfg_addr[1]``, routed over 339 um (120
um of M6, 174 um of M7, 27 um of M3, 13 um of M4) for a span of 134 um;
inside the partition the first buffer after the pin takes 251.6 ps. Hold
passes (+5.0 ps at FF), and ``shift`` passes at both corners.
