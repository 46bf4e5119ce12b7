Trial synthesis
===============

The first synthesis of each level, at full size with
``SLOTS_PER_SECTOR`` = 1, mapped at SS to the LVT cells with ABC's delay
script and the ICG for every ``rrs_clock_gate``.

.. list-table::
   :header-rows: 1

   * - level
     - all cells
     - without buffers and ties
     - flops
     - area (um2)
   * - ``rrs_sector``
     - 67,817
     - 62,127
     - 6,859
     - 8,379
   * - ``massicot_rrs`` (partitions as black boxes)
     - 18,907
     - 15,328
     - 2,985
     - 2,259

The plan expected 28,000 cells per partition and 12,000 at the top. The
partition came out at 2.2 times that. Most of the difference is arithmetic
that the plan's estimate did not count: about twenty multipliers per slot
(Farrow, derotator, gain, three loop error products, the resync products and
the power meter's squares), each several hundred to two thousand cells at
this clock, and the sine and cosine tables. Every one is required by the
datapath in the specification.

One slot per sector is kept. It is the accepted value nearest the planned
size, and two slots would take the partition to about 110,000 cells, past
1.5 times the size that the partition's limits state (56,000).

A later synthesis that also allows SLVT cells, after the slot's multipliers
were rewritten as carry-save trees, gave 55,473 cells (7,671 um2) for the
partition, which sets the partition side (see ``rrs_sector-place.rst``).
