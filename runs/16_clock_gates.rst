Register clock gates and the narrower partition (layout 16)
==========================================================

Release 1.0 drew 122.38 mW in the four-interval peak window
(``runs/14_power_baseline.rst``), and release 1.1 must draw at most 104.02
mW. The power table showed that a flip-flop clocked in every cycle draws
about 6.0 uW even when it holds its value, and a stopped one about 0.6 uW,
so the register groups that hold most of the time were gated first.

Gates
-----

Every register group whose enable is low in most of its clock's cycles got
a ``clock_gate`` (``sg13g2_slgcp_1``) with ``scan_en`` on its test enable,
in place of its hold multiplexer. The gates are listed in the
specification's section on clock gates. The steps and their power, each
from the sign-off ``power`` check of a routed layout at typ_1p20V_25C over
15,321 to 30,210 ns:

.. list-table::
   :header-rows: 1

   * - step
     - partition (mW)
     - top's own cells (mW)
     - bank (mW)
   * - release 1.0 RTL, layout 11c (commit 1ee97c7)
     - 26.557
     - 16.156
     - 122.38
   * - 51 gates in the partition's units (commit 8a6aa6c), partition of
       1.0's outline
     - 24.149
     - -
     - -
   * - 31 gates in the top (commit 26fea3c), top on the 1.0 partition
     - -
     - 12.492
     - -
   * - partition port skid buffers gated too (commit 0fda8f8), 1.0's
       outline
     - 22.705
     - -
   * - same, partition narrowed (commit 0fda8f8) and top with the north
       tap links (commit 96580f4), before the top's placement was mended
     - 22.789
     - 12.661
     - (103.82)
   * - layout 16 (commit fc234d5)
     - 22.789
     - 13.330
     - 104.49

The bank figure is the top's own cells plus four times the partition.
Layout 16 is 14.62% below release 1.0 and misses the 15% target (104.02
mW) by 0.47 mW. The figure in brackets comes from a top that failed its
timing checks (see below) and does not count.

The partition's flip-flops fell from 12.43 to 9.78 mW and its
combinational logic from 7.45 to 6.69 mW, while its clock network stayed
near 3.4 to 3.9 mW: the tree builder drives every gate's group through a
buffer tree of its own, and the partition's clock buffers rose from 673 to
855. The top's flip-flops fell from 9.13 to 6.61 mW and its clock network
from 3.55 to 2.39 mW. The partition's other 279 enable flip-flops keep
their multiplexers (the skid buffers' valid flags, the drain's
``issue_c``, which loads in almost every drain cycle, and groups of a few
bits). The capture registers of the SRAM read words, the BIST pin
registers and the sequencer's symbol pipeline load in every cycle and have
no multiplexer to replace, so gating them would add logic whose only
effect is power.

Two tries on the release 1.0 partition's clock tree did not lower the
buffer count: a leaf cluster of 20 sinks gave 709 buffers (layout 11c:
673), and a slew aim of twice the default gave 772. Their power was not
measured then. Layout 17 takes up the slew aim (``17_clock_slew.rst``).

Narrower partition
------------------

Without the multiplexers the routed partition filled 50.71% of its core
(``make floorplan-final-bdm_channel``: 452,306 um2 of cells, 197,954 um2
of SRAM, 1,282,349 um2 of core), below the 51.5 to 52.5% range. The
partition keeps its 133 rows and is 63.36 um (132 sites) narrower, 2,496.96
x 510.30 um, which gives 52.05% routed (452,972 um2 of cells in 1,250,495
um2). The stack's origin moved from x 160.32 to 223.68 um, so the
partitions' east edges stay at 2,720.64 um with the east channel and
column, and the die, keep-out, pins and taps stay.

Top placement with the wider west column
----------------------------------------

The first top on the narrow partition (commit 96580f4) failed the top's
sign-off checks in several ways: hold -0.079 ns at fast from
``ahb_hwdata[6]`` into ``u_descriptor_queue.storage_q``, port skew 0.939
ns on ``hclk`` (limit 0.6), a slew of 4.3 ns on ``scan_en`` at the
descriptor queue's gates and setup -0.036 ns into
``u_burst_steering.desc_data_q``. Global placement had put 238 of the
descriptor queue's cells into the 63 um that the west column gained, next
to their reader, so the ``hclk`` tree spread over the die (51,428 um of
wire against 12,478 um before, and 268 buffers against 93).

A region in the east column for the east column's units kept them there
but overflowed global routing at the stack's south-east corner, in its
fence form (others kept out) and in its guide form. A placement blockage
over the strip, for global placement only, keeps the west column at its
1.0 width while cells are spread; it is removed before legalization, and
the strip keeps its rows, so that repair buffers, clock cells and the
partitions' antenna diodes can use it. While the strip's rows were still
cut, the diodes beside the partition inputs were pushed 65 um west and 8
nets to ``u_ch2`` and ``u_ch3`` broke the antenna rule on Metal4.

Layout 16
---------

The sign-off command's checks that ran on layout 16, each with ``--only``
and an output folder of its own:

.. code-block:: text

   bdm_channel  PASS electrical, slack, corners, clocks
                setup +0.642 ns (slow), hold +0.080 ns (fast), port skew 0.400 ns
   bdm_bank     PASS antenna, electrical, slack, corners, grid, clocks, routing
                setup +0.552 ns (slow), hold +0.001 ns (fast), port skew 0.316 ns
   bdm_channel  power_mw=22.789
   bdm_bank     power_mw=13.33

The top's clock tree is deeper than on release 1.0: its registers' mean
clock arrival is 4.27 ns at slow against 3.69 ns for the gated top on the
1.0 partition, and 362 buffers against 278. The tree builder balances each
gate's branch against the rest, and the partition's port registers now
arrive 2.33 ns after its clock pin (2.03 ns in 1.0), so two delay cells
balance the trunk. The LLR merge's gated registers spread from the east
column toward the west column, and the clock buffers under its gates draw
0.72 mW against 0.27 mW in the first top on the narrow partition.

The partition's whole sign-off run on layout 16, made from commit 0fda8f8
in a build folder of its own, with the kit's extra DRC rules (``signoff
run signoff/bdm_channel.toml --record``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7838 s
   SIGNOFF PASS bdm_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures: setup +0.642 ns, hold +0.080 ns, power 22.79 mW, IR drop
0.024%, 26,409 synthesized cells. ``lock`` was not applicable because that
build folder had no locked limits beside it, and its ``record`` was not
kept, because layout 17 replaced the partition. The same DRC, run alone
on release 1.0's partition (layout 11c), also passed the extra rules, in
8,244 s. No extra rule found a marker on either layout.

Not run on layout 16: the whole sign-off run of the top, ``make
flat-timing``, ``make flat-ir-em``, the EM and IR split checks, the scan
and BIST runs on the final netlists, the hand-off views and ``make
signoff``.
