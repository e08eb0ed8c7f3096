First placement of the top
==========================

The top was placed through detailed placement on the first bank outline
(3,663.84 x 2,449.44 um, 37.8 um channels), with the 6-tap partition's
views and the RTL before the channel interfaces were registered. It had
6,697 instances of its own after repair.

.. list-table::
   :header-rows: 1

   * - figure
     - detailed placement
   * - worst slack, slow corner
     - -4.00 ns
   * - TNS
     - -127.34 ns
   * - worst recovery slack
     - -2.16 ns
   * - trial global route
     - 85 edges over their adjusted capacity by 105 tracks, all with free
       tracks
   * - utilization with the partitions
     - 72.7%

The worst setup path started at a partition's ``desc_ready`` output, which
the view gives 1.96 ns after the clock, and ran through the round-robin
channel choice into ``last_channel_q``:

.. code-block:: text

   0.00 ^ u_ch1/clk_core (bdm_channel)
   1.96 v u_ch1/desc_ready (bdm_channel)
   ...
  10.48 ^ u_burst_steering.last_channel_q[0]$_DFFE_PP1P_/D (sg13g2_sdfrbpq_2)
  -4.00   slack (VIOLATED)

The worst recovery path ran from the core reset synchronizer through 18
buffers to ``u_burst_steering.gate_q``, 8.99 ns against 6.83 ns required
(-2.16 ns). One synchronizer output fanned out to every reset pin of the
top, across the die.

The partition outputs were decoded by the top without a register between
the pin and the logic, and the reset tree had no local stage. The RTL was
changed so that every channel interface of the top is registered at the
top's side and the core reset has a synchronizer and a reset register in
each column (record 03). 457 of the top's cells lay in or overlapped
the channels between the partitions. Hold and routing were not judged.
