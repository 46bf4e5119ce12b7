Top placement
=============

The top was placed on the L outline with the partition's views from
``rrs_sector-place-2`` (LEF abstract and a Liberty model per corner, each
written in a session of its own). The die's bounding box is 378 um square:
three partition sides of 118.8 um and two channels of 10.8 um. The notch is
blocked for placement and on every routing layer, the four ring macros sit
in two pairs in the corner square, and the M8 and M9 mesh covers the
outline.

Setup at SS after detailed placement, by clock::

    clock          WNS (ps)     TNS (ps)    failing
    core_clk          119.5          0.0          0
    hclk              918.8          0.0          0
    lnk_clk0         -499.9       -709.6          2
    lnk_clk1         -561.8       -821.0          2
    lnk_clk2         -521.8       -742.9          2
    lnk_clk3         -572.2       -851.1          2

The gate-enable paths and the arm crossings were read first:

.. list-table::
   :header-rows: 1

   * - path group
     - worst slack (ps)
   * - capture flop to ICG enable
     - +753.7
   * - ``ring_ren`` from the far partition to the macro
     - +494.8
   * - return register to the partition's ``ring_rdata``
     - +572.6
   * - ``ring_epoch`` to the partition
     - +158.2
   * - ``txr_stamp`` into the crossbar register
     - +255.7

Every failing endpoint is a constraint of the flow's own mode, not a path of
the design. The link-clock groups fail only on ``scan_en`` into the
partitions, which the flow's constraints give a 0 ps input delay on
``core_clk`` so that the placer times the scan paths, and which the
partition's timing model checks against its link clock. The worst path
overall (-1330 ps) runs from ``core_rst_n`` through the core-reset
synchronizer on ``hclk`` into ``ahb_hrdata``, under the 941 ps bound that the
constraints put on the reset input. Both are for the next constraint
revision. In sign-off's ``func`` mode ``scan_en`` and ``test_mode`` are held
by case analysis. Partition-internal paths are not in these figures, because
the top times the partition through its Liberty model.
