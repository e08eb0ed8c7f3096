Top from a clean build, flat supply run, the top's whole sign-off
================================================================

The partition's layout is that of run 09a, unchanged. The top was rebuilt
as layout 10a after a clean checkout showed that make did not give the
layout in place, and the flat supply check was written and run on it.

Top from a clean build
----------------------

``make final-bdm_bank`` in a fresh clone gave a partition DEF identical
to the one in place, and a top DEF that differed in 600,000 lines. The top's
netlist differed already:

.. code-block:: text

   synth bdm_bank: 6498 cells, 5999 logic cells without 491 buffers and 2 ties, 6 macros     (clean build)
   synth bdm_bank: 6409 cells, 5901 logic cells without 500 buffers and 2 ties, 6 macros     (in place, 09d)
   synth bdm_bank: 6413 cells, 5920 logic cells without 485 buffers and 2 ties, 6 macros     (routed channel's view, 10a)

The top's synthesis read the channel's timing view only where one stood in
``build``. A clean build synthesized the top before the channel had a
layout, and the netlist in place had been synthesized against the view of
an earlier channel layout, so neither could be made again from the
committed files. The synthesis now stops without the view, and make builds
the routed channel's views before it. The top was then built again in
place and in the fresh clone, with identical netlists, DEFs and SPEFs.
The whole sign-off run that had been started on layout 09d was stopped
in its DRC step, and a new one was started on 10a.

.. list-table::
   :header-rows: 1

   * - figure
     - 09d
     - 10a
   * - top cells (sign-off count)
     - 6,403
     - 6,407
   * - setup, slow (sign-off)
     - +0.944 ns
     - +0.907 ns
   * - hold, fast (sign-off)
     - +0.063 ns
     - +0.076 ns
   * - IR drop, VDD and VSS (sign-off)
     - 0.78%, 0.78%
     - 0.82%, 0.78%
   * - worst supply wire (``make em-bdm_bank``)
     - 18.54%
     - 18.52%
   * - flat timing, setup at slow and hold at fast
     - +0.369 ns, +0.041 ns
     - +0.369 ns, +0.041 ns
   * - clock skew over every register, slow and fast
     - 0.834 ns, 0.179 ns
     - 0.877 ns, 0.355 ns

The figures of 10a come from ``signoff run signoff/bdm_bank.toml --only``
all groups but drc, mutants and the record in the fresh clone, and from
``make flat-timing`` and ``make em-bdm_bank`` in place. Scan shift (11
chains, 13,767 flops), the BIST run on the final netlists, the routed
floorplan check and the clock rule check pass on 10a. The fast skew grew
because the top's latest registers now sit at 1.471 ns, where the
partitions' earliest start at 1.116 ns. The top's registers are 0.21 ns
later than the partitions' on average at fast, and 0.39 ns at slow. No
check fails on it.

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
as in the top's sign-off run, and the rest of its pin is wire. On layout
09d that moved the flat drop from 1.208% to 1.247% on VDD and from 1.081%
to 1.123% on VSS. The figures below are those of layout 10a.

.. code-block:: text

   flat ir: 141314 instances in build/bdm_bank/flat_ir/bdm_bank_flat.def
   flat ir: power 98.67 mW in all, 14.52 mW in the top's cells, 84.14 mW in the partitions
   flat ir: VDD worst drop 14.97 mV (1.248%) at u_ch2/u_llr_buffer.out_data[27] ..., limit 1.60%: pass
   flat ir: VSS worst drop 13.48 mV (1.124%) at u_ch2/clkbuf_leaf_3_clk_core ..., limit 1.60%: pass
   EM PASS bdm_bank-flat: worst 27.95% of the LEF limit in 615218 segments (allowed 42%)

The flat drop exceeds the sum of the levels' worst drops (partition 0.30
and 0.26 mV, top 9.85 and 9.42 mV, on VDD and VSS) by 0.40% on VDD and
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
     - flat run
     - limit
   * - drop, VDD
     - partition 0.025%, top 0.82%
     - 1.248%
     - 1.6%
   * - drop, VSS
     - partition 0.021%, top 0.78%
     - 1.124%
     - 1.6%
   * - worst wire or via
     - partition 7.25%, top 18.52%
     - 27.95%
     - 42%

An independent reading of the flat scripts and the EM check found no way
for the flat run to pass where it should fail, but three ways in which the
EM check read some figures low. It judged each of the solver's rows of a
multi-cut via against all of the via's cuts, gave a segment that crosses a
strap the strap's length as its width, and gave a via's metal the larger
of its two enclosures on both layers. The check now adds up the rows of
each via, takes a crossed shape's narrow side and keeps each layer's
enclosure. The worst figures did not move (partition 7.25%, top 18.52%,
flat 27.95%), but in the flat run TopVia2 rose from 6.04% to 8.05%,
TopVia1 from 1.64% to 2.24% and Metal5 from 3.64% to 7.40%. The flat run
also stops now when a cell differs from the one in its power table.

Both scripts were seen to fail on bad input: a partition master that the
top does not place, a flat layout without the partitions' vias, on which
the analysis stopped at unjoined shapes, and a power table with one cell
renamed. The run takes under a minute at four threads.

The top's whole sign-off
------------------------

``signoff run signoff/bdm_bank.toml --record`` on layout 10a ended with
SIGNOFF PASS after 2 h 26 min, the first for the top. The kit's extra DRC
rules ran over the whole die, since the top holds only 9,542 cells of its
own, and their latch-up pair took most of the time.

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 906 s
   PASS  drc          3 of 3 items passed, 8768 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bdm_bank: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
   * - setup slack, slow
     - +0.907 ns
   * - hold slack, fast
     - +0.076 ns
   * - power at the workload
     - 98.7 mW
   * - IR drop
     - 0.82% (VDD), 0.78% (VSS)
   * - DRC markers counted
     - 0

One deck report held a marker that the command did not count: the metal
rules gave rule M4.d (Metal4 area at least 0.144 um2) at 160.7, 808.125
um, 0.38 um inside ``u_ch1``, where the partition's router put a Metal4
patch above a Via3 and a Via4 on ``smp_data[19]``. The command reads each
partition as a black box that its own run has passed, and leaves out
markers that belong to a black box alone. In the top's GDS the patch and
the two vias' Metal4 merge to 0.1449 um2, so the rule holds there. Note
that the extra rules judge a partition's inside at neither level: its own
run leaves them out as a release does at its size, and the top's run reads
it as a black box.
