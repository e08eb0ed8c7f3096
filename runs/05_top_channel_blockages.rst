Top with blocked channels
=========================

The top was placed on the bank outline derived from the 4-tap partition
(3,519.84 x 2,339.82 um, 39.9 um channels), with a hard placement blockage
over each channel between two partitions and the partition's views written
from its placed database. Every run went through detailed placement, and
its slack is the slow corner's with ideal clocks.

Placement on the routed partition
---------------------------------

The first ``make place-bdm_bank`` depended on the views file, which only
the routed partition wrote, so make routed the partition first and the top
was placed on the routed views (worst slack -1.36 ns, from
``u_ch3/bist_fail[3]`` into ``u_mbist_ctrl``). The Makefile now tells the
two kinds of views apart by the database in ``build/bdm_channel/views/work``
and places the top on the placed partition.

Cells moved after the repair
----------------------------

On the placed views, with the blockages and a density of 0.60, the
intake gate of the steering missed by 6 ns:

.. code-block:: text

   0.30 ^ u_burst_steering.desc_ready_q[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   6.44 ^ _09585_/B (sg13g2_nand4_1)
  11.08 v _09585_/Y (sg13g2_nand4_1)        0.32 pF, 5.75 ns slew
  12.54 ^ u_burst_steering.gate_q$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
  -6.01   slack (VIOLATED)

Both registers sat in the west column, but the gates between them lay in
the south margin and the east channel, up to 2.7 mm away. Global placement
had left 19 cells inside the channel blockages, where nets between the two
columns pulled them, and timed them there at +1.19 ns. The repair then
buffered the nets for those positions, and only the detailed placement
moved the cells out, by up to 1,121 um, into the margins and the east
channel.

The fix is a legalization right after global placement
(``flow/scripts/legalize.tcl``), so that the repair sees the cells where
they will stay. The rows under the channels and the keep-out were also
removed, because global placement leaves fewer cells where there are no
rows (5 in place of 19). Each change was tried alone, with the density as a
third variable, as ``make place-bdm_bank PLACE_DENSITY=...`` with the
hook or the row cut left out:

.. list-table::
   :header-rows: 1

   * - density
     - blockage only
     - legalized
     - rows cut
     - legalized and rows cut
   * - 0.60
     - -6.01
     - -0.41
     - -7.75
     - +1.23
   * - 0.70
     -
     - +0.30
     -
     -
   * - 0.75
     -
     - +1.31
     - -1.25
     - +0.42
   * - 0.80
     -
     - +1.09
     -
     - +0.81

Worst slack in ns. These runs used the flow platform's standard-cell
Liberty (record 04). Legalization decides the outcome, while the density
only moves it by some tenths of a nanosecond either way, so the density
stays at 0.60.

Final placement
---------------

With the kit's Liberty, legalization, the row cut and a density of 0.60,
``make place-bdm_bank`` met timing, and ``make floorplan-check-bdm_bank``
passed every check, with no cell in the channels or the keep-out.

.. list-table::
   :header-rows: 1

   * - figure
     - blockage only
     - final
   * - worst slack
     - -6.04 ns
     - +0.507 ns
   * - TNS
     - -8.02 ns
     - 0
   * - worst recovery slack
     -
     - +0.85 ns
   * - worst ``hclk`` slack
     -
     - +7.35 ns
   * - largest move in detailed placement
     - 1,121 um
     - 0
   * - top cells, area
     -
     - 166,477 um2

The worst path is now a partition input at the far end of the stack, a
steering register in the west column driving ``u_ch3``, 1.7 mm north:

.. code-block:: text

   0.620 ^ u_burst_steering.desc_data_q[27]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
   2.871 ^ rebuffer2221/X (sg13g2_buf_1)       0.186 pF
   5.121 ^ u_ch3/desc_data[27] (bdm_channel)
   0.507   slack (MET)

The first final run, on the netlist before the last RTL update of the top
(6,472 cells), gave +0.107 ns on the same floorplan. These figures rest on
the partition's placed views, with no clock tree on either level, so they
are estimates for the routed bank. The new check for cells in the channels
first flagged two cells that only touch the blockage edge, where the DEF
position and the LEF width add up to a rounding error above the edge. The
check now allows for that. Hold, the clock tree and routing of the top were
not run.
