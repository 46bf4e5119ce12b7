Top power grid: IR drop and grid DRC
====================================

The routed top of ``massicot_rrs-route-2`` failed sign-off's ``ir`` at
10.6% on VDD and 9.1% on VSS against 2%, fed at one point a bump, and its
``drc`` on two rules in the grid's via stacks. This record finds where the
drop was taken, states the fixes that went into the floorplan, and gives
the figures of the new grid on that same routed database, then sign-off's
own figures on ``massicot_rrs-route-3``, which was routed with it.

Method
------

Sign-off writes the script of its IR run (``ir/VDD.tcl``): it sets each
layer's resistance, each instance's power from the workload, and the feed
points, and runs ``analyze_power_grid``. We ran copies of that script on
the same routed database:

- with the resistance of one group of layers set to 0.1 mOhm, to see how
  much of the drop each group takes;
- with the grid ripped up and rebuilt by a trial of the new floorplan
  commands, and the feed points made pads (20 um squares on a 50 um grid
  per rail, fed along the M9 straps under them).

These runs are ours, not sign-off's, and the second kind is a rebuilt grid
on a database that was routed with the old one, so signal wires and new
vias overlap in it. Only IR was read from them.

Where the drop was taken
------------------------

Old grid, one feed point a bump, VDD (sign-off's 10.61%):

.. list-table::
   :header-rows: 1

   * - layers at zero resistance
     - worst drop
   * - none
     - 10.61%
   * - M1, V1, M2 (rails)
     - 9.74%
   * - V2 to V4, M3, M4
     - 9.81%
   * - M5
     - 5.30%
   * - V5 to V7, M6, M7
     - 10.46%
   * - M8
     - 8.88%
   * - V8
     - 10.39%
   * - M9
     - 5.93%

M5 and M9 took most of it. The worst point lay on the bottom row of the
corner square near x = 127 um, and the partitions read 9.8% (east arm) and
6.4% (north arm). The solver feeds a partition's current into its M5 straps
along one line, through the partition's centre (the partition's terminal
joins the nearest point of each strap with 1 mOhm), and the old M8 straps
ran 9.7 um either side of that line in the east arm: each 0.12 um strap
carried 2.3 mA over 9.7 um (3.9 Ohm/um) to the nearest landing.

Fixes and their effect
----------------------

All on the same routed database, pads as feeds, worst drop in mV by region:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - corner square
     - north arm
     - east arm
   * - old grid, pads
     - 8.92%
     - 62.5 (ring 2 macro)
     - 56.5
     - 59.4
   * - M8 and M9 pairs every 10.8 um, centred on the partitions
     - 5.05%
     - 35.3 (ring 2 macro)
     - 21.8
     - 23.1
   * - same, M9 every 21.6 um
     - 5.86%
     - 41.0
     - 30.0
     - 28.2
   * - 10.8 um mesh, ring macro straps every 2.16 um
     - 4.40%
     - 30.8 (bottom row)
     - 21.5
     - 22.8
   * - and the top's M5 straps every 3.24 um (the committed grid)
     - 3.29%
     - 14.6
     - 21.0
     - 23.0

The committed grid reads 3.59% on VSS (corner square 22.4 mV near the west
edge, north arm 25.1, east arm 20.8). With the 10.8 um mesh in place, the
zero-resistance trials gave:

- rails at zero: the corner square fell from 30.8 to 14.4 mV, which is why
  the top's own M5 straps went to half the partition's pitch;
- M5 at zero: the partitions fell from 21.5 and 22.8 to under 6 mV;
- V5 to V7 at zero: the partitions fell by 7 mV.

What is left is mostly inside the partitions' footprint: the M5 stretch
between the solver's feed line and the nearest landing (1.3 um), and the
seven-row stacks from M8 to M5. The stacks are that small because of the
DRC fix below. On VSS the corner square's west edge lies 35 to 50 um from
the nearest ground pad, since the ground grid starts at (50, 50) um.

Grid DRC
--------

``massicot_rrs-route-2`` gave 346 M6.W.2 markers (vertical M6 over 640 nm)
and 21,076 V6.S.1-2-3 markers (V6 cuts under 45 nm apart), all at the M5 to
M8 stacks. The stock via rule there drew 24 rows and 2 columns of V6 cuts
at a 66 nm pitch (34 nm apart) on a 1.55 um tall M6 landing. The stacks now
take ``-cut_pitch {0.078 0.078} -max_rows 7`` in every grid, the
partitions' and the ring macros' included: 7 rows of 32 nm cuts 46 nm
apart, on a landing of 54 by 500 nm. A trial grid on the placed top showed
those via shapes; the deck has not yet been run on them.

Sign-off on the routed grid (``massicot_rrs-route-3``)
------------------------------------------------------

The top routed with the committed grid read, in sign-off's ``ir`` fed at
771 (VDD) and 576 (VSS) points along the M9 straps under 39 and 24 pads:

::

    fail drop/VDD: 3.2964 % (at most 2), 23.1 mV at u_sector3 (318.792, 59.4)
    fail drop/VSS: 3.5841 % (at most 2), 25.1 mV at u_sector0 (70.2, 189)

The trial had predicted 3.29% and 3.59%. By region (worst drop, mV):

.. list-table::
   :header-rows: 1

   * - rail
     - corner square
     - north arm
     - east arm
   * - VDD
     - 11.5 (ring 2's macro)
     - 20.6 (``u_sector0``)
     - 23.1 (``u_sector3``)
   * - VSS
     - 20.9 (ring 2's macro)
     - 25.1 (``u_sector0``)
     - 20.9 (``u_sector3``)

The corner square's own cells now stay within 2% on VDD. What misses is the
drop read at the partitions' terminals, which the solver feeds along one
line through each partition's centre, and the ground side of the corner
square, which lies farthest from the ground pads.

The third grid: a 5.4 um mesh (``massicot_rrs-route-4``)
--------------------------------------------------------

Cause read on ``massicot_rrs-route-3``'s drop: at ``u_sector3``'s terminal
each of the partition's M5 VDD straps (0.12 um, 3.86 Ohm/um in sign-off's
rules) carried about 1.9 mA from the solver's feed line at y = 59.4 um to
the landing 1.07 um above it (about 7.8 mV), through a seven-row stack of
about 4 Ohm (about 5.6 mV), and the rest lay on M8, V8 and M9 between
the landings and the pads. The landing on the far side of the feed line
stood 9.7 um away and took little of the current. M8 and M9 carry no
signal at the top.

Fix: the M8 and M9 mesh goes from a pair every 10.8 um to a pair every
5.4 um (same 1.6 um straps, 1.0 um apart within a pair, 1.2 um between
pairs). This halves the resistance of both layers, doubles the stacks
that land each partition, the corner square and the ring macros, and
brings the second landing of each strap to 4.3 um from the feed line.
The pads feed 1,476 points (VDD) and 1,152 (VSS) on the denser M9 straps.
The east arm's partitions sit on the core's south edge below the mesh's
first strap and lack one landing row that the north arm's get, so the
partition's own run is now fed at the 378 points per rail that all four
share (``make landing-sources``).

Sign-off ``ir`` on ``massicot_rrs-route-4`` after its second ECO pass
(``--only ir,electrical,slack``; the third pass changes no supply wire):

::

    fail drop/VDD: 2.2323 % (at most 2), 15.6 mV at u_sector2 (189.192, 59.4)
    fail drop/VSS: 2.4924 % (at most 2), 17.4 mV at u_sector1 (70.2, 318.6)

Worst drop by region, from sign-off's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` (mV; 14 mV is 2%):

.. list-table::
   :header-rows: 1

   * - region
     - VDD, ``-route-3``
     - VDD, ``-route-4``
     - VSS, ``-route-3``
     - VSS, ``-route-4``
   * - top cells and ring macros
     - 11.5
     - 5.9
     - 20.9
     - 9.4
   * - ``u_sector0`` / ``u_sector1`` terminals
     - 20.6 (``u_sector0``)
     - 15.2 / 14.2
     - 25.1 (``u_sector0``)
     - 16.5 / 17.4
   * - ``u_sector2`` / ``u_sector3`` terminals
     - 23.1 (``u_sector3``)
     - 15.6 / 15.6
     - 20.9 (``u_sector3``)
     - 15.4 / 15.5
   * - sign-off's figure
     - 3.30%
     - 2.23%
     - 3.58%
     - 2.49%

The top's own cells and the ring macros now stay within 1.4% on both
rails. Every point over 2% is a partition's terminal on the line through
its centre along which the solver feeds that partition's whole current;
the partition's own run, fed at the top's landings, reads 0.51% and 0.61%
on it.

The fourth grid: wider partition straps and three-column stacks (``rrs_sector-route-5``, ``massicot_rrs-route-8``)
------------------------------------------------------------------------------------------------------------------

Budget
~~~~~~

Per rail, the top may take 1.8% (12.6 mV) at a partition's terminal and
the partition's own run, fed at the top's landings, 1%; the two add to
under 3%. The fix is sized against ``VSS`` at ``u_sector1``, which read
17.4 mV on ``massicot_rrs-route-7`` (the nearest ground pad stands 27.5 um
from the terminal, the nearest supply pad 8 um). Reaching 12.6 mV there
takes at least 4.8 mV out of the segments below the mesh.

Method
~~~~~~

As above: copies of sign-off's IR scripts of ``release-1.0`` (the same
scripts and figures as ``massicot_rrs-route-7``), run on the top's
floorplan database, where only the partitions and ring macros stand
placed; the top's own cells are removed from the copy, so it reads no
figure for them. On the floorplan of ``release-1.0`` the copy reads the
partitions' terminals within 0.1 mV of sign-off's figures on the routed
top (``VSS`` at ``u_sector1``: 17.43 against 17.45 mV). Segments come from
the same runs with groups of layers set to 0.1 mOhm one after another, top
down: pads, M9 and V8; then M8; then V5 to V7 with M6 and M7 (the
stacks); then M5. The drop that each step removes is that segment's share.
The new floorplan is the top's floorplan stage run on an abstract written
from the new partition's floorplan database, which has the same supply
pins as its routed abstract.

Drop at the terminals by segment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

mV; old is the floorplan of ``release-1.0`` (0.12 um straps, one cut
column), new the floorplan with 0.216 um straps and three columns:

.. list-table::
   :header-rows: 1

   * - rail, terminal
     - grid
     - pads, M9, V8
     - M8
     - stacks (V5 to V7, M6, M7)
     - partition's M5
     - total
   * - ``VSS``, ``u_sector1``
     - old
     - 2.80
     - 0.50
     - 5.78
     - 8.35
     - 17.43
   * - 
     - new
     - 2.85
     - 0.50
     - 1.97
     - 4.64
     - 9.97
   * - ``VSS``, ``u_sector0``
     - old
     - 1.81
     - 0.50
     - 5.78
     - 8.35
     - 16.44
   * - 
     - new
     - 1.82
     - 0.50
     - 1.97
     - 4.64
     - 8.94
   * - ``VSS``, ``u_sector2`` / ``u_sector3``
     - old
     - 0.96 / 1.08
     - 0.26 / 0.31
     - 5.78
     - 8.35
     - 15.36 / 15.52
   * - 
     - new
     - 0.94 / 1.05
     - 0.27 / 0.32
     - 1.97
     - 4.64
     - 7.83 / 7.98
   * - ``VDD``, ``u_sector2`` / ``u_sector3``
     - old
     - 1.97 / 2.01
     - 0.30 / 0.27
     - 5.76
     - 7.58
     - 15.61 / 15.62
   * - 
     - new
     - 2.02 / 2.05
     - 0.31 / 0.28
     - 1.98
     - 4.21
     - 8.53 / 8.53
   * - ``VDD``, ``u_sector0`` / ``u_sector1``
     - old
     - 1.63 / 0.64
     - 0.22
     - 5.76
     - 7.58
     - 15.19 / 14.20
   * - 
     - new
     - 1.67 / 0.62
     - 0.23
     - 1.98
     - 4.21
     - 8.09 / 7.05

The strap segment falls to 0.56 of before (0.12 / 0.216) and the stack
segment to 0.34 (three cut columns), together to 0.47; the mesh and pad
segments do not change. The worst terminal on the floorplan reads 9.97 mV
(1.42%), within the 12.6 mV budget, on ``VSS`` at ``u_sector1``, whose
ground pad segment (2.85 mV) is the largest of any terminal.

The change
~~~~~~~~~~

- The partition's M5 straps go from 0.12 to 0.216 um, a width in M5's
  width table, at the same 6.48 um pitch and 0.072 um apart within a pair
  (M5's spacing for wide metal). Nothing else in the partition changes.
- The top's stacks onto them take three cut columns: the stack rule is
  unchanged (78 nm cut pitch both ways, at most seven rows), and a
  0.216 um strap holds three columns of V5 and V6 cuts where a 0.12 um
  strap held one. Each stack has 21 cuts in each of V5, V6 and V7.
- The top's own M5 straps and the ring macros' straps keep 0.12 um (and
  one column): they had taken the partition's width.
- The partition's strap formula gets the built density (2.16e-6 W/um2,
  29.4 mW over its 13,605 um2 core) and the real 5.4 um landing pitch. It
  allows up to 145 um of pitch (0.16 mV between landings at 6.48 um), so it
  no longer sets the pitch: the floorplan fails if the pitch is over that
  bound (FLW-0310) or not a whole number of 2.16 um steps (FLW-0311). Both
  errors were seen on bad input (151.2 um and 6.5 um) in an OpenROAD
  session that sourced the flow's library.
- pdngen removes the stacks where the top's M8 strap overruns the end of a
  partition strap (PDN-0195, 72 stacks: the lowest ``VDD`` row and the
  highest ``VSS`` row of the north arm's two partitions). Those rows were
  the north arm's extra landings, which the east arm's partitions lack;
  the partition's own run was never fed there.
- No landing moves. Moving one onto the line along which the top's
  analysis feeds a partition's current would suit the analysis' model of a
  partition and nothing in the chip.

The deck on the new stacks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's KLayout deck (the deck that sign-off's ``drc`` runs) was run on
flat cuts of the new floorplans: four 10 um windows of the top (interior
and edge stacks of ``u_sector1``, the middle of ``u_sector2`` and the
corner square's own one-column stacks) and one of the partition (its M2
to M5 stacks under the wider straps). The only markers were
``V2.M3.AUX.2``, ``V4.M5.AUX.2``, ``V5.M6.AUX.2``, ``V6.M7.AUX.2`` and
``V7.M8.AUX.2``, which stock blocks break too and sign-off does not judge,
and four ``M8.L.1`` edges of 0.5 nm at a strap's end, which the old
floorplan's cut shows in the same place. No ``V5.S``, ``V6.S``, ``V7.S``,
``M6.W`` or ``M7.W`` marker. Sign-off's ``drc`` on the routed levels
follows below.

Routing cost
~~~~~~~~~~~~

- Partition, global route: no overflow; M5 at 3.10% of its capacity
  (3.01% on ``rrs_sector-route-4``), whose resource fell by 3.3%, and
  M3's by 3.8% (the wider M2 to M5 stacks). Setup after the stage's repair
  -8.6 ps (TNS -109 ps) against -6.3 ps (TNS -140 ps) on
  ``rrs_sector-route-4``: 2.3 ps worse at the worst endpoint, better in
  total. Detailed routing ended with no violation and the flow's routed
  slack equals ``rrs_sector-route-4``'s (+61.4 ps).
- Top (``flow/check/stack_tracks.tcl`` on the floorplans of
  ``release-1.0`` and ``massicot_rrs-route-8``): the M7 tracks over a
  partition that a stack blocks somewhere along it rise from 80 to 153 of
  1,857 (4.3% to 8.2%), and M6 stays at 410 (22.1%; every M8 row lands on
  every strap). The top's global route on ``massicot_rrs-route-8`` had no
  overflow, with M7's resource 0.4% below ``massicot_rrs-route-7``'s
  (1,652,471 against 1,659,303) and M7 at 1.9% use.

Sign-off on the fourth grid (``massicot_rrs-route-8``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run of the routed top (``--record``) passes ``ir``,
fed at 1,476 (``VDD``) and 1,152 (``VSS``) points on the M9 straps under
the pads:

::

    (report.json) drop/VDD: 1.2219 % (at most 2), 8.55 mV at u_sector2 (189.288, 59.4)
    (report.json) drop/VSS: 1.4807 % (at most 2), 10.4 mV at core_clk_macro_gen_ring_1__u_ring_u_ram_u_macro (17.928, 85.32)

Worst drop by region from sign-off's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` (mV; 12.6 mV is the terminal budget, 14 mV is 2%):

.. list-table::
   :header-rows: 1

   * - region
     - VDD, ``release-1.0``
     - VDD, ``-route-8``
     - VSS, ``release-1.0``
     - VSS, ``-route-8``
   * - top's own cells
     - 3.77
     - 3.72
     - 9.22
     - 10.36 (a clock buffer at the west edge, 17.9 um from it)
   * - ring macros
     - 5.92
     - 5.92
     - 8.80
     - 8.81
   * - ``u_sector0`` / ``u_sector1`` terminals
     - 15.20 / 14.20
     - 8.11 / 7.06
     - 16.50 / 17.45
     - 9.00 / 10.00
   * - ``u_sector2`` / ``u_sector3`` terminals
     - 15.62 / 15.62
     - 8.55 / 8.54
     - 15.37 / 15.52
     - 7.85 / 7.99
   * - sign-off's figure
     - 2.23%
     - 1.22%
     - 2.49%
     - 1.48%

Every terminal reads what the floorplan copies predicted, within 0.05 mV.
The worst ``VSS`` point is now the corner square's west edge, farthest
from the ground pads, which moved from 9.22 to 10.36 mV with the top's
new placement; the grid there did not change. The drop map of both rails
is ``massicot_rrs_drop.png`` (``make drop-map``, from sign-off's voltage
files), beside ``massicot_rrs_drop_release-1.0.png`` for the grid before.

What the cells see. The terminal figure is where the top's analysis puts
a partition's whole current. In the chip each rail's 42 mA of a partition
is drawn through its 378 landings, about 0.11 mA each: a partition's
cells see the mesh and pad segments at their landings (at most about
3.4 mV, ``VSS`` at ``u_sector1``, from the segment table above), about
0.15 mV in one three-column stack (0.45 mV with one column), and the
partition's own drop, which its own run fed at the landings reads as
2.26 mV (``VDD``) and 2.78 mV (``VSS``) on ``rrs_sector-route-5``
(``SIGNOFF PASS rrs_sector``). That estimate puts the cells at about
6.3 mV (0.9%) on ``VSS``, where release 1.0's grid gave about 7.3 mV (mesh
3.3, one stack 0.45, its own 4.29 mV with 0.12 um straps on
``rrs_sector-route-4``): the change closes sign-off's terminal figure and
moves the drop at the cells by about 1 mV, most of it inside the
partition. This is a sum of separate runs, not one analysis.

Open
----

- The 2% per rail is met at the top (1.22% and 1.48% on
  ``massicot_rrs-route-8``) and the partition's 1% in its own run (0.32%
  and 0.40% on ``rrs_sector-route-5``), after four grids (10.6%/9.1%,
  3.30%/3.58%, 2.23%/2.49%, 1.22%/1.48%). Summed as the specification
  splits the budget, the worst terminal (10.00 mV, 1.43%, ``VSS`` at
  ``u_sector1``, within its 1.8%) and the partition's own worst point
  (0.40%) add to 1.83%, within 3%.
- The deck was run on windows of the new stacks before routing by hand,
  from flat cuts of the floorplans; the routed levels' ``drc`` draws 36 of
  the partition's 144 windows and 289 of the top's 1,444.
- The segment split is from zero-resistance copies on the floorplans, not
  from the routed top; the routed terminals agree with the copies within
  0.05 mV.
