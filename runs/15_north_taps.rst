Links from the middle north taps to the straps over u_ch3
==========================================================

The partition's layout is that of run 11c, unchanged. The top was built
once from the release 1.0 scripts (layout 11c) and once with TopMetal2
links from the middle north supply taps to the straps over ``u_ch3``
(layout 15). Both were analysed at the peak power of the four-interval
window (15,321 to 30,210 ns): 26.56 mW a partition and 122.38 mW for the
bank, or 101.98 mA a rail. The figures of 11c therefore differ from those
of its own record, which used a seven-interval window.

Cause
-----

In the flat supply run of 11c the middle north taps (VDD at x 1,465 um,
VSS at 1,505 um, by their middles) carried 5.40 and 4.87 mA, against 16.20
to 33.66 mA at the other eight. They feed the TopMetal2 straps of the
north margin (VDD from y 2,205.95 to 2,221.95 um, VSS from 2,227.95 to
2,243.95 um), which lie north of ``u_ch3``'s edge at y 2,205.00 um and
cross none of its pins. Their current therefore ran about 1,300 um along
the margin to the west column or to the east channel before it reached
any partition.

Change
------

The tap hook (``flow/scripts/supply_taps.tcl``) now finds the northern
partition by its position and gives every north tap that stands over it a
16 um TopMetal2 link from the tap's margin strap down to the nearest strap
of its rail over that partition (VDD at y 2,103.91 um, VSS at 2,125.91 um,
by their centres). A crossed strap of the other rail gets a gap as at a
tap, with 4 um of clearance on each side. The taps and their source points
did not move.

.. code-block:: text

   supply link VDD at x 1457.00 to 1473.00 um, TopMetal2 from y 2095.91 to 2221.95 um
   supply link VSS at x 1504.00 to 1520.00 um, TopMetal2 from y 2117.91 to 2243.95 um

The first form centred both links on their taps. The VSS link then stood
at x 1,497 to 1,513 um, and its gap in the VDD margin strap took away the
TopVia2 of the margin's VDD TopMetal1 strap at x 1,497.06 um, which would
have fed that strap through the Metal1 rails only (design review T5). It
was not analysed. The hook now moves a link east in 1 um steps until its
gap clears every via of the other rail, and that form was analysed.

Any VSS link must cross the VDD margin strap, because the VDD margin strap
runs between the VSS margin strap and ``u_ch3``. East of the gap (from x
1,524 um) the VDD margin strap is fed only from the east channel's VDD
TopMetal1 strap, so the Metal1 rails of the margin rows carry current
across the gap, from the TopMetal1 strap at x 1,497.06 um to the one at
1,547.22 um. These rails are now the flat run's worst segments, at 23.07%
of the LEF limit against 42%.

The repair after the clock tree moves cells off the supply rails that sag
most, and with the links it moved 28 cells where it had moved 27, so the
top's netlist, placement and routing differ from 11c from there on. Two
builds of each form gave identical DEFs.

Report lines
------------

The top's own analysis, which does not conduct through the partitions,
before and after:

.. code-block:: text

   drop/VDD 0.79175 % (at most 1.1), 9.5 mV at hold3966 (7.396, 1156.36)
   drop/VSS 0.87142 % (at most 1.1), 10.5 mV at clock_trunk_root (141.077, 1061.88)

   drop/VDD 0.75283 % (at most 1.1), 9.03 mV at hold3966 (7.222, 1156.34)
   drop/VSS 0.82083 % (at most 1.1), 9.85 mV at clock_trunk_root (141.557, 1061.88)

The worst points stay in the west column at mid-height, where the current
for the middle of the stack climbs. The links take part of ``u_ch3``'s
current off the west column, so both drops fall. The flat run and the EM
checks, before and after:

.. code-block:: text

   flat ir: VDD worst drop 12.96 mV (1.080%) at u_ch2/clkbuf_leaf_3_clk_core VDD Metal1 2138.3570 1326.3920, limit 1.60%, over 143650 pins: pass
   flat ir: VSS worst drop 13.49 mV (1.125%) at {u_ch2/u_datapath.stage_c\[4\]\[5\]$_DFF_P_} VSS Metal1 1960.7430 1306.7370, limit 1.60%, over 143632 pins: pass
   EM PASS bdm_bank-flat: worst 19.34% of the LEF limit in 433120 segments (allowed 42%)
   EM PASS bdm_bank: worst 21.61% of the LEF limit in 240823 segments (allowed 42%)

   flat ir: VDD worst drop 11.53 mV (0.961%) at {u_ch2/u_datapath.stage_c\[2\]\[1\]$_DFF_P_} VDD Metal1 1938.1870 1310.3280, limit 1.60%, over 143652 pins: pass
   flat ir: VSS worst drop 11.85 mV (0.987%) at {u_ch2/u_datapath.stage_c\[4\]\[5\]$_DFF_P_} VSS Metal1 1960.7430 1306.7370, limit 1.60%, over 143634 pins: pass
   EM PASS bdm_bank-flat: worst 23.07% of the LEF limit in 433127 segments (allowed 42%)
   EM PASS bdm_bank: worst 21.06% of the LEF limit in 241161 segments (allowed 42%)
       23.07%     0.1015 mA  Metal1 0.44 um          Metal1 (1497.0600, 2215.0800) to Metal1 (1547.2200, 2215.0800)

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 11c
     - 15, linked
     - limit
   * - top's own drop, VDD and VSS (sign-off ``ir``)
     - 0.792%, 0.871%
     - 0.753%, 0.821%
     - 1.1%
   * - flat drop, VDD and VSS (``make flat-ir-em``)
     - 1.080%, 1.125%
     - 0.961%, 0.987%
     - 1.6%
   * - flat worst segment
     - 19.34%, TopMetal2 of the south-west VSS tap
     - 23.07%, Metal1 rails of the north margin
     - 42%
   * - top's worst segment (``make em-bdm_bank``)
     - 21.61%, TopMetal2 of the south-west VDD tap
     - 21.06%, the same tap
     - 42%
   * - tap currents in the flat run
     - 4.87 to 33.66 mA
     - 11.40 to 31.63 mA
     -
   * - setup and hold slack of the top (sign-off)
     - +1.020 ns, +0.087 ns (run 11c's record)
     - +1.022 ns, +0.088 ns
     - 0

Each tap's current in the flat run, taken where it leaves the tap up to
its strap's centre line:

.. list-table::
   :header-rows: 1

   * - tap (x of its middle, edge)
     - VDD, 11c (mA)
     - VDD, 15 (mA)
     - VSS, 11c (mA)
     - VSS, 15 (mA)
   * - 42.42 south (VDD), 17.34 south (VSS)
     - 33.66
     - 31.63
     - 30.95
     - 28.93
   * - 42.42 north (VDD), 67.5 north (VSS)
     - 16.20
     - 11.40
     - 18.49
     - 13.03
   * - 92.58 north (VDD), 117.66 north (VSS)
     - 20.32
     - 14.35
     - 19.09
     - 13.27
   * - 1,465 north (VDD), 1,505 north (VSS)
     - 5.40
     - 19.34
     - 4.87
     - 19.48
   * - 3,155 south (VDD), 3,175 south (VSS)
     - 26.40
     - 25.29
     - 28.59
     - 27.28
   * - all
     - 101.98
     - 102.01
     - 101.98
     - 101.98

In the top's own run, fed at one point of each tap, the middle pair went
from 3.86 and 3.33 mA to 10.34 and 12.91 mA. The other taps of that run
went from 17.82, 21.96, 36.94 and 21.40 mA to 15.44, 19.33, 35.99 and
20.87 mA on VDD, and from 19.70, 20.29, 32.31 and 26.36 mA to 15.93,
16.51, 31.17 and 25.47 mA on VSS (in the order of the table above).

Commands
--------

The same commands measured both layouts, with ``_before`` in place of
``_after`` for 11c, which ``make final-bdm_bank THREADS=4`` built from
commit 1ee97c7:

.. code-block:: sh

   make final-bdm_bank THREADS=4 -o build/bdm_channel/final/bdm_channel.def \
     -o build/bdm_channel/views/work/6_final.odb
   signoff run signoff/bdm_channel.toml --only power,lvs
   signoff run signoff/bdm_bank.toml --only power,ir --out build/signoff_ir_after/bdm_bank
   make flat-ir-em
   make em-bdm_bank
   signoff run signoff/bdm_bank.toml --only routing,grid --out build/signoff_grid/bdm_bank
   signoff run signoff/bdm_bank.toml --only antenna,slack,electrical --out build/signoff_timing/bdm_bank
   make floorplan-final-bdm_bank

The last three ran on layout 15 only.

Both layout targets depend on every script in ``flow/scripts``, so a
change to the tap hook also rebuilds the partition. The top was therefore
built with the partition's final DEF and views held by ``-o``. One
``make flat-ir-em`` without them rebuilt the partition, whose DEF came out
identical (SHA-256 71faec20...), but whose GDS got a new date stamp.

The partition's run must read its GDS for the top to count its power. With
``signoff run signoff/bdm_channel.toml --only power`` alone, the top's
power check noted that the power of ``bdm_channel`` was only what Liberty
states, and gave 16.16 mW and a drop of 0.203%. With ``--only power,lvs``
it noted that each ``bdm_channel`` counts with the 26.56 mW of its own
run. The LVS of that run passed (11 of 11 items).

``make flat-ir-em`` and ``make em-bdm_bank`` read the top's run in
``build/signoff/bdm_bank``, so each ``--out`` folder was copied there
before them. The tap currents come from ``scripts/power_report.py``, run
by hand on each flat run with the same arguments as in ``make
power-reports``, and on the top's runs with the ten source points. The
whole target was not run, because it also needs the partition's IR run,
and ``make handoff-taps`` needs the hand-off LEF of ``make handoff``,
which needs whole sign-off runs. The EM check's own list of pin currents
reads 0 mA at the taps whose strap reaches into the fed square, so it was
not used.

Checks
------

On layout 15 the top's sign-off checks ``power``, ``ir``, ``routing``
(0 router markers, 0 opens, 0 shorts), ``grid``, ``antenna``, ``slack``
and ``electrical`` passed, and so did ``make floorplan-final-bdm_bank``
(0 wires, vias or pins below TopMetal2 in the keep-out, the ten taps in
place). TopMetal2 covers 29.91% of the die, against 29.88% on 11c, from
the layout's shapes. The kit's density deck was started on the top's GDS
and stopped after 30 minutes in a Metal1 fill rule, before it reached
TopMetal2.

Not run on layout 15: the top's LVS, the whole sign-off of either level,
``make ir-split`` (the partition's IR run), ``make flat-timing``, the scan
shift and BIST runs on the new netlist, the hand-off views and ``make
power-reports``. The voltage maps and the power summaries in
``runs/power`` are still those of 11c.
