Flat supply run and the top's whole sign-off
============================================

Both runs read the final layouts of commit e2ef5fe (layout 09d of the top
and 09a of the partition). Nothing in the design or the layout changed.

Flat supply drop and EM
-----------------------

Neither level's own IR analysis sees current that passes between two
TopMetal2 straps of the top through a partition's TopMetal1 straps (design
review row S2). The partition's run feeds its grid over the whole length of
its TopMetal1 pins, and the top's run draws each partition's current at
those pins without conducting through them. ``make flat-ir-em`` therefore
writes the top's layout with the cells and supply wiring of the four
partitions in place (``scripts/flat_supply_def.py``), gives every cell the
power of its own level's sign-off run, and solves both rails fed at the
ten TopMetal2 taps alone (``scripts/flat_ir.tcl``). The EM check of the
levels then reads the flat currents.

The first form fed each rail over its whole tap pins. An independent
reading of the taps (design review T6) showed that this left out the taps'
own resistance, so each tap is now fed at a 10 um square on the die edge,
as in the top's sign-off run, and the rest of its pin is wire.

.. code-block:: text

   flat supply layout: 9411 top cells, 131776 partition cells, 34 vias, 2 supply pins, nets VDD, VSS
   flat ir: power 98.71 mW in all, 14.57 mW in the top's cells, 84.14 mW in the partitions
   flat ir: VDD worst drop 14.96 mV (1.247%) at u_ch2/u_llr_buffer.out_data[27] ..., limit 1.60%: pass
   flat ir: VSS worst drop 13.47 mV (1.123%) at u_ch2/clkbuf_leaf_3_clk_core ..., limit 1.60%: pass
   EM PASS bdm_bank-flat: worst 27.93% of the LEF limit in 615218 segments (allowed 42%)

The flat drop exceeds the sum of the levels' worst drops (partition 0.30
and 0.26 mV, top 9.33 and 9.41 mV, on VDD and VSS) by 0.44% on VDD and
0.32% on VSS. That is roughly what the partitions' TopMetal1 straps add
between the TopMetal2 crossings, which neither level's run models. The
worst points of the runs lie in different places, so the difference is
only a guide. The flat drop stays below the 1.6% that the specification
allows at the workload's power. The worst wire is a Metal1 rail of the
east channel between ``u_ch1`` and ``u_ch2`` (0.12 mA, design review
T4), and TopMetal2 reaches 16.8% at the south-west VDD tap.

.. list-table::
   :header-rows: 1

   * - figure
     - levels' own runs
     - flat run, whole pins fed
     - flat run, taps fed at the edge
     - limit
   * - drop, VDD
     - partition 0.025%, top 0.78%
     - 1.208%
     - 1.247%
     - 1.6%
   * - drop, VSS
     - partition 0.021%, top 0.78%
     - 1.081%
     - 1.123%
     - 1.6%
   * - worst wire or via
     - partition 7.25%, top 18.54%
     - 27.80%
     - 27.93%
     - 42%

Both scripts were seen to fail on bad input: a partition master that the
top does not place, and a flat layout without the partitions' vias, on
which the analysis stopped at unjoined shapes. The run takes
under a minute at four threads.
