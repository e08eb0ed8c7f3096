Floorplan and power grid
========================

The bank is a 3:2 rectangle. The four channel partitions (``u_ch0`` to
``u_ch3``) are stacked from south to north in orientation N, with the
bank's own logic in a west column, in the channels between the partitions
and in an east column below the keep-out. Samples enter on the west edge,
LLRs leave on the east edge below the keep-out, and AHB-Lite and the test
pins are on the south edge. The keep-out for the process monitor takes the
northeast corner and holds nothing below TopMetal2.

The layout settings are in ``flow/bdm_channel/config.mk`` and
``flow/bdm_bank/config.mk``, arranged by stage of the flow, and the steps
that the stock flow does not cover are Tcl hooks in ``flow/scripts/``. The
commands that run the flow are in ``tools/``.

Partition outline
-----------------

The partition is sized so that the routed partition, SRAMs included and
fill left out, uses 52% of its core. The cell area is taken from the
netlist after the scan flip-flop swap and grown by 15% for the clock tree,
timing repair and hold cells. The SRAM areas come from their LEF sizes:

.. list-table::
   :header-rows: 1

   * - item
     - size
     - area (um2)
   * - RM_IHPSG13_1P_256x48_c2_bm_bist, 2 of them
     - 596.48 x 118.78 um
     - 2 x 70,849.9
   * - RM_IHPSG13_1P_256x16_c2_bm_bist, 2 of them
     - 236.8 x 118.78 um
     - 2 x 28,127.1
   * - SRAMs
     -
     - 197,954.0
   * - cells of the first synthesis
     - 35,235 cells
     - 460,102
   * - cells after the floorplan repair and the scan swap
     - 3,200 scan flip-flops
     - 523,895

The core area is therefore (1.15 x 523,895 + 197,954) / 0.52 = 1,539,295
um2. Its height is chosen so that the bank comes out at 3:2 (see below),
which gives 147 rows of 3.78 um (555.66 um) and a width of 2,770.56 um
(5,772 sites of 0.48 um), or 1,539,489 um2. One row at the south and north
and 4.8 um at each end are added for the pins, so the partition outline is
2,780.16 x 563.22 um.

The first synthesis has about twice the cells of the plan (17,000 cells and
290,000 um2), so the partition and the bank are larger than the plan's
2,200 x 464 um and 3,084 x 2,056 um. When the netlist changes, you must
derive the outline again in the same way and update ``DIE_AREA`` and
``CORE_AREA`` of both levels, ``KEEPOUT_AREA``, the TopMetal2 pitch and the
tap positions.

Inside the partition, the two sample SRAMs (256x48) stand at the west end,
20 um in from the west edge, and the two soft-decision SRAMs (256x16) at the
east end, 40 um in from the east edge so that the LLR pin registers fit
between them and the pins. In each pair, the first instance by name lies
against the south edge in orientation FS and the second against the north
edge in orientation N. Their pins are on the edge facing the middle of the
partition, where the interpolator, the loops and the demapper are placed.
Rows are cut 4 um around each SRAM.

Bank outline
------------

The bank's height is four partitions, three channels of ten rows (37.8 um)
and a margin of eleven rows (41.58 um) at the south and north:

4 x 563.22 + 3 x 37.8 + 2 x 41.58 = 2,449.44 um.

Its width is the west column, the stack, the east channel and the east
column:

160.32 + 2,780.16 + 39.36 + 684.0 = 3,663.84 um,

a ratio of 1.496 and an area of 8.97 mm2. The partitions are placed on
multiples of the row height and the site width, so that their pins lie on
the bank's routing tracks.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
   * - west column (steering, clock root, reset pipeline)
     - 0 to 160.32
     - 0 to 2,449.44
   * - ``u_ch0``
     - 160.32 to 2,940.48
     - 41.58 to 604.80
   * - ``u_ch1``
     - 160.32 to 2,940.48
     - 642.60 to 1,205.82
   * - ``u_ch2``
     - 160.32 to 2,940.48
     - 1,243.62 to 1,806.84
   * - ``u_ch3``
     - 160.32 to 2,940.48
     - 1,844.64 to 2,407.86
   * - east channel (LLR buses of the partitions beside the keep-out)
     - 2,940.48 to 2,979.84
     - 0 to 2,449.44
   * - east column (LLR merge and queue, AHB-Lite, BIST, crossings)
     - 2,979.84 to 3,663.84
     - 0 to 1,137.40
   * - keep-out
     - 2,979.84 to 3,663.84
     - 1,137.40 to 2,449.44

The channels between the partitions are 37.8 um wide and the east channel
39.36 um, against the limit of 40 um.

The keep-out is a tenth of the bank: 0.1 x 3,663.84 x 2,449.44 = 897,437
um2, which is 684 x 1,312.04 um at the northeast corner. The floorplan hook
puts a placement blockage and a routing obstruction on every layer from
Metal1 to TopVia2 over it, and the rows inside it are cut, so neither cells
nor any grid below TopMetal2 can enter it. The TopMetal2 straps pass over
it.

The two LLR queue SRAMs (256x32) are centred in the east column, the upper
one in orientation N with its top 16 um or more below the keep-out, and the
lower one in FS 120 um further south, so that their pins face the merge
logic between them.

Pins
----

Pins are placed by the flow inside the regions below, on Metal3 along the
west and east edges and on Metal2 along the south edge.

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - edge
   * - partition
     - ``smp_*``, ``desc_*``, ``bist_*``, ``clk_core``, ``rst_core_n``,
       ``scan_*``, ``test_mode``
     - west
   * - partition
     - ``llr_*``, ``sts_*``
     - east, the southern third
   * - bank
     - ``smp_*``, ``rst_core_n``
     - west
   * - bank
     - ``clk_core``
     - west, in the channel between ``u_ch1`` and ``u_ch2``
   * - bank
     - ``llr_*``
     - east, below the keep-out
   * - bank
     - ``ahb_*``, ``hclk``, ``hresetn``
     - south, under the east column
   * - bank
     - ``scan_*``, ``test_mode``
     - south, 20 to 600 um from the west corner

Power grid
----------

The partition's supply pins are its TopMetal1 straps, which run the full
height of the partition. The SRAMs' supply pins (``VDD!``, ``VDDARRAY!``
and ``VSS!``) run upright on Metal4, so a macro grid of Metal5 straps
crosses every SRAM and joins them to the TopMetal1 straps above. ``VDD!``
and ``VDDARRAY!`` are both connected to ``VDD``.

The bank's TopMetal2 straps run east to west over the whole die and join
every partition TopMetal1 pin that they cross through a macro grid that has
only connections. They come in pairs, VDD 6 um south of VSS, at a fifth of
the stack's period (601.02 um). One pair lies in each channel between the
partitions and in each margin, which feeds the rails there, and four pairs
cross each partition. In the bank's own regions, TopMetal1 straps join the
Metal1 rails to TopMetal2.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - use
     - width (um)
     - pitch (um)
     - first strap
   * - partition
     - Metal1
     - rails on every row
     - 0.44
     - 3.78
     - row edges
   * - partition
     - TopMetal1
     - straps and supply pins, upright
     - 4.0
     - 50.16, VDD 25.08 east of VSS
     - VSS centre 12.54 east of the core edge
   * - partition
     - Metal5
     - across the SRAMs
     - 2.0
     - 15.12, VDD 7.56 above VSS
     - VSS centre 3.78 above the SRAM's lower edge
   * - bank
     - Metal1
     - rails on the bank's own rows
     - 0.44
     - 3.78
     - row edges
   * - bank
     - TopMetal1
     - straps in the bank's own regions
     - 4.0
     - 50.16
     - as in the partition
   * - bank
     - Metal5
     - across the LLR queue SRAMs
     - 2.0
     - 15.12
     - as in the partition
   * - bank
     - TopMetal2
     - straps over the whole die
     - 10.0
     - 120.2, VSS 16 north of VDD
     - VDD centre at y 14.68

Each rail enters the bank only through five TopMetal2 taps from the chip
ring, three on the north edge and two on the south edge. A tap is 10 um
wide and runs from the die edge to the nearest strap of its own rail. Where
it crosses a strap of the other rail, that strap has an 18 um gap around
it. The grid makes pins where its straps meet the die edge, and the hook
removes them, because every pin would be a feed point for the IR analysis.

.. list-table::
   :header-rows: 1

   * - rail
     - edge
     - x of the west side (um)
   * - VDD
     - north
     - 620, 1,560, 2,500
   * - VSS
     - north
     - 660, 1,600, 2,540
   * - VDD
     - south
     - 1,100, 3,300
   * - VSS
     - south
     - 1,140, 3,340

The north taps lie over the stack, west of the keep-out. Of the south taps,
one of each rail is under the stack and one under the east column.

Scan
----

The flip-flops are swapped for their scan versions after the floorplan,
before the grid is built, and their scan enable is tied to ``scan_en``. The
chains are stitched after the first global placement, which runs without the
pins, in the order in which the flip-flops lie. The flip-flops of a clock are
split by height into one band for each of its chains. A chain starts at the
flip-flop nearest the southwest corner of its band and then always goes on
to the nearest flip-flop that is left. The first stage of each synchronizer
(``stage1_q``) is followed in its chain by its own second stage, so no chain
ends on a first stage. ``SCAN_CHAINS`` lists the chains as clock and bit
pairs.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - bits of ``scan_in`` and ``scan_out``
   * - partition
     - 2 on ``clk_core``
     - 0, 1
   * - bank
     - 2 on ``clk_core``, 1 on ``hclk``
     - 8, 9 (``clk_core``), 10 (``hclk``)

The flow's timing repair builds the buffer tree of ``scan_en``.

Checks
------

``scripts/check_floorplan.py`` reads a placed DEF and the level's flow
settings and checks them against the targets above: utilization, macro
orientations, the stack and its channels, the keep-out, pin sides, supply
pins and taps, routing layers, the scan enable and its tree, and that each
chain runs from its ``scan_in`` bit to its ``scan_out`` bit on one clock.
It prints a line for each check and exits with 1 on a miss and 2 on
anything that it can't read. For example:

.. code-block:: sh

   python3 scripts/check_floorplan.py bdm_channel build/bdm_channel/place/bdm_channel.def \
     flow/bdm_channel/config.mk

At the bank, you must give the keep-out check a legalized placement
(``3_place``), because global placement can leave cells inside a blockage
until the detailed placement moves them out.

``scripts/layout_picture.tcl`` draws a layout with OpenROAD's offscreen
GUI. It reads the LEF files in ``PICTURE_LEFS`` and the DEF in
``PICTURE_DEF``, and writes ``PICTURE_PNG`` at ``PICTURE_RESOLUTION`` um a
pixel:

.. code-block:: sh

   QT_QPA_PLATFORM=offscreen PICTURE_LEFS="..." PICTURE_DEF=bdm_bank.def \
     PICTURE_PNG=layout.png openroad -gui -exit scripts/layout_picture.tcl
