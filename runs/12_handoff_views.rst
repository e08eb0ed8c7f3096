Hand-off views of layouts 09a and 10a
=====================================

``make handoff`` was written and run on the partition's layout 09a and the
top's layout 10a, with the sign-off run folders of both levels in place.
No layout was rebuilt. The build folder was a copy, so make was given
``-o`` for both final DEFs and both views databases, and ``make -n
handoff`` listed only the hand-off's own commands.

Building the views
------------------

Each level's 12 views and its manifest were written in about 10 s. The
LEF and the three Liberty views are those of ``make views-LEVEL``, each
corner written in a session of its own from constraints without driving
cells. The top's LEF is rewritten so that its obstructions below
TopMetal2 leave the keep-out open, which the chip needs for its process
monitor. The view LEF had obstructed the whole outline on every layer.

The parasitics are copied from the sign-off runs, and only when every
layout and view file that the run's ``report.json`` names under ``build/``
still has the SHA-256 recorded there. make's dates cannot show this after
a copy, and the hashes can.

.. code-block:: text

   handoff bdm_channel: sign-off run build/signoff/bdm_channel: verdict PASS, 3 layout and view inputs unchanged
   handoff bdm_bank: sign-off run build/signoff/bdm_bank: verdict PASS, 8 layout and view inputs unchanged
   handoff bdm_bank: LEF build/handoff/bdm_bank/bdm_bank.lef: keep-out opened on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   handoff bdm_bank func: left out of the netlists: sg13g2_fill_1, sg13g2_fill_2

The first netlists also left out the antenna diodes, as the flow's own
netlist does. The timing tool then refused the parasitics, which name the
diodes' pins (``instance ANTENNA_1:A not found``, 13 such lines in the
partition), so both netlists now keep the diodes and leave out only the
fill cells.

The constraints of each mode are read by the router on the final database
with the slow extraction and the tree built, and written back resolved.
The written files set no mode variable and source no other file, and each
budget names the register clock pin that the port budgets count from.

Read-back
---------

``make -k handoff-check`` reads every view in a tool other than the one
that wrote it. KLayout reads the LEF, which the router wrote, and the GDS.
OpenSTA reads the Liberty views and netlists, which the router wrote, the
parasitics, which the sign-off run's extraction wrote, and the
constraints.

.. list-table::
   :header-rows: 1

   * - check
     - ``bdm_channel``
     - ``bdm_bank``
   * - files against the manifest
     - 12 of 12
     - 12 of 12
   * - LEF pins and KLayout's pin labels
     - 149
     - 210
   * - GDS outline against the LEF
     - pass
     - pass
   * - LEF pins labelled in the GDS, pin shapes alike
     - 149 of 149, 464 shapes
     - 210 of 210, 218 shapes
   * - supply ports
     - 158 VDD, 159 VSS on TopMetal1
     - 10 taps as in ``SUPPLY_TAPS``
   * - keep-out in the LEF
     -
     - open below TopMetal2, TopMetal2 obstructed
   * - keep-out in the GDS
     -
     - fails, 1,908 well and implant shapes of fill cells
   * - Liberty pins against the LEF, three corners
     - 28 of 28
     - 29 of 29
   * - netlist links, supply netlist alike
     - 32,944 instances
     - 9,542 instances
   * - loaded drivers without parasitics, three corners
     - 0
     - 0 (30 drivers without load)
   * - setup and hold, slow, mode ``func``
     - +0.295 ns, +0.188 ns
     - +0.770 ns, +0.163 ns
   * - setup and hold, fast, mode ``func``
     - +2.511 ns, +0.041 ns
     - +2.337 ns, +0.055 ns
   * - setup and hold, slow, mode ``shift``
     - +26.025 ns, +0.188 ns
     - +22.387 ns, +0.163 ns

The GDS of the top fails the keep-out check:

.. code-block:: text

   handoff-check bdm_bank: FAIL GDS keep-out: 1908 shapes below TopMetal2 inside it; layer 14/0: 1272 shapes
   of sg13g2_fill_1, sg13g2_fill_2, up to 0.07 um deep; layer 31/0: 636 shapes of sg13g2_fill_1, sg13g2_fill_2,
   up to 0.24 um deep

The fill cells in the east channel end at the keep-out's west edge, and
their NWell (31/0) and pSD (14/0) reach past the cell outline into it. No
metal or via is in the keep-out. The floorplan check passes, because it
judges cell outlines. Rows that stop a few tenths of a micron short of the
keep-out would clear it. That is left to the new layouts, and the
integration notes tell the chip team the depth meanwhile.

The slacks of the read-back are not the sign-off figures. The read-back
times with the kit's standard-cell Liberty, as synthesis, the layout flow
and ``make flat-timing`` do. Its worst register path in the partition,
+0.369 ns at stage C3, equals the flat run's. Its worst setup figure of
+0.295 ns is the partition's reset pin into the recovery checks, against
its 3 ns budget.

The check was seen to fail on bad input in a copy of the views
(``make handoff-check HANDOFF_DIR=build/handoff_bad``):

.. code-block:: text

   (partition LEF cut to half its length)
   handoff-check bdm_channel: FAIL view bdm_channel.lef: size or SHA-256 differs from the manifest
   handoff bdm_channel: FAIL KLayout can't read build/handoff_bad/bdm_channel/bdm_channel.lef: Unexpected end
   of file (inside MACRO/PIN) (line=1343, cell=bdm_channel, file=bdm_channel.lef) in Layout.read
   (typical Liberty cut to 200,000 bytes)
   handoff-check bdm_channel liberty: FAIL read_liberty .../bdm_channel_typ_1p20V_25C.lib: Error: 1866
   .../bdm_channel_typ_1p20V_25C.lib line 4254, unterminated string constant
   (fast SPEF removed)
   handoff-check bdm_channel timing: FAIL missing view build/handoff_bad/bdm_channel/bdm_channel_fast_1p32V_m40C.spef

A first form of the timing read-back never ended. Its LEF pin list was a
single regular expression with a back reference over the whole file, and
it is now read line by line.

Partition pins on the view and flat
-----------------------------------

``make handoff-ports`` times every path of the top through a pin of
``u_ch0`` to ``u_ch3``, once with the partitions as their Liberty views
and once flat, with the hand-off netlists and parasitics of both levels
and the libraries and constraints of ``make flat-timing``. Setup is
compared at slow and hold at fast, both in mode ``func``. The script
compares the 8 worst pins of each direction on the view and the pins of
the 8 worst flat paths, and the table below is a selection of those. The
flat figures match the boundary paths that ``make
flat-timing`` lists (0.965 ns into ``u_ch0``'s reset at slow, 0.200 ns
from ``u_ch3/llr_data[5]`` at fast).

.. list-table::
   :header-rows: 1

   * - check
     - pin
     - direction
     - view (ns)
     - flat (ns)
     - flat less view (ns)
   * - setup, slow
     - ``u_ch0/rst_core_n``
     - into
     - 1.000
     - 0.965
     - -0.034
   * - setup, slow
     - ``u_ch0/smp_ready``
     - out of
     - 1.459
     - 1.350
     - -0.109
   * - setup, slow
     - ``u_ch3/bist_addr[4]``
     - into
     - 1.334
     - 1.393
     - +0.059
   * - setup, slow
     - ``u_ch1/bist_addr[3]``
     - into
     - 1.454
     - 1.418
     - -0.036
   * - setup, slow
     - ``u_ch0/smp_valid``
     - into
     - 1.440
     - 1.496
     - +0.056
   * - setup, slow
     - ``u_ch2/scan_out[0]``
     - out of
     - 2.122
     - 1.669
     - -0.453
   * - setup, slow
     - ``u_ch2/bist_fail[2]``
     - out of
     - 2.302
     - 2.092
     - -0.210
   * - hold, fast
     - ``u_ch3/llr_data[5]``
     - out of
     - 0.188
     - 0.200
     - +0.012
   * - hold, fast
     - ``u_ch3/llr_data[22]``
     - out of
     - 0.234
     - 0.250
     - +0.017
   * - hold, fast
     - ``u_ch2/scan_out[1]``
     - out of
     - 0.220
     - 0.477
     - +0.257
   * - hold, fast
     - ``u_ch2/smp_data[8]``
     - into
     - 0.536
     - 0.498
     - -0.038
   * - hold, fast
     - ``u_ch1/smp_data[16]``
     - into
     - 0.547
     - 0.513
     - -0.034

On the data pins the view and the flat run agree within 0.11 ns for setup
and 0.04 ns for hold. The view is the more optimistic for setup on the
partition outputs (``smp_ready`` by 0.11 ns, ``bist_fail`` by 0.2 ns) and
for hold on the sample inputs (by 35 to 38 ps), so margins below those
amounts on the view should be judged flat. The scan outputs differ by up
to 0.45 ns, because their paths end at the top's ports, whose budgets
count from the mean clock arrival over the top's registers on the view
and over every register of all levels flat. The full lists are in
``build/handoff/ports``. Pointed at an empty folder (``make handoff-ports
HANDOFF_DIR=build/handoff_none``), the script stops with ``FAIL missing
input`` and the target fails.

Not checked
-----------

The GDS is read back by KLayout, which also merged it in the flow, since
no other reader of GDS is installed. The checks compare it with the LEF
(outline, pin labels and shapes) rather than trust the reader alone. The
resolved constraints are read back and timed, but their budgets were not
compared line by line with those of the sign-off runs. The supply taps'
currents are listed from the flat supply run only. The same reading of
the top's sign-off IR run gives 82.21 mA on VDD and 66.70 mA on VSS,
because that run feeds each tap at a point where the current splits at
once, so ``scripts/handoff.py taps`` refuses that run.

Layout 11c
----------

The ``make signoff`` run of commit 47a91af built the views of layout 11c
and read them back (``make handoff handoff-check``), and ``make
handoff-ports`` and ``make handoff-taps`` were then run on its build
folder. Every read-back check passed, the GDS keep-out included, since
the top's placement blockage now keeps the fill cells' wells out of it:

.. code-block:: text

   handoff bdm_bank: manifest build/handoff/bdm_bank/MANIFEST.txt: 12 files, commit 47a91af-dirty
   handoff-check bdm_bank: PASS LEF supply taps: 10 of 10 taps of SUPPLY_TAPS, 0 other supply ports
   handoff-check bdm_bank: PASS LEF keep-out: open on 6 layers below TopMetal2, TopMetal2 obstructed over it
   handoff-check bdm_bank: PASS GDS pin labels: 210 of 210 LEF pins labelled inside their LEF shape
   handoff-check bdm_bank: PASS GDS keep-out: 0 shapes below TopMetal2 inside it
   handoff-check bdm_bank timing: worst hold slack 0.078 ns, u_llr_queue.hold_data_q[11]$_DFFE_PP_/Q to u_llr_queue.u_sram0.u_sram/A_DIN[11]
   handoff-check bdm_bank: PASS timing tool read-back

The manifest's commit reads ``-dirty`` because the run's ``--record`` had
rewritten ``runs/signoff.csv``. The worst pins of ``make handoff-ports``:

.. list-table::
   :header-rows: 1

   * - check
     - pin
     - direction
     - view (ns)
     - flat (ns)
     - flat less view (ns)
   * - setup, slow
     - ``u_ch0/rst_core_n``
     - into
     - 1.243
     - 1.235
     - -0.008
   * - setup, slow
     - ``u_ch1/smp_ready``
     - out of
     - 1.632
     - 1.541
     - -0.092
   * - setup, slow
     - ``u_ch2/bist_fail[2]``
     - out of
     - 2.279
     - 2.134
     - -0.145
   * - setup, slow
     - ``u_ch0/desc_valid``
     - into
     - 1.995
     - 1.919
     - -0.076
   * - hold, fast
     - ``u_ch0/scan_in[0]``
     - into
     - 0.281
     - 0.209
     - -0.071
   * - hold, fast
     - ``u_ch2/smp_data[12]``
     - into
     - 0.310
     - 0.266
     - -0.044
   * - hold, fast
     - ``u_ch3/llr_data[29]``
     - out of
     - 0.281
     - 0.292
     - +0.011

The view is again the more optimistic on most pins, by up to 0.145 ns for
setup (``bist_fail``) and 0.072 ns for hold (the scan inputs), so a margin
below those amounts on the view should be judged flat. The smallest flat
margin through a partition pin is 0.209 ns of hold and 1.235 ns of setup.

The tap currents of the flat run (``make handoff-taps``) are in
``doc/integration.rst``. The first reading failed on this layout:

.. code-block:: text

   handoff bdm_bank: FAIL build/bdm_bank/flat_ir: the taps carry 45.50 mA on VDD and 64.10 mA on VSS, so the tap currents of this run are not read right

It took each tap's highest segment current along the tap, and the south
VDD and north VSS taps, whose straps reach into the fed squares, carry
none along the tap (``runs/11_outline_peak_power.rst``). It now sums the
current that leaves the tap's shape, and reads 110.18 mA on VDD and
110.17 mA on VSS.
