Runs
====

Every run that decided something is listed here, failed ones too. Timing is
``core_clk`` setup at SS (0.63 V, 100 C) with 5% derates, 28 ps uncertainty
and scan flops in place. Hold, overflow and DRC need a clock tree and
routing, which no run has reached yet. Area is standard-cell area.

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

Records: ``trial-synthesis.rst``, ``rrs_sector-place.rst``,
``massicot_rrs-place.rst``. The pictures ``rrs_sector_place.png`` and
``massicot_rrs_place.png`` are the placed levels of ``rrs_sector-place-3``
and ``massicot_rrs-place-1``.
