Release 1.1: make signoff from a clean checkout
===============================================

``make signoff SIGNOFF_FLAGS=--record`` was run once on a clean clone of
commit 3ef59ef, with an empty build folder and the locked limits beside
it, at 4 threads for the layout steps. It built both levels from
synthesis to GDS (layout 17), ran the whole sign-off of the partition and
then of the top, wrote the top's views, ran the clock rule checks, every
own check, the power reports and the hand-off views with their read-back,
and took 4 h 1 min (14,455 s). The partition's and the top's DEF carry
the same SHA-256 (``5731d4f7``, ``75384854``) as layout 17 of
``17_clock_slew.rst``, built in another folder.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6828 s
   SIGNOFF PASS bdm_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 6974 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS bdm_bank: 30 passed; not applicable: frozen, rebuilt, faults, record
   all floorplan checks passed                                   (both levels)
   clock rule: PASS                                              (both levels)
   EM PASS bdm_channel: worst 8.38% of the LEF limit in 338745 segments (allowed 42%)
   EM PASS bdm_bank: worst 17.51% of the LEF limit in 254671 segments (allowed 42%)
   IR SPLIT PASS: partition 0.025%, top 0.597%, sum 0.622%
   SCAN PASS 11 chains, 13779 flops, longest 1504
   BIST_STATUS read 00000002 (BUSY 0, DONE 1, FAIL 0)            (both final netlists)
   flat bdm_bank func slow: PASS setup 0.238 ns, hold 0.159 ns
   flat bdm_bank func fast: PASS setup 4.236 ns, hold 0.052 ns
   flat bdm_bank func slow: skew clk_core over 13347 registers of all levels 0.419 ns
   flat bdm_bank func fast: skew clk_core over 13347 registers of all levels 0.178 ns
   flat ir: VDD worst drop 9.27 mV (0.773%) ... limit 1.60%, over 131497 pins: pass
   flat ir: VSS worst drop 9.19 mV (0.766%) ... limit 1.60%, over 131479 pins: pass
   EM PASS bdm_bank-flat: worst 19.02% of the LEF limit in 430945 segments (allowed 42%)
   XCHECK PASS
   power report: FAIL the VDD taps carry 86.88 mA, where 101.93 mW at 1.2 V needs 84.94 mA
   handoff-check bdm_channel: PASS timing tool read-back
   handoff-check bdm_bank: PASS timing tool read-back

Both levels' whole runs gave SIGNOFF PASS, the partition's with the kit's
extra DRC rules (6,828 s), and every own check passed. The target itself
exited 2, because the flat run's power report stopped on its check that
the taps carry the run's whole current.

The power report
----------------

The report takes each tap's current as the current in every segment that
leaves a box around the tap. In a run fed at the taps' pins, the solver
holds the 10 um square at the die edge at the supply, and with it every
node of a strap that reaches into that square. Since the report of run 11c
the box went from the square up to the centre line of the tap's strap for
every tap. That is right for the south VDD and north VSS taps, whose
straps reach into their squares, but not for the north VDD and south VSS
taps, whose straps lie 25.15 um away: there the tap between square and
strap is below the supply, and current can run along the strap through
the box. In layout 17, 0.965 mA from the VDD tap at x 42.42 um ran along
the north margin strap into the box of the tap at x 92.58 um and left it
again through its vias, so it was counted twice (1.93 mA):

.. code-block:: text

   TopMetal2 (86.70, 2213.95) to TopMetal2 (91.60, 2213.95)   0.965 mA   into the box of the tap at 92.58
   TopMetal2 (97.48, 2213.95) to TopMetal2 (136.86, 2213.95)  9.186 mA   out of it

The report now takes the box up to the strap's centre line only where the
strap reaches into the square, and the square elsewhere (commit 69ab570).
``make power-reports`` was then run again on the same build and passed:
the VDD taps carry 84.95 mA and the VSS taps 84.94 mA, where 101.93 mW at
1.2 V needs 84.94 mA. On layout 15 the old count had read 102.01 mA for
101.98 mA, so the figures of ``15_north_taps.rst`` were off by at most
0.03 mA in all.

``make handoff-taps``, which is not part of ``make signoff``, stopped on
the same flat run (86.88 mA on VDD against 84.94 mA on VSS), since it took
the whole tap shape as its box. It now takes the box as the report does,
reading the straps from the flat run's DEF (commit 10567ee), and lists
the same currents as the report: 84.95 mA on VDD and 84.94 mA on VSS.

``make power-table`` then stopped on the top's whole run, which counts
each partition at its own run's power (101.935 mW), where the table had
been written for a ``--only power`` run that counts them at nothing
(12.532 mW). The table now takes the partitions off that figure (commit
7a66163) and was run on the same build.

The clock skew over both levels is 0.419 ns at slow with the sign-off
extraction, against 0.370 ns in release 1.0's ``make signoff`` run; its
cause is analysed in ``18_clock_skew.rst``.

Release 1.0 against release 1.1
-------------------------------

Release 1.0 is layout 11c. Its power by component, the partition's drop
and EM and the top's IR and EM in the four-interval window come from
layout 11c built again from commit 1ee97c7 (``14_power_baseline.rst``,
``15_north_taps.rst``); its timing, skew, cells and utilization from the
``make signoff`` run of commit 47a91af (``11_outline_peak_power.rst``).
Release 1.1's figures are those of the run above. Power is at
typ_1p20V_25C in the window of four burst intervals (15,321 to 30,210 ns),
as the sign-off command's power check breaks it down.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - change
   * - partition: flip-flops, clock network, other logic, SRAMs, leakage
     - 12.427, 3.796, 7.447, 2.887, 0.006 mW
     - 9.749, 3.012, 6.708, 2.882, 0.006 mW
     - -21.6%, -20.6%, -9.9%, -0.2%, -4%
   * - partition, each of four
     - 26.557 mW
     - 22.351 mW
     - -15.8%
   * - top's own cells: flip-flops, clock network, other logic, SRAMs, leakage
     - 9.126, 3.552, 1.419, 2.060, 0.002 mW
     - 6.619, 2.396, 1.459, 2.058, 0.002 mW
     - -27.5%, -32.5%, +2.8%, -0.1%, -2%
   * - top's own cells
     - 16.156 mW
     - 12.532 mW
     - -22.4%
   * - bank
     - 122.38 mW
     - 101.93 mW
     - -16.7% (target -15%, at most 104.02 mW)
   * - partition drop, VDD and VSS (sign-off ``ir``)
     - 0.020%, 0.023%
     - 0.025%, 0.020%
     - limit 0.5%
   * - top drop with the partitions drawn at their pins, VDD and VSS
     - 0.792%, 0.871%
     - 0.585%, 0.597%
     - limit 1.1%
   * - flat drop, VDD and VSS (``make flat-ir-em``)
     - 1.080%, 1.125%
     - 0.773%, 0.766%
     - limit 1.6%
   * - worst supply segment: partition, top, flat
     - 7.49%, 21.61%, 19.34%
     - 8.38%, 17.51%, 19.02%
     - limit 42% of the LEF's
   * - tap currents, flat run
     - 4.87 to 33.66 mA, middle north pair 5.40 and 4.87 mA
     - 8.22 to 26.88 mA, middle north pair 15.94 and 14.95 mA
     -
   * - partition setup and hold (slow, fast)
     - +0.329 ns, +0.082 ns
     - +0.479 ns, +0.090 ns
     -
   * - top setup and hold (slow, fast)
     - +1.020 ns, +0.087 ns
     - +0.529 ns, +0.067 ns
     -
   * - flat timing, setup and hold (slow, fast)
     - +0.270 ns, +0.062 ns
     - +0.238 ns, +0.052 ns
     -
   * - clock skew over every register of both levels (slow, fast)
     - 0.370 ns, 0.092 ns
     - 0.419 ns, 0.178 ns
     -
   * - synthesized cells: partition, top, all levels
     - 29,747, 6,409, 125,397
     - 26,409, 4,513, 107,784
     - -11.2%, -29.6%, -14.0%
   * - partition utilization, routed
     - 52.41%
     - 51.99%
     - range 51.5 to 52.5%
   * - partition outline
     - 2,560.32 x 510.30 um
     - 2,496.96 x 510.30 um
     - 63.36 um narrower
   * - die
     - 3,373.44 x 2,249.10 um
     - 3,373.44 x 2,249.10 um
     - the same

The bank's power falls by 20.45 mW: 13.22 mW in the flip-flops (58.84 to
45.62 mW), 4.28 mW in the clock networks (18.73 to 14.45 mW) and 2.92 mW
in other logic (31.21 to 28.29 mW). The SRAMs' 13.58 mW did not move. The
drops and segment currents fall with the power, and the links of the
middle north taps take their pair from the least loaded to the middle of
the ten. The top's worst segment moved from the TopMetal2 of the
south-west VDD tap (21.61%) to 17.51%. Setup slack at the top is smaller
than in 1.0 (+0.529 against +1.020 ns); the section on the top's setup
slack below reads its worst path.

The top's setup slack
---------------------

Release 1.0's worst setup path at the top ran from the input
``llr_ready`` into ``u_llr_queue.u_llr_skid.spare_data[4]`` (+1.020 ns);
release 1.1's runs from the steering descriptor register
``u_burst_steering.desc_data_q[7]`` to the pin ``u_ch1/desc_data[7]``
(+0.529 ns). Both were read at slow in mode ``func``: 1.1's in the timing
report of the ``make signoff`` run above, 1.0's in that of ``signoff run
signoff/bdm_bank.toml --only timing --out build/signoff_timing10/bdm_bank``
on layout 11c built from commit 1ee97c7 (SIGNOFF PARTIAL, 8 passed, setup
+1.0196 ns, hold +0.0874 ns, as its record). The path through
``u_ch1/desc_data[7]`` was then reported in each layout by
``report_checks -through`` in the timing tool, on the libraries,
parasitics and constraints of that sign-off run:

.. list-table::
   :header-rows: 1

   * - path through ``u_ch1/desc_data[7]``, slow
     - 1.0 (ns)
     - 1.1 (ns)
   * - clock at ``u_burst_steering.desc_data_q[7]``
     - 3.100
     - 3.600
   * - clock to output of the register
     - 0.429 (21 fF)
     - 0.811 (122 fF)
   * - register output to the partition pin
     - 1.669 (4 inverters of drive 4 and 8)
     - 3.846 (4 inverters of drive 1 and 2, a buffer of drive 2; slews
       up to 0.99 ns)
   * - arrival at the pin
     - 5.199
     - 8.257
   * - clock at ``u_ch1/clk_core``
     - 8.000
     - 7.984
   * - setup time of the partition's view
     - 0.942 (pin slew 0.41 ns)
     - 1.008 (pin slew 0.89 ns)
   * - slack
     - 3.537
     - 0.529

In 1.1 the descriptor register sits behind the gate
``u_burst_steering.u_gate_descriptor``. The gate takes 0.152 ns and seven
buffer levels below it take 1.142 ns, so the register is clocked 0.50 ns
later than in 1.0, while the free leaves of the same branch arrive at
2.306 ns. The other 2.5 ns are the net from the register to the four
partitions' pins: in 1.0 the register drove 21 fF into inverters of drive
4 and 8; in 1.1 it drives 122 fF itself, into a chain of drive 1 and 2
cells. The path meets setup by 0.529 ns and flat timing by 0.439 ns
(``make handoff-ports`` below), and nothing was changed.

Why the chain is weak was traced afterwards, on two builds made again
from clean clones: 1.1 from commit 0745430, whose partition and top DEF
carry layout 17's SHA-256 (``5731d4f7``, ``75384854``), and 1.0 from
commit 1ee97c7, whose DEF carry layout 11c's (``71faec20``,
``ba2b7a22``). ``make stage-path-bdm_bank`` (``scripts/stage_path.tcl``)
reports the worst setup path through ``u_ch1/desc_data[7]`` at slow on
the clock tree stage (after its repair, wires estimated from placement),
at global route (wires from the route guides) and on the routed layout
with the layout's own extraction:

.. code-block:: text

   1.1  stage path: 4_cts (placement) through u_ch1/desc_data[7]: arrival 7.765 ns, required 8.870 ns, slack 1.104 ns
   1.1  stage path: 5_1_grt (global_routing) through u_ch1/desc_data[7]: arrival 7.558 ns, required 8.883 ns, slack 1.325 ns
   1.1  stage path: 6_final (6_final.spef) through u_ch1/desc_data[7]: arrival 7.850 ns, required 8.781 ns, slack 0.931 ns
   1.0  stage path: 4_cts (placement) through u_ch1/desc_data[7]: arrival 5.930 ns, required 8.713 ns, slack 2.783 ns
   1.0  stage path: 5_1_grt (global_routing) through u_ch1/desc_data[7]: arrival 5.087 ns, required 8.877 ns, slack 3.790 ns
   1.0  stage path: 6_final (6_final.spef) through u_ch1/desc_data[7]: arrival 5.002 ns, required 8.739 ns, slack 3.737 ns

The repair after the clock tree sizes all cells together, for slack and
area, on the placement estimate, also on paths that meet. The cells of
the chain, read from the databases before and after that stage:

.. list-table::
   :header-rows: 1

   * - release
     - placed (``3_place``)
     - after the clock tree's repair (``4_cts``, unchanged to the end)
   * - 1.0, register at (2,793.12, 283.50) um
     - register drive 1, ``buf_4``, ``inv_4``, ``inv_4``, ``inv_4``, ``inv_2``
     - register drive 1, ``inv_4``, ``inv_4``, ``inv_8``, ``inv_8``
   * - 1.1, register at (1,997.28, 34.02) um
     - register drive 2, ``inv_2``, ``inv_8``, ``inv_1``, ``buf_1``, ``inv_1``
     - register drive 1, ``inv_1``, ``inv_1``, ``inv_2``, ``buf_2``, ``inv_1``

In 1.0 that repair started from no failing endpoint (worst +0.351 ns),
ended at +1.337 ns and sized 601 cells up and 281 down, the chain among
those sized up. In 1.1 it started from three failing endpoints (worst
-0.578 ns at ``u_ch3/rst_core_n``), ended at +0.623 ns and sized 401 up
and 605 down; the chain, at +1.1 ns on the estimate, lost its drive 8
and drive 2 stages and the register's drive 2 for area. From there the
slack falls by 0.17 ns to the layout's own extraction (+0.931 ns) and by
0.40 ns more to the sign-off run's (+0.529 ns), whose slow corner takes
the extraction's capacitance times 1.12 (its note). Why the repair sized
this chain down in 1.1 and up in 1.0 beyond that was not traced further.
The ``stage path`` lines were read on both builds with the target of
this commit; a pin that does not exist stops the target.

The ``hclk`` insertion delay
----------------------------

``doc/integration.rst`` gives the ``hclk`` insertion delay of the top's
registers at slow as 1.428 ns in 1.1 against 0.634 ns in 1.0 (``make
flat-timing``), as a mean over the registers. The first hold paths from
``ahb_hwdata`` in the slow reports of the same two sign-off runs show
these clock paths, with the arrival after each stage:

.. code-block:: text

   release 1.0, to u_descriptor_queue.storage_q[2][24] (free, 0.602 ns)
      0.022 hclk (in)           9.4 fF
      0.146 clkbuf_0_hclk       sg13g2_buf_8
      0.288 clkbuf_1_0_0_hclk   sg13g2_buf_16
      0.360 clkbuf_2_0_0_hclk   sg13g2_inv_8
      0.508 clkbuf_3_0__f_hclk  sg13g2_buf_8
      0.597 clkbuf_leaf_4_hclk  sg13g2_inv_4
   release 1.1, to u_descriptor_queue.storage_q[75] (gated, 1.357 ns)
      0.061 hclk (in)           26.4 fF
      0.269 clkbuf_0_hclk       sg13g2_buf_2
      0.493 clkbuf_1_0__f_hclk  sg13g2_buf_4
      0.661 clkbuf_leaf_0_hclk  sg13g2_buf_8
      0.790 clkbuf_leaf_1_hclk  sg13g2_buf_16
      0.961 u_descriptor_queue.gen_storage[2].u_gate_storage  sg13g2_slgcp_1
      1.091 clkbuf_0__00269_    sg13g2_buf_8
      1.210 clkbuf_2_0__f__00269_  sg13g2_buf_8
      1.347 clkbuf_leaf_2__00269_  sg13g2_buf_8
   release 1.1, to u_ahb_regs.gains_q[10] (free, 1.491 ns): seven levels

Of the 0.79 ns growth, the gate and the three levels below it take 0.56
ns, and the tree's first two stages 0.20 ns more than in 1.0, since its
root is a buffer of drive 2 and not 8. The free registers are balanced to
the gated ones with seven levels. The ten ``hclk`` gates (eight of the
descriptor storage, the AHB read data and the descriptor queue's write
pointer, from the RTL) each have such a branch. The skew over the ``hclk``
registers is 0.083 ns at slow, and the bank's Liberty views carry the
insertion in their arcs; no check fails on it.

Partition pins on the view and flat
-----------------------------------

``make handoff-ports THREADS=4`` was run on the build of the ``make
signoff`` run in 24 s (see ``12_handoff_views.rst`` for the method). It
timed 576 partition pins on the partition's Liberty view, worst setup
+0.470 ns at slow and worst hold +0.282 ns at fast, and compared 16 pins
of each check with flat timing:

.. list-table::
   :header-rows: 1

   * - check
     - pin
     - direction
     - view (ns)
     - flat (ns)
     - flat less view (ns)
   * - setup, slow
     - ``u_ch1/desc_data[7]``
     - into
     - 0.470
     - 0.439
     - -0.031
   * - setup, slow
     - ``u_ch3/rst_core_n``
     - into
     - 0.962
     - 0.979
     - +0.017
   * - setup, slow
     - ``u_ch2/smp_ready``
     - out of
     - 3.517
     - 3.425
     - -0.091
   * - setup, slow
     - ``u_ch1/scan_out[1]``
     - out of
     - 3.400
     - 3.027
     - -0.373
   * - hold, fast
     - ``u_ch0/scan_in[0]``
     - into
     - 0.335
     - 0.243
     - -0.092
   * - hold, fast
     - ``u_ch0/llr_data[6]``
     - out of
     - 0.282
     - 0.290
     - +0.009
   * - hold, fast
     - ``u_ch2/smp_data[20]``
     - into
     - 0.358
     - 0.341
     - -0.017

As in 1.0, the view reads the data pins within 0.1 ns of flat timing, and
the scan outputs, whose budgets count from different mean arrivals on
the view and flat, up to 0.37 ns apart. The view is more optimistic than
flat by at most 0.092 ns for setup on a data pin (``smp_ready``) and for
hold (``scan_in[0]`` into ``u_ch0``, which the test mode times).

The hand-off LEF
----------------

The hand-off LEF of the top from this run (``build/handoff/bdm_bank``)
was compared with release 1.0's, written by ``scripts/handoff.py lef``
from the top's LEF view of layout 11c (commit 1ee97c7) with that commit's
configuration, by ``scripts/compare_lef.py``:

.. code-block:: text

   lef compare: PASS bdm_bank size 3373.44 BY 2249.1, 210 pins (208 signal), 13 obstruction shapes, equal in size, pins and obstructions

The top's LEF views (``make lef-compare-bdm_bank``) also match, with 7
obstruction shapes, before the keep-out is opened below TopMetal2.

Release runs
------------

``signoff run signoff/bdm_channel.toml --release --out
build/signoff_release/bdm_channel`` judged the partition of this build in
678 s, and held its figures to the record that the run above wrote:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 672 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bdm_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's release run was made later, on both levels built again from a
clean clone of commit 0745430, whose RTL, constraints, layout scripts and
sign-off configurations are those of 3ef59ef. ``make final-bdm_channel``
(130 s) and ``make final-bdm_bank`` wrote partition and top DEF with the
SHA-256 of the run above (``5731d4f7``, ``75384854``). The top's
``levels`` check reads the partition's whole run under
``build/signoff/bdm_channel``, so ``make signoff-bdm_channel`` was run
first on that build: SIGNOFF PASS, 30 passed, ``record`` 19 of 19, its
DRC with the kit's extra rules in 6,810 s, the whole run in 6,817 s.
Then ``signoff run signoff/bdm_bank.toml --release --out
build/signoff_release/bdm_bank`` took 6,882 s:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 722 s
   PASS  drc          3 of 3 items passed, 6877 s
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=4513 ... power_mw=101.93 period_ns=7.27 setup_slack_ns=0.52904 hold_slack_ns=0.067067 timed_endpoints=9709 ...
   SIGNOFF PASS bdm_bank: 31 passed; not applicable: frozen, rebuilt, faults

The top places fewer than 10,000 cells of its own, so its release run
ran the kit's extra DRC rules, with the partitions and SRAMs as black
boxes. Its figures equal the record that the ``make signoff`` run wrote
(``runs/signoff.csv``) to the digits that the line prints.
