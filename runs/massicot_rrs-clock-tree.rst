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

A trunk of the flow's own (``massicot_rrs-cts-6``)
--------------------------------------------------

From this run the top was placed on the partition's views written with
``test_mode`` held low (their ``core_rst_n`` setup arc went from +288 to
-165 ps at SS), and the mirrored ring macros stand on their pins' M4
tracks. ``core_clk`` now runs from a root buffer beside the port to the
corner square's centre, where the trunk feeds the register branch, the two
ring pairs' gates and an SLVT spine of repeaters (one every 90 um or less)
to each partition's gate. The tree builder makes only the trees below the
register branch, the pairs' gates and ``hclk``, without balancing, and each
branch is then padded at its head to the latest branch's mean latency, a
partition's counted with its own 183.8 ps from its views. The enable flops
are on the register branch. The padding pass logged, in ps at SS:

::

    [INFO FLW-0815] branch sector3 before padding: 488.8 ps, target 488.8 ps
    [INFO FLW-0815] branch pair1 before padding: 358.2 ps, target 488.8 ps
    [INFO FLW-0815] branch registers before padding: 330.5 ps, target 488.8 ps
    [INFO FLW-0817] branch sector1 after padding: 525.4 ps
    [INFO FLW-0817] branch registers after padding: 519.1 ps
    [INFO FLW-0818] 33 pad buffers

Read on its database at SS (placement parasitics, clock wires at M5), the
top's flops and macro pins reached 474 ps at the tenth percentile, 562 at
the ninetieth and 654 ps at the worst, on ring 3's sample registers. The
ring pairs' single-fold gates at the root drove up to 65 um of wire to
their trees (68 to 108 ps, slews to 240 ps), and the builder put the ring
macros' clock pins (25 fF each) on one high branch that drove about 100 um
with 466 ps of slew at its loads. Hold repair found 2,296 endpoints (worst
-177 ps, at ring 2's write address) and inserted 5,010 buffers.

Gates at their sinks, macros on buffers (``-7`` and ``-8``)
-----------------------------------------------------------

Run 7 placed each ring pair's gate at the centre of its sinks with a spine
of its own, made all six gates ICGx4, and hung the macros' clock pins on the
nearest flop's leaf after the tree; four macro pins on one leaf then broke
the clock slew limit (372 ps). Run 8 gives each macro a buffer of its own,
fed from the input of the nearest flop's leaf buffer, and pads to one
target. Run 7 went on to global routing and was stopped in its detailed
routing once run 8 had shown the better tree.

.. list-table::
   :header-rows: 1

   * - figure (after the tree and repair)
     - ``-5``
     - ``-6``
     - ``-7``
     - ``-8``
   * - core_clk setup WNS (ps)
     - -129.5
     - +87.9
     - +113.1
     - +113.1
   * - all groups setup WNS (ps), the reset bounds included
     - -179.6
     - -11.7
     - -6.0
     - -6.0
   * - core_clk hold WHS (ps)
     - -66.7
     - +10.4
     - +11.6
     - +11.6
   * - hold endpoints before repair, worst (ps)
     - 
     - 2,296, -177
     - 2,323, -117
     - 2,175, -58
   * - hold buffers
     - 4,940
     - 5,010
     - 5,314
     - 4,393
   * - top flops and macros at SS, 10th / 90th percentile / worst (ps)
     - up to 773
     - 474 / 562 / 654
     - 448 / 507 / 588
     - 448 / 506 / 561
   * - partition pins at SS (ps), plus 183.8 inside
     - about 300
     - 312 to 341
     - 284 to 293
     - 279 to 292
   * - cells
     - 23,350
     - 23,330
     - 23,634
     - 22,717

Gates back at the root, one target for every branch (``-9`` to ``-11``)
-----------------------------------------------------------------------

The revised plan puts every regional gate back near the root. Each
partition's gate now stands beside the root with its enable flop and drives
its own spine of SLVT repeaters to the partition's ``core_clk`` pin, so the
spine stops with the sector. Each ring macro's clock pins hang on a buffer
fed from the pair's gate, and that buffer heads a branch of its own. Every
branch (four spines, the register branch, two pair branches, four macro
branches) is padded at its head to the latest branch's mean latency at SS.
The trees are built to 55 ps of slew at SS in clusters of 12 within 30 um.
These runs are on the new floorplan (10.8 um mesh, south pins on M7) with
the partition's views of ``rrs_sector-route-4``.

Trials on the placed top of ``massicot_rrs-route-2`` found two causes of
the clock slew that sign-off had read there (up to 171 ps at TT):

- The builder's H-tree spans each tree's whole sink region. Ring pair B's
  registers reach from the corner square's east side to the west channel,
  and a leaf buffer stood at x = 10 um driving 11 flops at x = 112 um: 31 fF,
  52 ps of wire delay and 178 ps of slew at SS. Every tree buffer now moves
  to the centre of its loads, leaves first.
- At a 90 um spine step one repeater drove a partition's pin with 83 ps of
  slew at FF; the step is now 45 um, with a last repeater 4 um from the pin.

Run 9 padded in rounds to a target taken afresh each round, and every
branch ran up to 696 to 757 ps; it was stopped. A trial that added several
pads a round to a fixed target left the branch means 42 ps apart. Run 10
pads one buffer at a time to the first target, as before.

Runs 10 and 11 after the tree and repair, placement parasitics, clock
wires at M5, ``func`` with sign-off's case analysis, one corner loaded at a
time (scripts of our own under ``build/lead``, not committed):

.. list-table::
   :header-rows: 1

   * - figure
     - ``-10`` SS
     - ``-11`` SS
     - ``-11`` TT
     - ``-11`` FF
   * - top registers (1,506), min / max / mean (ps)
     - 483.9 / 543.0 / 521.3
     - 483.9 / 543.0 / 521.4
     - 364.2 / 408.2 / 390.7
     - 293.3 / 329.4 / 313.8
   * - ring 0 to 3 registers (229 each), min / max (ps)
     - 495.5 / 548.8
     - 510.6 / 549.0
     - 383.9 / 413.5
     - 309.8 / 336.6
   * - ring macro clock pins (8), min / max (ps)
     - not read
     - 544.9 / 554.8
     - 410.2 / 419.5
     - 331.3 / 341.1
   * - partition ``core_clk`` pins (ps)
     - 315.7 to 332.5
     - 332.9 to 355.0
     - 262.4 to 282.5
     - 219.9 to 246.3
   * - slew at the partition pins (ps)
     - 40.9 to 211.5
     - 16.6 to 23.2
     - 12.3 to 17.9
     - 11.1 to 17.3
   * - worst clock slew at a top register or macro (ps)
     - 42.6
     - 49.9 (ring 3's macro)
     - 35.7
     - 28.2
   * - worst enable-path slack, setup / hold (ps)
     - +249.4 / +253.5
     - +249.4 / +253.3
     - +438.3 / +171.8
     - +545.0 / +122.3
   * - core_clk setup WNS / hold WHS, flow (ps)
     - +42.6 / +14.2
     - +61.8 / +14.4
     - 
     - 
   * - hold buffers / cells
     - 3,145 / 21,365
     - 3,382 / 21,615
     - 
     - 

Branch means after padding at SS were 500.0 to 524.8 ps in run 10 (54 pad
buffers) and 517.2 to 553.2 ps in run 11 (60), where the ring macros'
branches overshot by one pad. With the partition's own latency (170.2 to
196.0 ps at SS in its views) run 11's partition flops lie at about 503 to
551 ps, so the block spans about 484 to 555 ps at SS: 71 ps against 100,
and under 590 ps. In ``shift`` (10 ns) run 11's enable paths have +9,308 ps
of setup slack at SS and +122.3 ps of hold slack at FF.

Run 10 left ``u_sector3``'s pin at 211 ps of slew: a leg of a single point
made no repeater, so the last repeater in the west channel drove the pin
across ``u_sector2``. The spine script now places that repeater (run 11).

Hold buffers
------------

``flow/check/hold_buffers.tcl`` sorts hold buffers by the endpoints that
they delay:

.. list-table::
   :header-rows: 1

   * - endpoint kind
     - trial, route-2 placement
     - ``-10``
     - ``-11``
   * - partition pins
     - 1,868
     - 1,864
     - 1,864
   * - scan inputs (shift paths)
     - 2,100
     - 1,026
     - 1,021
   * - other register pins
     - 130
     - 131
     - 211
   * - ring macro pins
     - 82
     - 95
     - 233
   * - register and scan inputs together
     - 57
     - 29
     - 51
   * - register and ring macro pins together
     - 1
     - 0
     - 2
   * - total
     - 4,238
     - 3,145
     - 3,382

The tighter register tree halved the shift-path buffers. In run 11 the
ring macros' branches ended one pad late (545 to 555 ps against ring
registers at 511 to 549 ps), and the macro-pin buffers rose from 95 to
233. Of the partition
pins, 1,134 buffers are on ``lnk_rx_data`` and 704 on ``lnk_tx_data``. The
top's link port budgets count from the mean clock arrival at the link
clock's registers, which at the top are the partitions' ``lnk_clk`` pins,
while the flops behind those pins clock 100 ps or more later inside the
partition. The minimum input delay of 0 at the port therefore leaves the
data that much early, and the flow pads every link bit by about three
buffers. That is a misalignment between the two levels' references, not in
the top's tree; it is still open.

The tree of ``massicot_rrs-route-4``
------------------------------------

The floorplan run with the 5.4 um mesh rebuilt the tree with the same
script. Before padding the branches stood at 219.6 ps (rings 2 and 3's
macros) to 517.1 ps (``sector1``'s spine, 8 repeaters), and after padding
at 516.5 to 541.5 ps at SS (placement parasitics). The ECO's first pass
turned ``u_sector3``'s five padding buffers to SLVT as on
``massicot_rrs-eco-2``. ``make clock-tree`` on the sign-off run of the
routed top, ``func``, one corner a session:

.. list-table::
   :header-rows: 1

   * - region (``core_clk``), min / max (ps)
     - SS
     - TT
     - FF
   * - ``u_sector0``
     - 508.0 / 533.9
     - 395.2 / 414.9
     - 331.3 / 348.2
   * - ``u_sector1``
     - 518.0 / 543.9
     - 409.9 / 429.7
     - 350.4 / 367.3
   * - ``u_sector2``
     - 511.4 / 537.3
     - 390.4 / 410.2
     - 320.6 / 337.5
   * - ``u_sector3``
     - 549.8 / 575.6
     - 438.7 / 458.4
     - 377.1 / 394.0
   * - top registers
     - 492.0 / 556.5
     - 371.2 / 416.5
     - 301.9 / 334.7
   * - ring macros
     - 506.7 / 532.7
     - 383.0 / 400.3
     - 311.5 / 322.9
   * - block skew (target under 100)
     - 83.7
     - 87.2
     - 92.1
   * - skew within a partition (under 80)
     - 25.9
     - 19.8
     - 16.9

Every region passes at every corner, and insertion stays under 590 ps
(575.6 ps at ``u_sector3``). ``lnk_clk`` reaches at most 171.9 ps with
10.4 ps of skew. The block's spread at FF fell from 100.3 to 92.1 ps,
because the top's registers now start later (301.9 ps at FF against 288.4
on ``massicot_rrs-eco-2``); ``u_sector3`` still sets the late end.
