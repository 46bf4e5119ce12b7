Partition placement
===================

Both runs take ``rrs_sector`` through scan-flop swap, floorplan, power grid,
global placement, repair and detailed placement, and read setup at SS.

Run 1
-----

The RTL of the first full slot, on a square partition. The worst paths all
started at the partition's input ports::

    -307.1     ring_epoch        g_slot[0].u_slot.u_nco.step_sample[31]_reg/D
    -301.4     ring_epoch        g_slot[0].u_slot.u_position.step_sample[40]_reg/D
    -196.9     ring_epoch        g_slot[0].u_slot.u_fetch.queue[2][3]_reg/D

``ring_epoch`` and the ring times arrive from the top 400 ps into the cycle
(the partition's budget for inputs from the top) and went straight into the
re-arm decision, which selects the position and phase step terms. The
datapath's own register-to-register paths were within 200 ps.

Run 2
-----

The same structure after the slot's multipliers and adders were rewritten
as carry-save trees, and with SLVT allowed. The partition side is derived
from the synthesized area at 58%: 7,729 um2 of cells gives a side of
118.8 um (core 116.64 um), and the placed utilization is 56.8% before
repair.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - WNS (ps)
     - -307.1
     - -408.4
   * - TNS (ps)
     - -85,872
     - -19,103
   * - failing endpoints
     - 823
     - 375
   * - cells
     - 73,568
     - 55,843
   * - SLVT share
     - 4.2%
     - 7.1%

The worst paths are again inputs::

    Startpoint: lnk_rst_n (input port clocked by core_clk)
    Endpoint: g_slot[0].u_slot.u_position.step_sample[39]_reg
                             893.5   data arrival time
                      731.2  731.2   max_delay
                            -191.2   slack (VIOLATED)

and ``ring_epoch`` at -408 ps into the same step registers. The link reset
enters the core domain through its reset synchronizer, whose output is used
in logic without a register, so timing follows the asynchronous clear
through it. Outputs meet their budgets (``res_data`` at +28 ps).

The fix for the next run is in the RTL: register ``ring_epoch``,
``ring_wtime`` and ``ring_stime`` on entry to the slot, and register the
core-domain link-reset level before it reaches the slot. This costs one cycle
of re-arm latency, which the specification's re-arm accuracy allows. It has
not been run yet, so the placed partition still misses the -47 ps target.
