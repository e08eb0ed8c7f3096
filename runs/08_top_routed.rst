Top routed on the routed partition
==================================

The top was taken to GDS for the first time, on the views of the routed
partition of record 07 (``make views-bdm_channel``, one corner a session).
It had been placed before only on the placed views (record 05). The flow
now builds the ``clk_core`` trunk to the partitions itself, balances the
top's own tree against the partitions' latency, and protects the
partition pins with antenna diodes. The top was built twice, first from
the RTL of commit a371dc2 and then from that of d2dd829, whose column
resets have three-stage synchronizers. The figures below are from the
second build unless a line says otherwise.

Clock trunk
-----------

The tree builder was given only the top's own registers, because the four
partition clock pins and the two LLR queue SRAMs were taken off
``clk_core`` before the tree step. It made a tree of 1,313 sinks with a
latency of 2.28 to 2.43 ns and 151 ps of skew at the slow corner, and the
``hclk`` tree of 432 sinks with 0.78 to 0.83 ns and 44 ps, in the east
column. The trunk to the partitions was then built by
``flow/scripts/clock_trunk.tcl``, and the legalizer moved its buffers by
less than 2 um:

.. code-block:: text

   clock trunk: root at y 1107.96 um, level one at 535.08 and 1680.84 um, pins at 248.64, 821.52, 1394.40, 1967.28 um
   clock trunk: clock_trunk_root at 140.16 1107.54 um
   clock trunk: clock_trunk_south at 140.16 536.76 um
   clock trunk: clock_trunk_north at 140.16 1682.10 um
   clock trunk: partition pins 0.615, 0.614, 0.616, 0.615 ns, 2.248 ns inside, top registers 2.424 ns at slow
   clock trunk: clock_top_delay sg13g2_dlygate4sd3_1, gap now -0.181 ns
   clock trunk: clock_trunk_delay sg13g2_buf_8, gap now -0.086 ns

The four pins see the clock within 2 ps of each other. With 2.248 ns behind
the pin (the ``max_clock_tree_path`` of the partition's slow view), the
partitions' registers see it at 2.86 ns. The delay cell in front of the
top's tree overshot by 0.18 ns, and a buffer in front of the trunk brought
the two sides within 0.09 ns. In the first build one delay cell was enough
(0.06 ns). The LLR queue SRAMs were hung 0.43 and 0.57 ns ahead of the
top's registers, and their inputs needed 13 hold cells.

Before global routing, 584 ``sg13g2_antennanp`` were placed at the
partition pins and at the gates that the partitions drive. The rule
``clock_double`` on ``clk_core`` and the three trunk nets passed
``make clock-rule-bdm_bank``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - detailed placement (record 05d)
     - routed
   * - setup slack, slow corner
     - +0.507 ns (ideal clocks)
     - +0.54 ns (flow, extracted), +0.690 ns (sign-off)
   * - setup TNS
     - 0
     - 0
   * - hold slack
     - -
     - +0.052 ns (sign-off)
   * - global route overflow
     - -
     - 9 tracks on 9 edges, all with free tracks
   * - router violations
     - -
     - 0
   * - cells and macros, utilization
     - 166,477 um2 of cells, 71.9% with partitions
     - 5,896,635 um2 with partitions and SRAMs, 72%
   * - hold cells
     - -
     - 389

The sign-off run left out the groups that need the partition's own whole
run (``power``, ``ir``, ``drc``, ``lvs`` and ``levels``), because that run
had not finished. Of the rest, only ``gatesim`` failed. The assertion
``start_before_issue`` (``rtl/demod_datapath.sv``) fires 4 ns into every
run, from three random starts and from all ones, in the partition that the
top's netlist simulations carry as RTL:

.. code-block:: text

   fail synth/test=short,seed=3: fails from seed1, seed2, seed3, ones: %Error: demod_datapath.sv:198:
        Assertion failed in bdm_bank_tb.dut.u_u_ch2.u_datapath.start_before_issue: 'assert' failed.

The synthesized netlist fails the same way, so the layout is not the
cause.

The first build passed setup with +1.016 ns but missed one removal check in
mode ``shift`` at the fast corner:

.. code-block:: text

   fail removal/shift/fast_1p32V_m40C: -0.007467 ns (at least 0),
        rst_core_n to u_cdc.west_rst_q$_DFF_PN0_/RESET_B; 1 of 677 endpoints miss

In mode ``func`` the constraints make ``rst_core_n`` a bounded asynchronous
input with ``set_false_path -hold``, so the flow, which times mode ``func``
alone, never sees this check. A hold repair in mode ``shift`` inside the
tree step was tried, found nothing to repair and left a miss of 3 ps, so it
was taken out again. With the reset synchronizers of d2dd829 every removal
check passes.
