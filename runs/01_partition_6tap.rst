Partition with 6 taps on the first outline
==========================================

The first synthesis of the partition with ``INTERP_TAPS`` at 6 gave 35,235
cells after the floorplan step. It was placed on the first derived outline,
2,780.16 x 563.22 um (core 2,770.56 x 555.66 um), through global and
detailed placement, and a trial global route was run on the result.

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - detailed placement
   * - worst slack, slow corner
     - +0.40 ns
     - +0.52 ns
   * - TNS
     - 0
     - 0
   * - utilization (cells and SRAMs)
     - 47.8%
     -
   * - trial global route, overflow
     - 1 (one vertical edge on Metal2)
     -

The worst path ran inside the interpolator:

.. code-block:: text

   Startpoint: u_datapath.u_farrow_interpolator.taps[3][15]$_DFF_P_
   Endpoint: u_datapath.u_farrow_interpolator.v[1][1][17]$_DFF_P_
                                     0.40   slack (MET)

Timing and routing were no obstacle. The cell count was, at twice the
planned 17,000, and it decided the change that followed: ``INTERP_TAPS``
was set to 4 and the outline was derived again from the new netlist
(record 04). The slack here was taken with the flow platform's copy of the
standard-cell timing, which reads about 0.3 ns better than the kit's.
Nothing beyond placement and a trial global route was run on this netlist.
