Outline at 52%, peak power, start fill and clock balance
=======================================================

Layouts 09a and 10a passed sign-off, but the partition filled only 48.3%
of its core against the specified 52%, the IR and EM figures rested on the
workload's mean over the whole run rather than on its steady state, the
model missed its 8PSK 20 dB bound with 4 taps, and the top's registers sat
0.39 ns later than the partitions'. Both levels were laid out again in
runs 11a to 11c, and the last layout went through ``make signoff`` from a
clean checkout.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - partition (sign-off)
     - top
     - made by
   * - 11a
     - outline at 52%, die derived again, 16 um TopMetal2 straps, trunk
       balanced on the port registers
     - setup +0.192 ns, hold +0.076 ns, 28.62 mW, 51.66%, SIGNOFF PASS
     - flow slack +0.72 ns; flat timing +0.024 ns setup, +0.055 ns hold
     - ``make final-bdm_channel final-bdm_bank``, ``signoff run
       signoff/bdm_channel.toml --record``, ``make flat-timing``,
       commit f67cce5
   * - 11b
     - start fill in ``pass_sequencer``
     - setup +0.222 ns, hold +0.084 ns, 28.91 mW, 52.23%, SIGNOFF PASS
     - flow slack +0.45 ns; flat timing -0.088 ns setup (failed)
     - the same, commit 3bad8a2
   * - 11c
     - sizing pass after the partition's tree, keep-out margin
     - setup +0.329 ns, hold +0.082 ns, 29.04 mW, 52.41%, SIGNOFF PASS
     - setup +1.020 ns, hold +0.087 ns, 132.21 mW, SIGNOFF PASS; flat
       timing +0.270 ns setup, +0.062 ns hold (sign-off extraction)
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
       commit 47a91af

The partition's figures are those of its whole sign-off runs. The top's
flow slack in 11a and 11b is the flow's own report after routing
(``6_finish.rpt``), and flat timing there used the flow's extraction of
the partition. The 11c figures of the top come from the clean run below.

Peak power
----------

The workload run now prints the window of whole burst intervals in which
all four channels hold bursts and LLRs stream, and both levels' power
analysis is limited to it:

.. code-block:: text

   FIGURE peak_from_ns 15321
   FIGURE peak_to_ns 41377
   FIGURE peak_intervals 7
   note: activity is counted from 15321 to 41377 ns of the run's 58143.1

On the layouts of 09a and 10a the window drew 1.33 times the whole run's
mean, and the flat supply run missed its limit:

.. list-table::
   :header-rows: 1

   * - figure (layouts 09a and 10a)
     - whole run
     - peak window
   * - partition power
     - 21.04 mW
     - 28.75 mW
   * - bank power
     - 98.67 mW
     - 131.04 mW
   * - top's own drop, VDD
     - 0.82%
     - 1.052% (share 1.1%)
   * - flat drop, VDD
     - 1.248%
     - 1.667% (limit 1.6%)
   * - flat worst supply segment, share of the LEF limit
     - 27.95%
     - 38.11% (limit 42%), a Metal1 rail in the east channel

The top's drop lay at the middle of the stack and in the west column at
mid-height, where the current reaches the partitions' pins only along the
TopMetal2 straps. The straps were widened from 10 to 16 um at the same
pitch. In the new die the east channel's TopMetal1 straps lie wholly inside
the channel, so the rails there no longer carry the channel's current
between cut pieces, and the south-east VSS tap moved to x 3,170 um, clear
of the VDD straps (design review T4 and T5).

.. list-table::
   :header-rows: 1

   * - figure at peak power
     - 10a (10 um straps)
     - 11b (16 um straps)
     - 11c, estimate
   * - bank power (sign-off ``power``)
     - 131.04 mW
     - 131.94 mW
     - 131.70 mW
   * - top's own drop (sign-off ``ir``)
     - 1.052%
     - 0.925%
     - 0.930%
   * - flat drop, VDD and VSS
     - 1.667%, 1.503%
     - 1.167%, 1.217%
     - not run
   * - top's worst supply segment (``check_em.py``)
     - 24.5%
     - not run
     - 23.22%
   * - flat worst supply segment
     - 38.11%
     - 20.87% (a TopMetal2 tap)
     - not run

The 11c estimate took the partition's power from the 11b run
(``macro_mw.bdm_channel = 28.91`` in a copy of the configuration), because
the top's power check reads a partition's power only from a whole run on
the same GDS. The flat run of 11c could not use the 11b partition's power
table, whose cell names differ, and was left to ``make signoff``.

Partition outline
-----------------

The outline was derived from the routed cell area of 09a (468,781 um2)
and the SRAMs (197,954 um2) at 52%: 2,560.32 x 510.30 um, 133 rows, the
tallest partition for which the bank stays under 7.6 mm2 at 3:2. The
floorplan check holds the routed partition to 51.5 to 52.5% and fails on
09a:

.. code-block:: text

   FAIL  utilization: 48.32% of the core (468781 um2 cells, 197954 um2 SRAMs, 1379795 um2 core), target 51.5% to 52.5% routed
   PASS  utilization: 51.66% of the core (464546 um2 cells, 197954 um2 SRAMs, 1282349 um2 core), target 51.5% to 52.5% routed

The die followed from the partition (3,373.44 x 2,249.10 um, 7,587,205
um2), with the west column kept at 160.32 um for the upright supply current
that it carries and the keep-out a tenth of the die (see
``doc/floorplan.rst``).

Start fill
----------

Both pass-2 errors of the model at 8PSK 20 dB were the burst's first
symbol at a timing offset of -0.5 sample, whose window reached two zero
samples ahead of the burst. Of the three changes tried (``doc/model.rst``),
the Lagrange table with a predicted sample ahead of the burst fits the
outline, and it was taken into ``pass_sequencer``. The partition grew from
29,088 to 29,751 cells (590,760 to 597,174 um2 with the SRAMs, by the
synthesis estimate). The testbench passes with the cases written again
(bench 14 of 14 at the top, 13 of 13 at the partition), and the mutant
check passes with the same survivors as before.

Partition timing
----------------

Run 11b passed the partition's own sign-off with +0.222 ns of setup, but
flat timing across the hierarchy missed by 0.088 ns inside ``u_ch2``:

.. code-block:: text

   flat bdm_bank func slow: setup clk_core worst -0.088 ns between registers, 4 failing endpoints, at u_ch2/u_datapath.u_loop_filter.phase_index[9]$_DFF_P_/D from u_ch2/u_datapath.stage_dir[3]$_DFF_PN0_/Q

The same path reads 6.30 ns of data delay in the partition's run and
6.51 ns in the flat run, and the flat run's clock reconvergence credit
does not make up the longer clock path through the top's trunk. The path
runs through a ``sg13g2_buf_1`` that the repair put on a 118 fF net
(0.62 ns). A setup margin for the whole repair was tried on the 11b
netlist, and a sizing pass alone:

.. list-table::
   :header-rows: 1

   * - repair after the tree
     - flow slack
     - routed utilization
   * - as in 11b
     - +0.01 ns
     - 52.23%
   * - setup margin 0.15 ns
     - +0.17 ns
     - 52.57%
   * - setup margin 0.2 ns
     - +0.26 ns
     - 52.79%
   * - setup margin 0.3 ns
     - +0.34 ns
     - 52.80%
   * - setup margin 0.15 ns, core 6.72 um wider (the die-area limit)
     - +0.26 ns
     - 52.53%
   * - sizing only, to 0.3 ns (``SETUP_SIZING_MARGIN``), 11c
     - +0.27 ns
     - 52.41%

The margins buffered the paths and pushed the partition over 52.5%. The
sizing pass in ``cts_repair.tcl`` keeps the partition in range, and in
11c the partition's sign-off timing reads +0.329 ns setup and +0.082 ns
hold, and flat timing passes.

Clock balance
-------------

The top's trunk was balanced against the partition view's
``max_clock_tree_path``, its latest register. It is now balanced against
the mean clock latency of the partition's port registers, which
``flow/scripts/partition_latency.tcl`` measures on the routed partition at
slow and writes beside its views:

.. code-block:: text

   partition latency: 225 port registers, mean 2.029 ns; all registers, mean 1.954 ns, at slow

.. list-table::
   :header-rows: 1

   * - ``make flat-timing``
     - 10a
     - 11a
     - 11c
   * - setup, slow
     - +0.369 ns
     - +0.024 ns
     - +0.295 ns
   * - hold, fast
     - +0.041 ns
     - +0.055 ns
     - +0.073 ns
   * - skew over every register of both levels, slow
     - 0.877 ns
     - 0.485 ns
     - 0.342 ns
   * - skew over every register of both levels, fast
     - 0.355 ns
     - 0.184 ns
     - 0.114 ns

The figures of 11a and 11c were read on the flow's extraction of the
partition.

Keep-out
--------

The hand-off check of the top's GDS found fill cells of the east channel
ending on the keep-out's west edge, with n-well and implant shapes up to
0.24 um inside it. The top's placement blockage now reaches two sites west
and one row south of the keep-out, while the routing obstructions stay on
its edge.

The clean run
-------------

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean clone of
commit 47a91af with an empty build folder. Two starts failed before it.
The first was stopped within its first minute and started again in the
same folder, while its layout processes still ran, and the partition's
detailed placement then found no ``3_4_place_resized.odb`` (ORD-0007).
The second asked the sign-off command for ``--record`` and ``--release``
in one run, which it refuses:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The third start took the layouts that the second had built from the same
commit, and went through the whole target in 2 h 25 min, 2 h 5 min of it
in the top's DRC, whose extra latch-up rules run on one core:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 694 s
   SIGNOFF PASS bdm_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 7528 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS bdm_bank: 30 passed; not applicable: frozen, rebuilt, faults, record
   IR SPLIT PASS: partition 0.025%, top 0.933%, sum 0.958%
   SCAN PASS 11 chains, 13779 flops, longest 1504
   flat bdm_bank func slow: PASS setup 0.270 ns, hold 0.214 ns
   flat bdm_bank func fast: PASS setup 4.241 ns, hold 0.062 ns
   flat ir: VDD worst drop 14.05 mV (1.171%) at {u_ch2/u_datapath.stage_c\[2\]\[1\]$_DFF_P_} VDD Metal1 1938.1870 1310.3280, limit 1.60%, over 143650 pins: pass
   EM PASS bdm_bank-flat: worst 20.92% of the LEF limit in 433120 segments (allowed 42%)
   power report: FAIL the VDD taps carry 45.50 mA, where 132.21 mW at 1.2 V needs 110.18 mA

Every check passed but the flat run's power report. The report takes each
tap's current where it leaves the fed 10 um square at the die edge. In
layout 11c the south VDD straps and the north VSS straps lie 3.15 um from
their fed squares and reach into them, and the solver holds every node of
those straps inside the tap at the supply, so no current crosses the
square's edge on those six taps. The report's check that the taps carry
the whole run stopped it. The report and ``make handoff-taps`` now take
each tap's current where it leaves the tap, up to its strap's centre
line, in a run fed at its pins such as the flat run. Counted so, the
top's sign-off run, which feeds points inside the squares, read 181.97 mA
on VDD, because current along a strap crossed the box twice, so that run
keeps the squares. ``make power-reports`` was run again on the same runs:

.. code-block:: text

   VDD taps carry 110.18 mA in all
   VSS taps carry 110.17 mA in all

.. list-table::
   :header-rows: 1

   * - figure, layout 11c
     - partition
     - top
     - flat
   * - sign-off setup and hold (slow, fast)
     - +0.329 ns, +0.082 ns
     - +1.020 ns, +0.087 ns
     - +0.270 ns, +0.062 ns
   * - clock skew over every register of both levels (slow, fast)
     - 0.290 ns (sign-off ``clock_skew_ns``)
     - 0.263 ns (sign-off ``clock_skew_ns``)
     - 0.370 ns, 0.092 ns
   * - power in the peak window
     - 29.04 mW
     - 132.21 mW
     - 132.21 mW
   * - worst drop at peak power
     - 0.025%
     - 0.933%
     - 1.171% VDD, 1.220% VSS
   * - worst supply segment, share of the LEF limit
     - 7.94%
     - 23.31%
     - 20.92%

Flat timing with the sign-off runs' extraction reads 0.025 ns less setup
slack and 0.011 ns less hold slack than with the flow's extraction
(+0.295 ns and +0.073 ns above). In mode ``func`` at fast, the flat run
also prints -0.007 ns of hold on the port ``llr_data[3]``, which it does
not judge: it counts the port budget from the mean clock arrival over the
registers of all levels, while the top's sign-off run counts it from the
top's own registers and passes every port.

The hand-off manifest names the commit as ``47a91af-dirty``, because
``--record`` had rewritten ``runs/signoff.csv`` in the clone. The figures
that it wrote are committed as they were written. Each level was then run
with ``--release`` on the same build, with its own output folder. Each
command is followed by lines of its report:

.. code-block:: text

   signoff run signoff/bdm_channel.toml --release --out build/signoff_release/bdm_channel
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bdm_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/bdm_bank.toml --release --out build/signoff_release/bdm_bank
   PASS  drc          3 of 3 items passed, 7775 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bdm_bank: 31 passed; not applicable: frozen, rebuilt, faults
