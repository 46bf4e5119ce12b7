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
