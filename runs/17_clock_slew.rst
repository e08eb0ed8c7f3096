Clock slew limit for the tree builder (layout 17)
================================================

Layout 16 drew 104.49 mW in the peak window, 0.47 mW over the target of
104.02 mW. Its partition's clock buffers drew 3.28 mW of 22.79 mW. The
tree builder's log showed that it aimed the leaves at a slew of 92.5 ps at
the registers, a figure that it takes from the libraries when no clock
slew limit is given. The sign-off clock check allows 150 ps at typ_1p20V_25C, and the largest
clock slew of layout 16 was 55 to 65 ps there, so the leaves were built
with far sharper edges than needed. Four partitions were built from the
netlist of layout 16 with only the tree's slew aim changed, and the
sign-off ``power`` check measured each:

.. list-table::
   :header-rows: 1

   * - tree setting
     - leaf aim at slow
     - clock buffers
     - partition power
   * - layout 16, none
     - 92.5 ps
     - 855
     - 22.789 mW
   * - clock slew limit 0.14 ns in the layout session
     - 107.8 ps
     - 897
     - 22.820 mW
   * - clock slew limit 0.18 ns in the layout session
     - 138.6 ps
     - 890
     - 22.351 mW
   * - a setting of the tree builder alone that scales its aim (not kept)
     - 138.8 ps
     - 858
     - 22.197 mW

The buffer count hardly moves, but the leaves take smaller cells. The
layout scripts now set ``set_max_transition 0.18 -clock_path`` before the
tree is built (``CTS_CLOCK_SLEW`` in ``flow/*/config.mk``), in the layout
session only. The tree builder's own setting gave a little more, but the
limit in standard constraint terms gives the same aim and keeps the
layout scripts to the common commands. The limit of 0.14 ns gave no
saving.

Both levels were then built to GDS again from commit 92220b1 (layout 17)
and checked with the sign-off command's groups, each in an output folder of
its own:

.. code-block:: text

   bdm_channel  PASS power, electrical, slack, corners, clocks
                setup +0.479 ns (slow), hold +0.090 ns (fast), power_mw=22.351
   bdm_bank     PASS power, ir, antenna, electrical, slack, corners, grid, clocks, routing
                setup +0.227 ns (slow), hold +0.062 ns (fast), power_mw=12.59
                clock slew at typ 129.5 ps (at most 150), port skew 0.439 ns on clk_core (at most 0.5)

.. list-table::
   :header-rows: 1

   * - mW, typ_1p20V_25C, four-interval window
     - release 1.0
     - layout 16
     - layout 17
   * - partition
     - 26.557
     - 22.789
     - 22.351
   * - partition clock network
     - 3.796
     - 3.440
     - 3.012
   * - top's own cells
     - 16.156
     - 13.330
     - 12.590
   * - top's clock network
     - 3.552
     - 3.079
     - 2.450
   * - bank (top plus four partitions)
     - 122.38
     - 104.49
     - 101.99 (-16.7%)

The top's ``clk_core`` registers now arrive at 3.08 ns on average at slow
(layout 16: 4.27 ns). The top's ``ir`` check in this run takes the
partitions' power from their Liberty views, which state none, so its drop
of 0.14% leaves the partitions out and does not stand for the top's share.
Global placement again put 56 of the descriptor queue's 331 cells west of
the strip's edge, and its ``hclk`` tree has 228 buffers (layout 16: 103);
the ``hclk`` port skew is 0.259 ns of 0.6.

The project's own checks that ran on layout 17, with make told not to
build the layouts again:

.. code-block:: text

   floorplan-final-bdm_channel  PASS, utilization 51.99% (452,170 um2 cells)
   floorplan-final-bdm_bank     PASS, channels 39.9 um, keep-out clear
   clock-rule-bdm_channel, clock-rule-bdm_bank  PASS
   scan-bdm_channel, scan-bdm_bank  SCAN PASS 11 chains, 13779 flops, longest 1504
   flat-timing  PASS, func slow setup +0.298 ns, func fast hold +0.053 ns,
                clk_core skew over 13,347 registers 0.699 ns at slow, 0.296 ns at fast

The skew over both levels is larger than in release 1.0 (0.370 and 0.092
ns). Every flat path still meets setup and hold, and the cause of the
larger skew was not analysed.

Not run on layout 17: the whole sign-off runs of both levels, the top's
IR and EM with the partitions' power, the flat supply run and ``make
signoff``.
