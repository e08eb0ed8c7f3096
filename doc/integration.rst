Integration notes
=================

The bank ``bdm_bank`` is handed to the chip as a hard block with its four
channel partitions (``bdm_channel``, instances ``u_ch0`` to ``u_ch3``)
inside. You place it as one macro, feed it at its ten TopMetal2 supply
taps, and time it from its own Liberty views. The partition's views are
handed over as well, for flat timing and for reviews, but the chip needs
only the top's.

Every figure on this page comes from layout 17 of both levels (release
1.1), built and signed off by the ``make signoff`` run of commit 3ef59ef
from a clean checkout (``runs/19_release_1_1.rst``), unless it names
another run. Each table says which command prints it, and you should
take the values from the views in ``build/handoff`` whenever they disagree
with this page.

Outline and keep-out
--------------------

The block is a rectangle of 3,373.44 x 2,249.10 um (``DIE_AREA`` in
``flow/bdm_bank/config.mk``, ``SIZE`` in the LEF). The northeast corner,
from x 2,760.48 um to the east edge and from y 1,011.36 um to the north
edge (``KEEPOUT_AREA``), is kept free for the chip's process monitor and
its sense lines. The block has no cell, wire, via or grid below TopMetal2
there. Its TopMetal2 supply straps pass over the keep-out.

The hand-off LEF describes this with its obstructions. Metal1 to TopMetal1
are obstructed over the whole outline except the keep-out, and TopMetal2 is
obstructed over the whole outline. You can therefore place and route the
monitor in the keep-out on every layer up to TopMetal1, and you must keep
TopMetal2 out of the whole block.

Pins
----

Signal pins are on Metal3 along the west and east edges and on Metal2 along
the south edge. No signal pin is on the north edge. The table gives each
group's span along its edge, from the south end or the west end. It is
printed by ``python3 scripts/handoff.py pins bdm_bank
build/handoff/bdm_bank/bdm_bank.lef``.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - span (um)
   * - ``rst_core_n``
     - west
     - Metal3
     - 460.74
   * - ``smp_data[47:0]``, ``smp_valid``, ``smp_ready``, ``smp_last``
     - west
     - Metal3
     - 1,021.86 to 1,257.90
   * - ``clk_core``
     - west
     - Metal3
     - 1,106.70
   * - ``llr_data[31:0]``, ``llr_valid``, ``llr_ready``, ``llr_last``
     - east
     - Metal3
     - 493.50 to 763.14
   * - ``scan_in[10:0]``, ``scan_out[10:0]``, ``scan_en``, ``test_mode``
     - south
     - Metal2
     - 20.64 to 599.52
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - south
     - Metal2
     - 2,780.64 to 3,352.80

``clk_core`` enters between ``u_ch1`` and ``u_ch2``, so that its trunk in
the west column has the same length to every partition. ``hclk`` enters in
the middle of the AHB-Lite pins under the east column, which holds all of
the ``hclk`` logic.

Supply taps
-----------

Each rail enters the block only through five TopMetal2 taps, three on the
north edge and two on the south edge. A tap is 10 um wide and runs from the
die edge to the nearest TopMetal2 strap of its rail. The LEF gives the taps
as the only ports of ``VDD`` and ``VSS``, and ``SUPPLY_TAPS`` in
``flow/bdm_bank/config.mk`` places them. Your ring must connect to every
tap, because the block's IR drop and EM were analysed with all ten taps
fed and with nothing else.

The currents below are those of the flat supply run of the bank with all
four partitions' grids (``make flat-ir-em``), at the power of the
workload's steady-state window of four burst intervals, which is the peak
power. The column of release 1.1 is its ``make signoff`` run, at 101.93
mW, or 84.94 mA a rail. The columns 11c and linked are layout 11c as
handed over at release 1.0 and that layout with the middle north pair
linked to the TopMetal2 straps over ``u_ch3``, both at release 1.0's
122.38 mW, or 101.98 mA a rail (``runs/15_north_taps.rst``, read with a
tap count that could count current passing through a tap twice, which
added at most 0.03 mA a rail there). The taps themselves are the same in
all three. ``make power-reports`` gives these currents in its flat
report.

.. list-table::
   :header-rows: 1

   * - rail
     - edge
     - x (um)
     - y (um)
     - 11c (mA)
     - linked (mA)
     - release 1.1 (mA)
   * - VDD
     - north
     - 37.42 to 47.42
     - 2,205.95 to 2,249.10
     - 16.20
     - 11.40
     - 9.51
   * - VDD
     - north
     - 87.58 to 97.58
     - 2,205.95 to 2,249.10
     - 20.32
     - 14.35
     - 12.88
   * - VDD
     - north
     - 1,460 to 1,470
     - 2,205.95 to 2,249.10
     - 5.40
     - 19.34
     - 15.94
   * - VDD
     - south
     - 37.42 to 47.42
     - 0 to 21.15
     - 33.66
     - 31.63
     - 26.88
   * - VDD
     - south
     - 3,150 to 3,160
     - 0 to 21.15
     - 26.40
     - 25.29
     - 19.74
   * - VSS
     - north
     - 62.5 to 72.5
     - 2,227.95 to 2,249.10
     - 18.49
     - 13.03
     - 8.22
   * - VSS
     - north
     - 112.66 to 122.66
     - 2,227.95 to 2,249.10
     - 19.09
     - 13.27
     - 16.78
   * - VSS
     - north
     - 1,500 to 1,510
     - 2,227.95 to 2,249.10
     - 4.87
     - 19.48
     - 14.95
   * - VSS
     - south
     - 12.34 to 22.34
     - 0 to 43.15
     - 30.95
     - 28.93
     - 23.96
   * - VSS
     - south
     - 3,170 to 3,180
     - 0 to 43.15
     - 28.59
     - 27.28
     - 21.03

In release 1.1 the flat run's worst drop is 0.773% on VDD and 0.766% on
VSS, against the 1.6% that the specification allows the block, and the
worst supply wire carries 19.02% of its LEF DC limit, against 42%. At
release 1.0's power, the links had taken the drop from 1.080% and 1.125%
(11c) to 0.961% and 0.987%, and the worst wire from 19.34% to 23.07%. Without the links the
middle north pair carried little, because it fed only the straps along
the north margin. Size your ring for the largest tap current, not for the
mean.

Clocks
------

``clk_core`` runs at 137.5 MHz (7.27 ns) in mission mode and ``hclk`` at
50 MHz (20 ns). The two are asynchronous, and both run at 25 MHz (40 ns)
in scan shift. The bank has no clock output and no generated clock.

The table gives the insertion delay from each clock pin to the
registers and the skew over every register of the clock in all levels.
The top's registers are given as their mean and range, and the partitions'
as the range of the four instances' means and, in brackets, the range over
all their registers. The figures come from ``make flat-timing`` in mode
``func``, with the sign-off runs' extraction, in the ``make signoff``
run of release 1.4 (``runs/23_short_hresetn.rst``). The SRAM clock pins
are fed about 0.5 ns ahead of the registers on purpose and are left out
of the skew. The ``hclk`` registers of the descriptor storage and the AHB
read data sit behind clock gates, and the free registers are balanced to
the gated ones, so the ``hclk`` insertion delay is longer than release
1.0's 0.634 ns at slow (``runs/19_release_1_1.rst``). The ``clk_core``
skew is analysed in ``runs/18_clock_skew.rst``.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - top registers (ns)
     - partition registers (ns)
     - SRAM clock pins (ns)
     - skew (ns)
   * - ``clk_core``
     - slow_1p08V_125C
     - 3.269 (3.097 to 3.511)
     - 3.148 to 3.152 (3.078 to 3.393)
     - 2.331 to 2.895
     - 0.433
   * - ``clk_core``
     - fast_1p32V_m40C
     - 1.303 (1.222 to 1.412)
     - 1.325 to 1.327 (1.281 to 1.394)
     - 0.966 to 1.152
     - 0.190
   * - ``hclk``
     - slow_1p08V_125C
     - 1.216 (1.179 to 1.254)
     -
     -
     - 0.075
   * - ``hclk``
     - fast_1p32V_m40C
     - 0.489 (0.466 to 0.509)
     -
     -
     - 0.043

The bank's Liberty views fold this latency into their arcs, so you balance
the chip's tree to the ``clk_core`` and ``hclk`` pins and time the bank
from its views. Every port budget below counts from the mean arrival at
the bank's own registers.

Resets
------

Both resets are active low and asserted asynchronously. ``rst_core_n``
may be released at any time, because the bank synchronizes it. ``hresetn``
must be released in step with ``hclk``, as AHB-Lite requires, and its
release is timed like an AHB input (8 ns on ``hclk``). Either reset can be
asserted alone while the other domain runs.

.. list-table::
   :header-rows: 1

   * - reset asserted alone
     - core domain (``clk_core``)
     - AHB domain (``hclk``)
   * - ``rst_core_n``
     - Every burst, queued LLR transfer and descriptor is discarded, and a
       running BIST is abandoned. ``smp_ready`` and ``llr_valid`` are 0
       from the assertion until after the release.
     - Keeps running. ``STATUS.CORE_RESET`` reads 1 and
       ``STATUS.QUEUE_COUNT`` reads 0. Descriptor pushes and writes to
       ``CTRL`` and ``BIST_CTRL`` get an ERROR response. Other registers
       keep their values.
   * - ``hresetn``
     - Keeps running. Bursts already started finish and send their LLRs,
       queued descriptors are discarded, and ``CTRL`` returns to its reset
       value, so the intake opens. A running BIST finishes and its result
       is lost. A burst whose first word arrives as ``hresetn`` is
       asserted either runs with its own descriptor or waits, with
       ``smp_ready`` at 0, for a descriptor pushed after the release.
     - Every register returns to its reset value. ``ahb_hreadyout`` is 1,
       ``ahb_hresp`` 0 and ``ahb_irq`` 0 during the reset.

These outcomes hold for a reset of any length, including an ``hresetn``
pulse shorter than one ``clk_core`` cycle. Either reset leaves the
descriptor queue empty. After ``rst_core_n`` the
channelizer must start a new burst, because the first word taken after the
release is the first word of a burst. After ``hresetn`` the first AHB
transfer may start in the first cycle after the release. Push new
descriptors only once ``STATUS.CORE_RESET`` reads 0.

To resume after ``hresetn`` alone, push again, in order, a descriptor for
every burst that the channelizer has not started. To know how many, write
``CTRL`` = 0, wait 12 ``hclk`` cycles, and read ``QUEUE_COUNT`` before you
assert ``hresetn``.

Port budgets
------------

Each budget is the time that the chip may use outside the bank, counted
from the mean clock arrival at the bank's registers. Inputs are assumed to
be driven by ``sg13g2_buf_2``. Outputs are timed into 10 fF, and the LLR
outputs into 20 fF. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - mission mode (ns)
     - scan shift (ns)
   * - ``smp_valid``, ``smp_data``, ``smp_last``, ``smp_ready``
     - ``clk_core``
     - 3.3 in and out
     - 10
   * - ``llr_valid``, ``llr_data``, ``llr_last``, ``llr_ready``
     - ``clk_core``
     - 3.6 in and out
     - 10
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 8 in and out
     - 10
   * - ``scan_en``, ``test_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``clk_core``
     - 1, the pins are held
     - 10
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``hclk``
     - 1, the pins are held
     - 10
   * - ``rst_core_n``
     - ``clk_core``
     - assertion within 7.27, release not timed
     - 10

The budgets and the exceptions behind them are derived in
:doc:`constraints`, and the resolved constraints of each mode are handed
over as ``bdm_bank_func.sdc`` and ``bdm_bank_shift.sdc``.

Scan
----

Every flip-flop is a scan flip-flop, in 11 chains. Shift mode holds
``scan_en`` and ``test_mode`` at 1, shifts at 25 MHz on both clocks, and
needs ``rst_core_n`` and ``hresetn`` held inactive, because ``test_mode``
routes the raw reset pins past the synchronizers. Each clock shifts its
own chains, and there is no test clock mux. In mission mode both pins must
be 0.

.. list-table::
   :header-rows: 1

   * - chains (``scan_in`` and ``scan_out`` bits)
     - clock
     - flip-flops
   * - 0 and 1 (``u_ch0``), 2 and 3 (``u_ch1``), 4 and 5 (``u_ch2``), 6 and 7 (``u_ch3``)
     - ``clk_core``
     - 1,517 and 1,518 in each partition
   * - 8, 9 (the bank's own)
     - ``clk_core``
     - 664, 655
   * - 10 (the bank's own)
     - ``hclk``
     - 434

The lengths are those of ``make scan-bdm_bank`` on the final netlists of
release 1.4 (13,893 flip-flops with the spare flip-flops, longest chain
1,518). A full load takes 1,518 shift cycles, or 60.7 us at 25 MHz. The SRAMs are not in the chains
and are tested by the memory BIST.

Memory BIST
-----------

The BIST runs March C- over all 18 SRAMs in parallel through their BIST
ports. You start it and read its result over AHB-Lite, in mission mode,
with both resets released:

1. Write 1 to ``BIST_CTRL.START`` (0x024). ``BIST_STATUS.BUSY`` (0x028,
   bit 0) rises, ``DONE``, ``FAIL`` and ``BIST_FAIL`` are cleared, and the
   intake closes.
2. Bursts already started finish and their LLRs leave, and then the BIST
   runs. Descriptors stay queued.
3. Wait for ``BIST_STATUS.DONE`` (bit 1), or set ``IRQ_ENABLE`` bit 2 and
   wait for ``ahb_irq`` with ``IRQ_STATUS.BIST_DONE``.
4. Read ``BIST_STATUS.FAIL`` (bit 2) and ``BIST_FAIL`` (0x02C), which has
   one bit an SRAM: bit ``4k`` to ``4k+3`` for the sample and soft SRAMs
   of channel ``k``, bits 16 and 17 for the LLR queue SRAMs.

The intake reopens afterwards if ``CTRL.INTAKE_EN`` is 1. The BIST
overwrites every SRAM, and a core reset abandons it. The registers are
specified in :doc:`interface`. The BIST passes on the final netlists of
both levels of layout 17, and its March C- takes 2,560 ``clk_core``
cycles (``make bist-netlist-bdm_channel bist-netlist-bdm_bank``,
``runs/13_bist_run.rst``). On an idle bank ``DONE`` is set about 2,610
``clk_core`` cycles after the ``START`` write (2,602.5 cycles, or 18,920
ns, at one clock phase in ``make bist-reset-bench``), which adds the
entry, the exit and the crossings to the march.

Views
-----

``make handoff`` writes the views of each level to
``build/handoff/LEVEL`` and lists them in ``MANIFEST.txt`` with their
size, SHA-256, the make target or sign-off run that made them and the
commit (``git describe --always --dirty``).

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``LEVEL.gds``
     - the layout, partitions and SRAMs included
     - the layout flow (``make final-LEVEL``)
   * - ``LEVEL.lef``
     - the abstract, with the keep-out left open below TopMetal2 at the top
     - ``make views-LEVEL``, then ``scripts/handoff.py``
   * - ``LEVEL_slow_1p08V_125C.lib``, ``_typ_1p20V_25C``, ``_fast_1p32V_m40C``
     - timing views, each written in a session of its own from the
       constraints without driving cells
     - ``make views-LEVEL``
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - the final netlist without and with supply connections, fill cells
       left out
     - the router, ``scripts/handoff_write.tcl``
   * - ``LEVEL_slow_1p08V_125C.spef``, ``_typ_1p20V_25C``, ``_fast_1p32V_m40C``
     - parasitics of each extraction corner
     - the level's sign-off run
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode, resolved on the routed netlist at the
       slow corner
     - the router, ``scripts/handoff_write.tcl``

The parasitics are taken only from a sign-off run that judged the same
GDS, DEF and partition views as those in place, so a sign-off run after
the last layout change is needed first. The fast SRAM views of the kit are
fast_1p32V_m55C, which stand for the fast corner.

``make -k handoff-check`` reads every view back in a tool other than the
one that wrote it, and builds nothing. KLayout reads the LEF and the GDS
and checks the outline, the pins against the GDS labels and shapes, the
supply taps against ``SUPPLY_TAPS`` and the keep-out in both. The timing
tool (OpenSTA) reads each Liberty view and holds its pins to the LEF, then
links each netlist, reads the parasitics of each corner and the
constraints of each mode, and times the level. ``make handoff-ports``
compares the top's paths through the partition pins on the partition's
Liberty with the same paths timed flat.

Release 1.4
-----------

Release 1.4 refuses AHB-Lite writes that are not word writes (see
``doc/interface.rst``, Transfer size) and has the outcomes of ``hresetn``
as a burst starts, for a reset of any length, and of ``rst_core_n`` as a
BIST run ends given in Resets and Memory BIST above. The partition is that of release 1.2's base
layers. The top is a new layout of its RTL, and ``make handoff`` writes
its views with the partition's to ``build/handoff``, and ``make -k
handoff-check`` reads them back.

The top's LEF view equals release 1.0's in size, all 210 pins and the
obstructions (``make lef-compare-bdm_bank`` against release 1.0's view,
built again from commit 1ee97c7). Its Liberty views have setup and hold
arcs to ``hclk`` on ``ahb_hsize[2:0]`` and ``ahb_haddr[1:0]``, which the
registers read. ``ahb_hburst`` stays unread.

Open items
----------

No sign-off item is open at the hand-off of release 1.4, whose ``make
signoff`` run from a clean checkout passed at both levels
(``runs/23_short_hresetn.rst``). ``signoff/pending`` is empty and the
repository has no ``tb/pending``.
Note these limits of what was checked:

* The read-back in the timing tool uses the kit's standard-cell Liberty,
  as synthesis, the layout flow and ``make flat-timing`` do, so its slacks
  differ from the sign-off runs' figures. On release 1.1, ``make
  handoff-ports`` found the partition's Liberty view at most 0.092 ns
  more optimistic than flat timing on a data pin, for setup
  (``smp_ready``) and for hold (``scan_in[0]``), and the scan outputs up
  to 0.37 ns apart (``runs/19_release_1_1.rst``).
* Power, IR drop and EM take the SRAMs' power from the kit's typical SRAM
  views, so those figures are estimates for the SRAMs' share (13.2% of
  the bank's peak power in release 1.4).
* The partition's whole sign-off run ran the kit's main and extra DRC
  rules. The top's DRC ran the main and the extra rules, with the
  partitions as black boxes.
* Both release runs of release 1.1 gave SIGNOFF PASS; the top's ran the
  kit's extra DRC rules over its own cells in 6,877 s
  (``runs/19_release_1_1.rst``). The top's release run of release 1.4
  gave SIGNOFF PASS, 32 passed, with the extra rules in 4,008 s
  (``runs/23_short_hresetn.rst``). The partition's release run was not
  repeated, because its layout is release 1.3's, whose release run
  passed.
