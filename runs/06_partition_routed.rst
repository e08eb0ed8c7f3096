Partition routed on the derived outline
=======================================

To see whether the outline holds after the clock tree, the repairs and
routing, the partition of record 04 was taken to the final database with
``make final-bdm_channel``, with the flow's stock clock tree and repair
settings. The figures are the flow's own final report, with parasitics
extracted from the routed layout at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - figure
     - detailed placement
     - routed
   * - worst setup slack
     - +0.365 ns
     - -0.15 ns
   * - setup TNS
     - 0
     - -0.16 ns
   * - worst hold slack
     - -
     - +0.085 ns
   * - global route overflow
     - 1 (trial)
     - 2
   * - detailed route violations
     - -
     - 0
   * - standard-cell area
     - 466,729 um2
     - 476,148 um2
   * - utilization, SRAMs included, fill left out
     - 48.2%
     - 48.9%

The outline holds: the routed partition uses 48.9% of its core against the
limit of 52%, and the standard cells grew by 5.4% from the floorplan step,
well inside the 15% allowance.

The one failing path is a port path, not a loop stage. Hold repair put five
delay cells behind ``smp_valid``, because after the clock tree the input's
budget counts from the clock source while the capturing register sees the
clock about 2.1 ns later:

.. code-block:: text

   3.00 v input external delay
   3.79 v hold10786/X (sg13g2_dlygate4sd3_1)
   ...
   6.36 v hold10790/X (sg13g2_dlygate4sd3_1)
   8.93   data arrival time
  -0.15   slack (VIOLATED)

The port budgets are meant to count from the mean clock arrival at the
registers, which the flow's repair after the clock tree does not yet take
into account, so this path is left to the clock tree and repair settings
that follow. Sign-off was not run on this database, and neither was the
top on the routed views.
