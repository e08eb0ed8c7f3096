Top with registered channel interfaces
======================================

The top was placed again on the same outline and the same 6-tap partition
views, with the RTL in which the channel interfaces are registered and the
core reset has a synchronizer in each column (commit 25a4001). The
placement density was 0.60.

.. list-table::
   :header-rows: 1

   * - figure
     - before (record 02)
     - after
   * - worst slack, slow corner
     - -4.00 ns
     - +0.52 ns
   * - TNS
     - -127.34 ns
     - 0
   * - worst recovery slack
     - -2.16 ns
     - +0.52 ns
   * - worst ``clk_core`` setup slack
     - -4.00 ns
     - +1.08 ns
   * - top cells in or over the channels between partitions
     - 457
     - 234

The worst remaining paths were the recovery checks at the lane skid
buffers of the steering and the partition inputs:

.. code-block:: text

   u_burst_steering.gen_lane[3].u_lane_skid.out_data[23]$_DFFE_PP0P_/RESET_B  6.73  6.21  0.52 (MET)
   u_ch2/desc_data[2] (bdm_channel)                                          5.57  4.49  1.08 (MET)

Timing was met, but the placer still put 234 top cells into the 37.8 um
channels between the partitions (about 200 of them between ``u_ch0`` and
``u_ch1``), which are meant for wires only. The counts are those of the
channel check that ``scripts/check_floorplan.py`` now makes. That decided the channel
blockages of the next floorplan (record 05). Routing, hold and the views of
the 4-tap partition were not part of this run.
