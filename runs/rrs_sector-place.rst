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

The fix was in the RTL: the slot's re-arm decision no longer compares
``ring_epoch`` with its last-seen copy in the same cycle that selects the
step terms (``rrs_slot.sv``), so the input now ends at a register.

Run 3
-----

The RTL with that change, the same floorplan and settings.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - WNS (ps)
     - -408.4
     - -9.3
   * - TNS (ps)
     - -19,103
     - -126.6
   * - failing endpoints
     - 375
     - 41
   * - cells
     - 55,843
     - 55,512
   * - SLVT share
     - 7.1%
     - 5.7%

The target after placement is -47 ps (5% of the period), so this run meets
it. The remaining misses are register-to-register carry chains::

    -9.3   u_derotator.k1_carry_q[16]_reg/QN   u_derotator.sum_i[35]_reg/D
    -8.6   u_fetch.window_odd_reg/QN           u_farrow_q.s1_window[18]_reg/D
    -7.2   u_gain.i_sum_q[7]_reg/QN            est_i[11]_reg/D

They are left for the clock tree's useful skew and post-route repair. The
link-reset level still reaches the slot unregistered (through the reset
synchronizer's asynchronous clear), under the 731 ps bound on the reset
input, and passes in this run. Not run: clock tree, hold, routing.
