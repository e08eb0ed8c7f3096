Floorplan and power grid
========================

The bank is a 3:2 rectangle. The four channel partitions (``u_ch0`` to
``u_ch3``) are stacked from south to north in orientation N, with the
bank's own logic in a west column and in an east column below the keep-out.
The channels between the partitions carry wires only. Samples enter on the
west edge, LLRs leave on the east edge below the keep-out, and AHB-Lite and
the test pins are on the south edge. The keep-out for the process monitor
takes the northeast corner and holds nothing below TopMetal2.

The layout settings are in ``flow/bdm_channel/config.mk`` and
``flow/bdm_bank/config.mk``, arranged by stage of the flow, and the steps
that the stock flow does not cover are Tcl hooks in ``flow/scripts/``. The
commands that run the flow are in ``tools/``. Every size below follows from
the synthesized netlist, so when the netlist changes you must derive the
outline again in the same way and update ``DIE_AREA`` and ``CORE_AREA`` of
both levels, ``KEEPOUT_AREA``, ``STACK_ORIGIN`` and ``SUPPLY_TAPS``. The
TopMetal2 pitch is computed by the grid script from the partition's height.

Partition outline
-----------------

The partition is sized so that the routed partition, SRAMs included and
fill left out, uses 52% of its core (51.5 to 52.5%). The base is the cell
area of a routed partition, because the floorplan step, the clock tree,
the timing repair and the hold cells add about 19% to the synthesized
area, and an allowance guessed ahead of the layout proved too large (the
first outline allowed 15% growth and came out at 48.32% in layout 09a,
see ``runs/11_outline_peak_power.rst``).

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
     - 197,954
   * - cells of the synthesis (4 taps, layout 09a)
     - 29,084 cells
     - 392,806
   * - cells of the routed partition, fill left out (layout 09a)
     - with scan flip-flops, ties, tree, repair and hold cells
     - 468,781

The core area is therefore (468,781 + 197,954) / 0.52 = 1,282,183 um2.
Its height is chosen so that the bank comes out at 3:2 within the die
area of 7.6 mm2 (see below), which gives 133 rows of 3.78 um (502.74 um)
and a width of 2,550.72 um (5,314 sites of 0.48 um), or 1,282,349 um2.
One row at the south and north and 4.8 um at each end are added for the
pins, so the partition outline is 2,560.32 x 510.30 um, or 1,306,531 um2
against the limit of 1,310,000 um2. The routed partition on this outline
(layout 11a) holds 464,546 um2 of cells, because its wires are shorter,
and uses 51.66% of its core. With the start fill of the 4-tap window and
the sizing pass after the tree (layout 11c) it holds 474,088 um2 and uses
52.41%. The outline was not derived again for the larger netlist of
layout 11c (29,751 cells), because that partition still lands inside
51.5 to 52.5%.

Release 1.1 replaces the hold multiplexers of the rarely loaded register
groups by clock gates, and its routed partition holds 452,306 um2 of
cells, 50.71% of that core. The partition therefore keeps its 133 rows and
becomes 132 sites (63.36 um) narrower: a core of 2,487.36 um (5,182 sites)
and an outline of 2,496.96 x 510.30 um, or 1,274,197 um2. The routed
partition of layout 16 holds 452,972 um2 of cells and uses 52.05% of its
core, and that of layout 17, with smaller clock buffers, 452,170 um2 and
51.99% (``make floorplan-final-bdm_channel``).

Release 1.2 adds 27 spare clusters of 237.7 um2 each (6,418 um2, see Spare
cells below). On the release 1.1 outline the routed partition held
460,005 um2 of cells and used 52.62% of its core, because the repair also
placed about 1,400 um2 more than in layout 17. The partition therefore
keeps its 133 rows again and becomes 30 sites (14.40 um) wider: a core of
2,501.76 um and an outline of 2,511.36 x 510.30 um, or 1,281,547 um2. Its
routed partition holds 459,011 um2 of cells and uses 52.23% of its core
(``make floorplan-final-bdm_channel``, base of release 1.2).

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

The channels between the partitions are 39.9 um (95 tracks of 0.42 um) and
the east channel is 39.84 um (83 sites of 0.48 um), the widest that stay on
the routing grid within the limit of 40 um. The margins at the south and
north are 44.1 um, which puts the partitions on the track grid and makes
the core a whole number of rows (593). The bank's height is four
partitions, three channels and two margins:

4 x 510.30 + 3 x 39.9 + 2 x 44.1 = 2,249.10 um.

Its width is 1.5 times the height, rounded down to the site grid:
3,373.44 um, an area of 7,587,205 um2 against the limit of 7,600,000 um2.
Of the 133 rows that the partition can have, 133 is the tallest for which
the bank stays under that limit at 3:2 (134 rows give 7,690,038 um2).

The west column is sized by what it carries. It holds the steering, the
clock trunk and the reset pipeline, 61,824 um2 of cells in layout 10a,
which would fit in a column of 60 um. It also carries the upright supply
current from the four north taps and the two south taps above it to the
southern and northern partitions, because the partitions do not conduct in
the bank's IR analysis. In layout 10a its TopMetal1 straps carried 15 to
18 mA of VDD current across the channels, and the bank's worst VDD drop lay
in the west column at mid-height. Three pairs of 16 um straps at a pitch of
50.16 um take 4.8 + 3 x 50.16 = 155.28 um, and the column ends on the site
grid at 160.32 um. In release 1.0 the partitions began there.

The narrower partition of release 1.1 keeps its east edge at 2,720.64 um,
so the stack begins at 223.68 um and a strip of 63.36 um lies between the
column and the stack. The wider partition of release 1.2 begins at
209.28 um, and the strip is 48.96 um. Global placement keeps the top's cells west of
160.32 um, as in release 1.0, because it otherwise filled the strip with
the descriptor queue's storage, next to its reader, and the ``hclk`` tree
then spanned the die. The strip keeps its rows and rails and is opened
after global placement, so that repair buffers, clock cells and the
partitions' antenna diodes can use it (``runs/16_clock_gates.rst``).
The descriptor queue's storage words are the first registers behind
``ahb_hwdata``, and without their hold multiplexers global placement drew
them toward steering. The descriptor queue and the AHB registers are
therefore guided to the east column's south end (2,760.48 to 3,368.64 um,
3.78 to 600 um), below the LLR queue SRAMs and beside the AHB pins
(``runs/17_clock_slew.rst``).

The bank's signal pins stay where release 1.0 handed them to the chip.
``flow/bdm_bank/pins_release_1_0.tcl``, written by ``scripts/bank_pins.py``
from release 1.0's LEF view, places each of them, and the pin placer has
none left to place.

The east column takes the rest of the width: 3,373.44 - 160.32 - 2,560.32
- 39.84 = 612.96 um, in both releases. The keep-out is a tenth of the bank, 758,720 um2,
which is 612.96 um wide and 1,237.80 um tall at the northeast corner. Its
south edge is rounded to the track grid at y 1,011.36 um, which gives
758,685 um2. Below it the east column is 1,011.36 um tall, or 620,000 um2.
It holds the LLR queue SRAMs (2 x 49,490 um2), the LLR merge, the AHB-Lite
registers, BIST and the crossings, 214,721 um2 in all in layout 10a, so
it is about a third full. Its width also holds an SRAM (416.64 um) with
room for the merge logic on both sides.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
   * - west column (steering, clock root, reset pipeline)
     - 0 to 160.32
     - 0 to 2,249.10
   * - strip to the stack (cells only after global placement)
     - 160.32 to 209.28 (1.1: 223.68)
     - 0 to 2,249.10
   * - ``u_ch0``
     - 209.28 to 2,720.64 (1.1: 223.68, 1.0: 160.32)
     - 44.10 to 554.40
   * - ``u_ch1``
     - 209.28 to 2,720.64
     - 594.30 to 1,104.60
   * - ``u_ch2``
     - 209.28 to 2,720.64
     - 1,144.50 to 1,654.80
   * - ``u_ch3``
     - 209.28 to 2,720.64
     - 1,694.70 to 2,205.00
   * - east channel (LLR buses of the partitions beside the keep-out)
     - 2,720.64 to 2,760.48
     - 0 to 2,249.10
   * - east column (LLR merge and queue, AHB-Lite, BIST, crossings)
     - 2,760.48 to 3,373.44
     - 0 to 1,011.36
   * - keep-out
     - 2,760.48 to 3,373.44
     - 1,011.36 to 2,249.10

The floorplan hook puts a routing obstruction on every layer from Metal1
to TopVia2 over the keep-out, and a placement blockage that reaches two
sites (0.96 um) further west and one row (3.78 um) further south, so
neither cells nor any grid below TopMetal2 can enter it. The margin keeps
the cells' n-well and implant shapes, which reach up to 0.24 um past a
cell's outline, out of the keep-out. The TopMetal2 straps pass over it.

The two LLR queue SRAMs (256x32) are centred in the east column, the upper
one in orientation N with its top 16 um or more below the keep-out, and the
lower one in FS 120 um further south, so that their pins face the merge
logic between them.

Spare cells
-----------

From release 1.2 both levels carry clusters of spare cells in their base
layers, so that a change of function can be made in the metal layers
alone. ``flow/scripts/spare_cells.tcl`` adds them after the first global
placement, before the scan chains are stitched, and
``flow/scripts/spare_units.tcl`` places the top's clusters once global
placement has placed their units. A cluster holds the cells below, in two
rows: the ties and the flip-flop in one, the gates in the next. It is
237.7 um2.

.. list-table::
   :header-rows: 1

   * - cells
     - wiring in the base
   * - ``sg13g2_nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``, ``xor2_1``,
       ``a21oi_1``, ``o21ai_1``, ``mux2_1``, two ``inv_1``, ``buf_2``,
       ``buf_4``, ``dlygate4sd3_1``
     - every input tied, every output open, marked dont_touch
   * - two ``sg13g2_antennanp``
     - open, marked dont_touch
   * - ``sg13g2_sdfrbpq_1``
     - an ordinary sink of the ungated clock and link of a scan chain, with
       ``SCE`` on ``scan_en``, ``D`` tied and ``RESET_B`` tied inactive;
       not marked, because the tree builder stops on a marked sink
   * - three ``sg13g2_tielo``, one ``sg13g2_tiehi``
     - at most 7 pins a tie, marked dont_touch

In the partition the clusters stand in columns at a pitch of 250 um (10
columns over the 2,501.76 um core). A column clear of the SRAMs holds
three clusters at 1/6, 1/2 and 5/6 of the core height. Where SRAMs cut a
column, the free span between them gets two clusters at 1/4 and 3/4 of
its height, so that the cells between an SRAM pair stay within reach. That
gives 27 clusters (540 cells, 6,418 um2, 1.40% of the routed cell area).
Every standard cell lies within 151 um of a cluster in open rows, and the
cells in the strips between the SRAMs' outer edges and the core edge lie
up to about 165 um away. ``make spares-bdm_channel`` reports the largest
distance (161.4 um in the base of release 1.2, limit 170 um).

The top gets one cluster at the median of each unit's registers: the AHB
registers and the descriptor queue on ``hclk``, and steering, the LLR merge
and BIST on ``clk_core``. The median keeps BIST's registers at the west
column from pulling its cluster into a channel. Every input port that no
logic reads (``ahb_haddr[1:0]``, ``ahb_hsize``, ``ahb_hburst``,
``ahb_hprot``, ``ahb_htrans[0]`` and ``ahb_hwdata[31:19]``, 26 pins) gets a
``sg13g2_buf_2`` beside its pin with its output open
(``flow/scripts/unread_inputs.tcl``), so that a change that reads the port
connects only the buffer's output. The buffers near the AHB pins join the
AHB units' region, or legalization moves them out of it.

Channels and placement
----------------------

The macro placement hook puts a hard placement blockage over each channel
between two partitions, taken from the partitions' placed boxes, and the
row hook removes the rows under every hard blockage, the keep-out
included. The placer and the repair can then only place top cells in the
two columns, the east channel and the margins.

Global placement still leaves a few cells inside the blockages, where a
net between the two columns pulls them. The top therefore legalizes its
placement right after global placement (``flow/scripts/legalize.tcl``),
before the repair buffers the long nets. Without that step the legalizer
moved such cells by up to 1.1 mm after the repair, and the burst intake
gate (``u_burst_steering.gate_q``) missed by 6 ns (``runs/05_top_channel_blockages.rst``).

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
       ``scan_*``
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
only connections. They come in pairs of 16 um straps, VDD 6 um south of
VSS, at a fifth of the stack's period: (510.30 + 39.9) / 5 = 110.04 um.
The first VDD strap is placed so that one pair is centred in each channel
between the partitions, and one pair then also lies in each margin, which
feeds the rails there. Four pairs cross each partition. In the bank's own
regions, TopMetal1 straps join the Metal1 rails to TopMetal2. The straps
were 10 um wide up to layout 10a. At peak power the top's drop at the
middle of the stack was then the largest share of its budget, because the
current reaches the partitions' pins only along these straps, so they were
widened to 16 um. They cover 29% of TopMetal2.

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
     - straps in the west column
     - 16.0
     - 50.16
     - as in the partition
   * - bank
     - TopMetal1
     - straps in the bank's other regions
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
     - 16.0
     - 110.04, VSS 22 north of VDD
     - VDD centre at y 13.15
   * - bank
     - TopMetal2
     - links from the middle north taps to the straps over ``u_ch3``, upright
     - 16.0
     -
     - VDD x 1,457 to 1,473, VSS x 1,504 to 1,520

Each rail enters the bank only through five TopMetal2 taps from the chip
ring, three on the north edge and two on the south edge. A tap is 10 um
wide and runs from the die edge to the nearest strap of its own rail. Where
it crosses a strap of the other rail, that strap has an 18 um gap around
it. The grid makes pins where its straps meet the die edge, and the hook
removes them, because every pin would be a feed point for the IR analysis.

The bank's IR analysis draws each partition's current at its pins and
does not conduct through the partitions, so the current reaches the stack
only through the TopMetal1 straps of the west column, the east channel and
the east column, and along the TopMetal2 straps from there. The taps
therefore stand over those straps. Two north pairs and one south pair lie
over the west column, each tap over a 16 um strap of its own rail. The
other south pair lies under the east column, which has no north tap
because the keep-out lies above it. The third north pair, in the middle of
the north edge, feeds the TopMetal2 straps along the north margin, which
lie north of ``u_ch3`` and cross none of its pins, so each of these two
taps has a link down to the straps over ``u_ch3`` (see below).

Where a tap crosses a strap of the other rail, the gap cuts that strap in
two, and a piece that no via joins to the grid is removed. The north VSS
tap at 62.5 um stands between the gaps of the two VDD taps beside it, so
it feeds a 32 um piece of its TopMetal2 strap, which passes the tap's
whole current through one via array into the 16 um TopMetal1 strap below.
The south-east VSS tap stands at 3,170 um, so that its gap in the VDD
TopMetal2 strap (3,166 to 3,184 um) lies between the VDD TopMetal1 straps
at 3,152.34 and 3,202.5 um and takes no via away from them. Up to layout
10a it stood at 3,190 um, and its gap took the via of the strap at 3,202.5
um, whose current then ran through the Metal1 rails. The east channel has
no tap. Its TopMetal1 straps (VSS at x 2,725.98 um and VDD at 2,751.06 um)
now lie wholly inside the channel and run its full height, so every row
beside it is fed from the grid script's own straps. Up to layout 10a the
channel's VDD strap touched the partitions' edge and was cut beside every
partition, and the grid generator had added a strap of its own to feed
the rows.

.. list-table::
   :header-rows: 1

   * - rail
     - edge
     - x of the west side (um)
   * - VDD
     - north
     - 37.42, 87.58, 1,460
   * - VSS
     - north
     - 62.5, 112.66, 1,500
   * - VDD
     - south
     - 37.42, 3,150
   * - VSS
     - south
     - 12.34, 3,170

The tap pins stay in the layout for the chip's integration, but the IR
analysis of the sign-off run is fed only at one point of each tap, 5 um
in from its west side and 2 um inside the die edge (y 2,247.10 um on the
north edge and 2.0 um on the south edge). These ten points are the
``[power]`` sources of ``signoff/bdm_bank.toml``. If you move a tap in
``SUPPLY_TAPS``, you must move its source point with it.

A link is a 16 um TopMetal2 strip from the margin strap of a middle north
tap down to the nearest strap of the same rail over ``u_ch3``, which is
the pair at y 2,103.91 um (VDD) and 2,125.91 um (VSS). The tap hook finds
the northern partition by its position and links every north tap that
stands over it. Where a link crosses a strap of the other rail, that strap
gets a gap as it does at a tap. The VDD link (x 1,457 to 1,473 um, under
its tap) cuts the VSS strap over ``u_ch3``, whose two pieces both keep
their vias to the partition's pins. The VSS link must cross the VDD margin
strap. Centred on its tap, its gap would take away the via of the margin's
VDD TopMetal1 strap at x 1,497.06 um, so the hook moves the link east in
1 um steps until the gap clears every via, which puts it at x 1,504 to
1,520 um. The part of the VDD margin strap east of the gap is then fed
only from the east channel's VDD strap, and the Metal1 rails of the margin
rows carry some current across the gap (0.10 mA each, 23.07% of the LEF
limit, in the flat run of ``runs/15_north_taps.rst``).

The taps do not share the current evenly. The table gives each tap's
current in the flat run of the bank with all four partitions' grids
(``make flat-ir-em``), fed at the taps' pins, at the peak power of the
four-interval window. The first column of each rail is layout 11c
without the links and the second is the layout with them, both at release
1.0's power (122.38 mW at 1.2 V, 101.98 mA a rail, from
``runs/15_north_taps.rst``). The third is release 1.1 (layout 17, with
the links) at its own power (101.93 mW, 84.94 mA a rail, from its ``make
signoff`` run, ``runs/19_release_1_1.rst``). Without the links the middle
north pair fed only the north margin and carried the least. With them it
carries more than either north pair over the west column, and every other
tap carries less than before.

.. list-table::
   :header-rows: 1

   * - tap (x of its middle, edge)
     - VDD, 11c (mA)
     - VDD, links (mA)
     - VDD, 1.1 (mA)
     - VSS, 11c (mA)
     - VSS, links (mA)
     - VSS, 1.1 (mA)
   * - 42.42 south (VDD), 17.34 south (VSS)
     - 33.66
     - 31.63
     - 26.88
     - 30.95
     - 28.93
     - 23.96
   * - 42.42 north (VDD), 67.5 north (VSS)
     - 16.20
     - 11.40
     - 9.51
     - 18.49
     - 13.03
     - 8.22
   * - 92.58 north (VDD), 117.66 north (VSS)
     - 20.32
     - 14.35
     - 12.88
     - 19.09
     - 13.27
     - 16.78
   * - 1,465 north (VDD), 1,505 north (VSS)
     - 5.40
     - 19.34
     - 15.94
     - 4.87
     - 19.48
     - 14.95
   * - 3,155 south (VDD), 3,175 south (VSS)
     - 26.40
     - 25.29
     - 19.74
     - 28.59
     - 27.28
     - 21.03

TopMetal2 holds only the supply straps, the taps and the two links, about
29.9% of its area (a pair of 16 um straps every 110.04 um), between the
kit's minimum and maximum global TopMetal2 densities of 25% and 70%. The
links raise it by 0.03 points. The sign-off runs do not check density,
and the bank adds no fill of its own.

Clock trees
-----------

The partition's tree is built by the router's tree builder with clusters
of at most 8 sinks, because the kit's Liberty limits every fanout to 8,
clock nets included. The four SRAM clock pins (``A_CLK`` and
``A_BIST_CLK`` of each SRAM) are taken off ``clk_core`` before the tree is
built (``flow/scripts/cts_sram_off.tcl``) and hung back afterwards
(``flow/scripts/sram_clocks.tcl``). Each SRAM gets a ``sg13g2_buf_4`` of its
own next to its clock pins, fed from the tree net whose arrival at the slow
corner comes nearest to the registers' mean latency less 0.5 ns
(``SRAM_CLOCK_LEAD``). Only nets with fewer than 8 loads are taken, and
the hook moves a buffer to another net up to three times until the SRAM
arrives within 50 ps of that aim. The lead gives the SRAM inputs part of
their hold time of 0.85 to 1.1 ns and gives the read paths the same margin.
Delay cells close the rest of the hold.

After the tree, ``flow/scripts/cts_repair.tcl`` reads the constraints
again with ``clock_tree_built`` set, so that the port budgets count from
the registers' mean clock arrival and not from the clock port, and only
then repairs setup and hold with a hold margin of 0.1 ns. In the partition
a second pass then sizes up the cells of every path with less than 0.3 ns
of setup slack, without adding buffers (``SETUP_SIZING_MARGIN``). Flat
timing of the bank reads the partition's worst paths about 0.3 ns lower
than the partition's own sign-off, and a repair that buffered to that
margin pushed the partition over 52.5% (``runs/11_outline_peak_power.rst``).
The stock repair inside the tree step is switched off
(``SKIP_CTS_REPAIR_TIMING``), because it works against the budgets of
ideal clocks. The port net
``clk_core`` and the output net of the first tree buffer get the rule
``clock_double``, which doubles the width and the spacing of every layer.

At the top, the four partition clock pins are also taken off
``clk_core`` before the tree is built, and ``flow/scripts/clock_trunk.tcl``
builds their trunk afterwards in the west column. Three ``sg13g2_buf_8``
stand on one upright line at x 140 um. Each of the two level-one buffers
stands midway between the clock pins of two neighbouring partitions, and
the root stands midway between the level-one buffers, so every pin is
the same wire length from the root. With the partition pitch of 550.2 um
the positions are as follows (layout 11c, from the ``clock trunk`` lines
of the flow's log ``4_1_cts.log`` in ``make final-bdm_bank``).

.. list-table::
   :header-rows: 1

   * - cell
     - drives
     - y (um)
   * - ``clock_trunk_root``
     - both level-one buffers
     - 1,057.98
   * - ``clock_trunk_south``
     - ``u_ch0``, ``u_ch1`` (pins at 232.68 and 782.88)
     - 507.78
   * - ``clock_trunk_north``
     - ``u_ch2``, ``u_ch3`` (pins at 1,333.08 and 1,883.28)
     - 1,608.18

The top's own registers keep the tree that the tree builder made from the
port, which reaches the east column as a separate trunk. The hook then
balances the two sides at the slow corner. A partition's port registers see
the clock at the trunk's arrival at its pin plus their mean latency behind
the pin, which ``flow/scripts/partition_latency.tcl`` measures on the
routed partition at slow and writes to ``clock_latency.txt`` beside its
views. The port registers are the first registers behind each input and
the last in front of each output, through at most four cells, and scan
pins are left out. They take part in every path between the levels. The
hook puts delay cells (``sg13g2_dlygate4sd3_1``) or buffers in front of the
earlier side until the top's mean register latency and the partitions' port
registers differ by at most 0.1 ns. Up to layout 10a the trunk was balanced
against the ``max_clock_tree_path`` of the partition's slow view, its
latest register, which left the top's registers 0.39 ns late on average. The trunk nets and
the port net get ``clock_double``. ``hclk`` has its own tree, which stays
in the east column with its registers.

The LLR queue SRAMs of the top are hung 0.5 ns ahead of the top's
registers in the same way as the partition's SRAMs.

Before global routing, ``flow/scripts/partition_antennas.tcl`` places an
``sg13g2_antennanp`` 3 um outside each partition input pin and beside each
gate that a partition output drives, because the partition's abstract has
no antenna values and the router's antenna check cannot see these wires.

``scripts/check_clock_ndr.py`` reads a routed DEF and the technology LEF
and checks that each named net is routed, carries a non-default rule, and
that the rule has at least twice the LEF's width and spacing on every
layer that the net uses. The router narrows a wire to the default width
where it enters a pin, and a narrow run of up to 5 um is accepted for
that. Run it on both levels with:

.. code-block:: sh

   make clock-rule-bdm_channel
   make clock-rule-bdm_bank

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

Layout results
--------------

The figures come from layout 17 (release 1.1), which ``make signoff``
built from a clean checkout of commit 3ef59ef
(``runs/19_release_1_1.rst``); release 1.0's (layout 11c) are given
beside them. Slacks
are at the slow corner (slow_1p08V_125C) for setup and at the fast corner
for hold, with parasitics extracted by the sign-off command. The SRAM
figures come from the kit's views, and the partition's figures at the top
from its routed views.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - made by
   * - routed partition utilization, SRAMs included, fill left out
     - 51.99% (1.0: 52.41%)
     - ``make floorplan-final-bdm_channel``
   * - partition setup and hold slack
     - +0.479 ns, +0.090 ns (1.0: +0.329 ns, +0.082 ns)
     - ``signoff run signoff/bdm_channel.toml``
   * - bank setup and hold slack
     - +0.529 ns, +0.067 ns (1.0: +1.020 ns, +0.087 ns)
     - ``signoff run signoff/bdm_bank.toml``
   * - bank cells in the channels and the keep-out
     - 0
     - ``make floorplan-final-bdm_bank``

The pictures are those of layout 17 (release 1.1). The routed bank shows the four partitions as their abstracts, the
TopMetal2 strap pairs with one pair in each channel and margin, the west
column, the east column with the LLR queue SRAMs below the keep-out, and
the empty keep-out in the northeast corner:

.. image:: images/bdm_bank_routed.png
   :width: 100%

The routed partition shows the sample SRAMs at the west end, the
soft-decision SRAMs at the east end, the standard cells between them and
the upright TopMetal1 straps:

.. image:: images/bdm_channel_routed.png
   :width: 100%

The carrier loop's four stages are reported by ``flow/scripts/loop_stages.tcl``
after global and after detailed placement of the partition. Each stage is
named by the registers that end it. The table gives the figures of layout
11c, with ideal clocks and wires estimated from the placement, from the
flow's logs (``3_3_place_gp.log`` and ``3_5_place_dp.log``).

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - slack at global placement (ns)
     - slack after detailed placement (ns)
   * - C0, loop filter and phase accumulator
     - ``u_loop_filter`` ``phase``, ``integ``, ``phase_index``
     - +0.557
     - +0.555
   * - C1, sine and cosine table
     - ``u_nco_rotator`` ``sine``, ``cosine``
     - +0.847
     - +1.005
   * - C2, rotator
     - ``u_nco_rotator`` ``z_i``, ``z_q``
     - +0.550
     - +0.406
   * - C3, slicer and phase error
     - ``u_soft_demapper`` ``phase_error``
     - +0.380
     - +0.177

Checks
------

``scripts/check_floorplan.py`` reads a placed DEF and the level's flow
settings and checks them against the targets above: utilization, macro
orientations, the stack and its channels, the cells and blockages in the
channels, the keep-out, pin sides, supply pins and taps, routing layers,
the scan enable and its tree, and that each chain runs from its ``scan_in``
bit to its ``scan_out`` bit on one clock. It prints a line for each check
and exits with 1 on a miss and 2 on anything that it can't read. The
Makefile runs it on both levels:

.. code-block:: sh

   make floorplan-check-bdm_channel
   make floorplan-check-bdm_bank

The top's placement goes on through detailed placement and is exported
from ``3_place``, because only a legalized placement shows whether a cell
is left in a blockage. It reads the partition's views from
``build/bdm_channel/views``, which ``make views-placed-bdm_channel`` writes
from the placed partition and ``make views-bdm_channel`` from the routed
one.

``scripts/layout_picture.tcl`` draws a layout with OpenROAD's offscreen
GUI. It reads the LEF files in ``PICTURE_LEFS`` and the DEF in
``PICTURE_DEF``, and writes ``PICTURE_PNG`` at ``PICTURE_RESOLUTION`` um a
pixel:

.. code-block:: sh

   QT_QPA_PLATFORM=offscreen PICTURE_LEFS="..." PICTURE_DEF=bdm_bank.def \
     PICTURE_PNG=layout.png openroad -gui -exit scripts/layout_picture.tcl

The pictures in ``doc/images`` were drawn by ``make pictures`` from the
final DEF files at 2.64 um a pixel (partition) and 3.52 um a pixel (bank),
about 1,000 pixels wide, and reduced to 16 colours with ``convert -colors
16`` to keep them small.
