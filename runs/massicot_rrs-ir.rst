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

Open
----

- The top's 2% is not reached after three grids (10.6% and 9.1%, 3.30%
  and 3.58%, 2.23% and 2.49%). What remains lies only at the four
  partitions' terminals, on the M5 stretch from the solver's feed line to
  the nearest landing and in the seven-row stacks that the DRC fix
  imposes (7 rows of V5 to V7 cuts on a 0.12 um strap); the top's own
  cells and the ring macros read at most 9.4 mV.
