Power, IR drop and electromigration
===================================

Each supply rail of the bank enters through five TopMetal2 taps from the
chip ring, three on the north edge and two on the south edge. The taps
feed the bank's TopMetal2 straps, which reach every partition's TopMetal1
supply pins and the TopMetal1 straps of the bank's own regions. Inside a
partition, Metal5 straps join the TopMetal1 straps to the Metal1 rails and
to the SRAMs' Metal4 supply pins. ``doc/floorplan.rst`` gives the grid and
the tap positions.

Peak power
----------

Peak power is the power of the testbench's workload run in steady state:
back-to-back 512-symbol 8PSK bursts at the full input rate, every channel
busy, with ``llr_ready`` held high. The bank then accepts a burst every
512 cycles (``FIGURE burst_interval_cycles``), and each channel takes
every fourth burst and is busy for at most 1,648 of its 2,048 cycles.
The four channels are staggered by one burst interval, so over any whole
burst interval of the steady state they pass together through every
phase of the schedule once: load, estimate, both passes and the drain. The mean
power over a window of whole burst intervals is therefore the same for
every such window, and it is the peak of the scenario for a static
analysis. The mean over the whole run is lower, because the start-up and
the final drain are part of it.

The workload prints the window as three figures:

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``FIGURE peak_from_ns T``
     - the first burst accept at or after the first LLR transfer, in ns
       of simulated time, rounded down
   * - ``FIGURE peak_to_ns T``
     - the last burst accept, in ns, rounded down
   * - ``FIGURE peak_intervals N``
     - number of whole burst intervals in the window, at least 4

From the first of these accepts on, all four channels hold a burst at
every accept, and the testbench fails the run if an interval of the
window carries less than 15/16 of a burst's LLR transfers.

One channel alone repeats its schedule only every four intervals, and the
partition's run measures ``u_ch0`` alone, so the window is four intervals
(2,048 cycles) long. The ``[power]`` tables of ``signoff/bdm_channel.toml``
and ``signoff/bdm_bank.toml`` start it at ``FIGURE peak_from_ns`` (15,321
ns) and end it at 30,210 ns, so the sign-off power analysis, and the IR
analysis that takes its power, see only the window. The flat run takes every cell's power from the two
sign-off runs, so it sees the same window. A report states the window of
every power run that it used. Where a run has no window, the report calls
its figures the mean and not the peak.

Power is computed at typ_1p20V_25C, the specification's power corner, on
the final netlists with extracted parasitics, and without glitches.

Where the power goes
--------------------

The figures of this section are those of release 1.0 in the window of four
burst intervals (15,321 to 30,210 ns, 2,048 ``clk_core`` cycles and 744
``hclk`` cycles). They come from layout 11c built again by make from commit
1ee97c7, whose RTL and layout scripts equal release 1.0's, and from the
sign-off command's ``power`` check of each level on that layout at
typ_1p20V_25C. The partition's run measures ``u_ch0``, and the bank counts
each of its four partitions at that figure. The top's run gives its own
cells only, so the bank's power is the top's own power plus four times the
partition's.

.. list-table::
   :header-rows: 1

   * - level
     - flip-flops
     - clock gates
     - clock buffers
     - other logic
     - SRAMs
     - total
   * - ``bdm_channel``, each
     - 12.43 mW (3,008)
     - 0.01 mW
     - 3.78 mW
     - 7.45 mW
     - 2.89 mW
     - 26.56 mW
   * - ``bdm_bank``, own cells
     - 9.13 mW (1,747)
     - 0.01 mW
     - 3.54 mW
     - 1.42 mW
     - 2.06 mW
     - 16.16 mW
   * - bank
     - 58.83 mW (13,779)
     - 0.06 mW
     - 18.67 mW
     - 31.21 mW
     - 13.61 mW
     - 122.38 mW

The SRAMs' 13.61 mW (11.1%) comes from the kit's typical SRAM views, which
give one fixed energy for each access, so that share, and with it every
total, is an estimate. Release 1.1 must bring the bank to 104.02 mW or less
(15% of 122.38 mW) on the same window.

The datapath alone draws 53.7% of the bank. The table gives the units of
one partition with their share of the bank, four copies counted.

.. list-table::
   :header-rows: 1

   * - partition unit
     - flip-flops
     - flip-flop power
     - clock gates and buffers
     - other logic and SRAMs
     - total
     - share of the bank
   * - ``u_datapath``
     - 1,781
     - 8.05 mW
     - 1.68 mW
     - 6.71 mW
     - 16.44 mW
     - 53.7%
   * - SRAMs (``u_sample0``, ``u_sample1``, ``u_soft0``, ``u_soft1``)
     - 0
     - 0
     - 0.03 mW
     - 3.12 mW
     - 3.15 mW
     - 10.3%
   * - port buffers (``u_desc_buffer``, ``u_smp_buffer``, ``u_llr_buffer``)
     - 235
     - 1.41 mW
     - 0.29 mW
     - 0.09 mW
     - 1.79 mW
     - 5.9%
   * - ``u_preamble_estimator``
     - 446
     - 0.80 mW
     - 0.22 mW
     - 0.21 mW
     - 1.23 mW
     - 4.0%
   * - clock tree from the pin to the gates and units
     - 0
     - 0
     - 1.17 mW
     - 0
     - 1.17 mW
     - 3.8%
   * - ``u_pass_sequencer``
     - 122
     - 0.91 mW
     - 0.16 mW
     - 0.08 mW
     - 1.14 mW
     - 3.7%
   * - the channel's own registers (BIST pins, SRAM read words, status)
     - 154
     - 0.73 mW
     - 0.16 mW
     - 0.04 mW
     - 0.92 mW
     - 3.0%
   * - ``u_burst_loader``, ``u_llr_drain``, ``u_bist_collar``
     - 270
     - 0.54 mW
     - 0.09 mW
     - 0.06 mW
     - 0.69 mW
     - 2.3%

The scan and reset nets draw the remaining 0.02 mW of a partition.

The top's own cells draw 13.2% of the bank. By unit: ``u_burst_steering``
4.76 mW, ``u_llr_queue`` 4.30 mW (2.06 mW of it in its SRAMs),
``u_llr_merge`` 1.90 mW, the port registers (``u_sample_skid`` and
``u_llr_skid``) 1.73 mW, the ``clk_core`` and ``hclk`` trees 1.53 mW,
``u_descriptor_queue`` 0.80 mW, ``u_cdc`` 0.41 mW, ``u_ahb_regs`` 0.30 mW,
``u_mbist_ctrl`` 0.29 mW and the clock trunk to the partitions 0.14 mW.
By clock, with 2 uW in the scan and reset nets left out:

.. list-table::
   :header-rows: 1

   * - top's own cells
     - flip-flops
     - flip-flop power
     - clock gates and buffers
     - other logic and SRAMs
     - total
   * - ``clk_core``
     - 1,315
     - 8.21 mW
     - 3.10 mW
     - 3.46 mW
     - 14.77 mW
   * - ``hclk``
     - 432
     - 0.92 mW
     - 0.31 mW
     - 0.02 mW
     - 1.24 mW
   * - clock trunk to the partitions' pins
     - 0
     - 0
     - 0.14 mW
     - 0
     - 0.14 mW

Six clock gates run in release 1.0. Their enables are high in these shares
of the window's cycles: ``u_gate_datapath`` 51.9% (1,877 flip-flops behind
it, 8.42 mW of flip-flops and 1.82 mW of clock buffers),
``u_gate_preamble_estimator`` 26.9%, ``u_gate_llr_drain`` 25.1%,
``u_llr_queue.u_capture_gate`` 49.8%, and ``u_gate_bist_collar`` and
``u_mbist_ctrl.u_march_gate`` 0%.

Register activity
~~~~~~~~~~~~~~~~~

A register group is the set of flip-flops that one ``always_ff`` variable
holds. For each group the table gives its clock duty (the share of the
window's cycles in which its clock runs, which is its unit gate's enable,
else 100%), its change duty (the share of cycles in which one of its bits
changes, a lower bound of its enable's duty), its toggles per bit and
cycle, and, where the RTL's ``if`` and ``case`` statements give the
variable's enable, that enable's duty. Bits x (clock duty - change duty)
counts the clocked cycles in which the group holds its value, in
flip-flops clocked in every cycle. For an unpacked array the change duty
is also taken for each element, because each direction's state changes
only on its own cycles, and the figure from that mean element duty stands
in the column "element". Groups are ranked by that figure, four copies
counted for the partition.

.. list-table::
   :header-rows: 1

   * - group
     - bits
     - copies
     - clock
     - change
     - figure
     - element
   * - ``u_datapath.u_farrow_interpolator.window``
     - 264
     - 4
     - 51.9%
     - 50.6%
     - 13.4
     - 280.5
   * - ``u_descriptor_queue.storage_q`` (``hclk``)
     - 240
     - 1
     - 100%
     - 0%
     - 240.0
     - 240.0
   * - ``u_datapath.u_timing_detector.timing_error``
     - 192
     - 4
     - 51.9%
     - 49.8%
     - 16.1
     - 206.8
   * - ``u_smp_buffer.spare_data``
     - 49
     - 4
     - 100%
     - 0%
     - 196.0
     - 196.0
   * - ``u_smp_buffer.out_data``
     - 49
     - 4
     - 100%
     - 25.0%
     - 147.0
     - 147.0
   * - ``u_llr_buffer.spare_data``
     - 34
     - 4
     - 100%
     - 0%
     - 135.9
     - 135.9
   * - ``u_desc_buffer.out_data``
     - 30
     - 4
     - 100%
     - 0%
     - 120.0
     - 120.0
   * - ``u_desc_buffer.spare_data``
     - 30
     - 4
     - 100%
     - 0%
     - 120.0
     - 120.0
   * - ``u_llr_buffer.out_data``
     - 34
     - 4
     - 100%
     - 12.3%
     - 119.3
     - 119.3
   * - ``u_llr_queue.buffer_q``
     - 128
     - 1
     - 100%
     - 49.8%
     - 64.2
     - 112.1
   * - ``u_burst_loader.gains``
     - 19
     - 4
     - 100%
     - 0%
     - 76.0
     - 76.0
   * - ``u_llr_merge.data_q``
     - 124
     - 1
     - 100%
     - 49.8%
     - 62.3
     - 62.3
   * - ``u_datapath.u_timing_detector.previous_z``
     - 56
     - 4
     - 51.9%
     - 50.0%
     - 4.2
     - 60.2
   * - ``sample0_word``
     - 48
     - 4
     - 51.9%
     - 25.0%
     - 51.6
     - 51.6
   * - ``u_datapath.u_soft_demapper.phase_error``
     - 48
     - 4
     - 51.9%
     - 49.9%
     - 3.8
     - 51.6
   * - ``sample1_word``
     - 48
     - 4
     - 51.9%
     - 25.1%
     - 51.4
     - 51.4
   * - ``u_datapath.u_timing_detector.last_tint``
     - 42
     - 4
     - 51.9%
     - 42.8%
     - 15.3
     - 51.2
   * - ``u_datapath.u_timing_detector.tint``
     - 42
     - 4
     - 51.9%
     - 42.9%
     - 15.1
     - 51.0
   * - ``u_burst_steering.u_sample_skid.spare_data``
     - 51
     - 1
     - 100%
     - 0%
     - 51.0
     - 51.0
   * - ``u_burst_steering.gen_lane[0].u_lane_skid.spare_data``, and
       lanes 1 to 3 alike
     - 49
     - 1
     - 100%
     - 0%
     - 49.0
     - 49.0

Over all 416 groups of the bank (13,779 flip-flops, four copies counted)
the figure adds up to 3,622 and the element figure to 4,449. In this run a
flip-flop that is clocked in every cycle and holds its value draws about
6.0 uW (``u_desc_buffer.spare_data``, 30 bits, 0.179 mW), and one whose
clock is stopped about 0.6 uW (the 150 flip-flops behind
``u_gate_bist_collar``, 0.096 mW). At 5.3 uW a held cycle, the flip-flops
alone could give back at most about 19.2 mW by group and 23.6 mW by
element. Note that this is an upper bound: a gate's enable is high at least
as often as its group changes, and the gates and their enable logic draw
power of their own. The clock buffers behind new gates are not in it.

Power of layouts 16 and 17 (release 1.1)
----------------------------------------

Layout 16 has the register clock gates of release 1.1 and the narrower
partition. ``make power-table`` on its sign-off power runs (commit
fc234d5, the partition's and the top's ``--only power`` runs) gives, in mW
at typ_1p20V_25C over the same window:

.. list-table::
   :header-rows: 1

   * - partition unit
     - release 1.0
     - layout 16
   * - ``u_datapath``
     - 16.440
     - 15.034
   * - SRAMs (estimate)
     - 3.152
     - 3.154
   * - port skid buffers
     - 1.790
     - 0.434
   * - ``u_preamble_estimator``
     - 1.226
     - 0.769
   * - clock tree before the unit gates
     - 1.173
     - 1.035
   * - ``u_pass_sequencer``
     - 1.142
     - 1.026
   * - channel registers
     - 0.922
     - 0.927
   * - ``u_burst_loader``, ``u_llr_drain``, ``u_bist_collar``
     - 0.692
     - 0.388
   * - partition
     - 26.557
     - 22.789

By kind, the partition's flip-flops fall from 12.43 to 9.78 mW, its
combinational logic from 7.45 to 6.69 mW and its clock buffers from 3.78
to 3.28 mW. Its 61 clock gates draw 0.16 mW. The top's own cells
fall from 16.16 to 13.33 mW: flip-flops from 9.13 to 6.63 mW, and clock
buffers from 3.54 to 3.00 mW, of which 0.72 mW lies under the LLR merge's
gates. The bank draws 13.33 + 4 x 22.79 = 104.49 mW, 14.62% below release
1.0, against the 15% that release 1.1 must reach (104.02 mW). What is left
is in groups that load in most cycles, such as the SRAM read captures and
the datapath's pipeline, and in the clock trees (``runs/16_clock_gates.rst``).

Layout 17 limits the clock slew to 0.18 ns while the trees are built, so
that their leaves aim at about 139 ps at slow instead of 92.5 ps and take
smaller buffers. The partition's clock network falls from 3.44 to 3.01 mW
and the partition to 22.35 mW, the top's clock network from 3.08 to 2.45
mW and its own cells to 12.59 mW. The largest clock slew at typical is
129.5 ps, under the sign-off limit of 150 ps. With the bank's pins held at
release 1.0's places and the descriptor queue guided beside the AHB pins,
the top's own cells of layout 17 as committed draw 12.53 mW, and the bank
12.53 + 4 x 22.35 = 101.94 mW, 16.7% below release 1.0
(``runs/17_clock_slew.rst``).

Release 1.1 is layout 17. Its ``make signoff`` run (commit 3ef59ef,
``runs/19_release_1_1.rst``) built the same layouts again, with the same
DEFs, and its whole sign-off runs gave the same figures: the partition
22.351 mW, the top's own cells 12.532 mW and the bank 101.93 mW in the
top's own run, which counts each partition at its run's power. ``make
power-table`` on that run wrote ``runs/power/power_table.txt``; release
1.0's table is kept as ``runs/power/power_table_1_0.txt``.

How the table is made
~~~~~~~~~~~~~~~~~~~~~

``make power-table`` runs the testbench's workload once more in the
simulator with a waveform of the whole bank, and runs
``scripts/power_table.py``. The script reads both levels' sign-off power
runs (``power/instances.tsv`` and ``report.json``), their routed netlists
and DEF, the synthesis register records
(``build/LEVEL/synth/reports/registers.tsv``), the typical Liberty views
and the RTL. With the runs and layouts in another build folder, you name
it, and a bank run kept apart, on the command line:

.. code-block:: text

   make power-table POWER_RUNS=DIR TOP_POWER_RUN=DIR/signoff_power/bdm_bank

The full table goes to ``build/power_table/power_table.txt``, with every
register group by unit, and its summary to ``runs/power/power_table.txt``.
A top's whole sign-off run counts each partition at its own run's power,
and the script takes the partitions off that figure before it adds up the
top's own cells.

``instances.tsv`` lists the leaf cells of one level by flat name.
Synthesis names flip-flops after their RTL variable and bit, with the
hierarchy in dots and the generic cell after a ``$``
(``u_datapath.u_loop_filter.integ[0][3]$_DFFE_PP_``), the clock gates and
SRAMs after their wrapper (``u_gate_datapath.u_cell``,
``u_sample0.u_sram``), and tie cells after the register they serve. All
other logic (``_26866_``) and everything that the layout flow adds (clock
buffers ``clkbuf_*``, the top's ``clock_trunk_*``, ``rebuffer*``,
``hold*``, ``fanout*``, ``input*``, ``output*``) has no hierarchy in its
name. Such cells are therefore placed by their connections in the routed
netlist:

* A flip-flop belongs to the unit of its register, a clock gate to the
  unit whose flip-flops it clocks, and an SRAM to its wrapper's unit.
* A buffer or inverter on a clock net belongs to the unit whose
  flip-flops all lie below it, else to the clock tree, or to the clock
  trunk if a partition's clock pin lies below it.
* Other logic belongs to the units whose flip-flops, gate enables or SRAM
  pins its fan-out reaches, and where it reaches only ports, to the units
  that drive it. Logic that reaches several units is shared out evenly
  between them (0.12 mW in the partition, 0.05 mW at the top). Logic that
  reaches only scan and reset pins forms its own row.

The script fails unless every cell of the netlist has a power and the
cells add up to the run's ``power_mw`` within 0.1%. Fill cells and antenna
diodes, which the netlists lack, draw 1 nW in all and stay unattributed,
and so does one tie cell at the top, which holds ``llr_data[31]`` at 0 and
reaches no register.

Each flip-flop's clock is found by tracing its ``CLK`` net back through
buffers, inverters and clock gates to a clock port of the level. The
gates found must be those that the register record names for each
register. The register groups come from the register record: its kept
bits, which must be exactly the flip-flops of the routed netlist, taken
by the RTL variable that each bit is named after. The partition's 3,008
flip-flops are its unit counts added up, and the top's 1,747 likewise.

The activity comes from the four-state simulator's run of the same
workload, on the RTL, with every variable and array element in the
waveform. Each edge of a group's clock in the window is a cycle. A gate's
enable is sampled just before the edge, which is when the gate's latch
takes it. The RTL's enable of a variable is the OR, over the statements
that assign it, of the ``if`` and ``case`` conditions on the way there,
evaluated on the waveform, and counted only in cycles in which the
group's clock runs. It is given for 134 of the 416 groups. A group
assigned in every cycle, in a ``for`` loop or inside a generate block has
none, and its change duty is the only bound.

Release 1.1 keeps this table. Its gates are instances of ``clock_gate``
named ``u_gate_GROUP``, which the script finds in the routed netlist and
lists with their enable duty, the share of cycles in which their clock
runs with the gates before them, and the power of the flip-flops and
clock buffers behind them.

Not measured here: glitch power (the sign-off activity has no delays),
the partitions ``u_ch1`` to ``u_ch3`` apart from ``u_ch0``, and the
enable of any group whose RTL gives none. The register activity is that
of the RTL, not of the netlist, so the 32 bits of the partition and 4 of
the top that synthesis removed are still in the toggle rates. The SRAM
power is an estimate.

Limits
------

The specification allows a static drop of 2% of the 1.2 V supply on each
rail at 1.25 times peak power. The grid is a linear resistive network, and
the cells are modelled as fixed currents at the supply voltage, so every
drop and every segment current is proportional to the power. The drop at
1.25 times peak power is therefore 1.25 times the drop at peak, and the
limit at peak is 2% / 1.25 = 1.6%. The reports state each drop at peak and
at 1.25 times peak.

The partition's analysis feeds its grid at its TopMetal1 pins as ideal
sources, and the bank's analysis draws each partition's current at those
pins. The two drops add, so the 1.6% is shared between the levels. The
partition's grid is dense and short, and most of the drop arises in the
bank's long TopMetal2 and TopMetal1 paths from the taps, so the bank takes
the larger share.

.. list-table::
   :header-rows: 1

   * - level
     - share at peak
     - at 1.25 x peak
     - at 1.2 V, at peak
   * - partition ``bdm_channel``
     - 0.5%
     - 0.625%
     - 6.0 mV
   * - bank ``bdm_bank``
     - 1.1%
     - 1.375%
     - 13.2 mV
   * - both levels, and the flat run
     - 1.6%
     - 2.0%
     - 19.2 mV

The shares are the ``ir_drop_pct`` limits of
``signoff/bdm_channel.limits.toml`` and ``signoff/bdm_bank.limits.toml``,
which the sign-off command judges. ``make ir-split`` adds the two levels'
figures. The flat run of the bank with all four partition grids (``make
flat-ir-em``) is held to the whole 1.6%, because it also sees the current
that passes between TopMetal2 straps through the partitions' TopMetal1
straps, which neither level's run models.

For electromigration, the technology LEF gives a DC current limit for each
layer, per micron of wire width and per via cut. The specification allows
70% of that limit, derated by 0.6 for a lifetime of 15 years at a 110 C
junction, at peak power: 0.7 x 0.6 = 0.42 of the LEF limit on every supply
wire and via. The 1.25 factor of the drop does not apply here. The
headroom line of each report gives the factor by which the power may grow
before the worst segment reaches 0.42 of its limit.

Reports
-------

``make power-reports`` writes one report for each level and one for the
flat run in ``build/power_reports``, a summary of each in ``runs/power``,
and a voltage map of each rail of the flat run in ``doc/images``. It
starts no analysis, so you run the whole sign-off of both levels first
(``make signoff``, which also makes the flat run).

.. list-table::
   :header-rows: 1

   * - report
     - supply run
     - power
   * - ``bdm_channel.txt``
     - ``build/signoff/bdm_channel/ir``, fed over the partition's
       TopMetal1 pins
     - the partition's sign-off run
   * - ``bdm_bank.txt``
     - ``build/signoff/bdm_bank/ir``, fed at the ten taps, partitions
       drawn at their pins
     - the bank's sign-off run, with each partition at its own run's power
   * - ``bdm_bank_flat.txt``
     - ``build/bdm_bank/flat_ir``, fed at the ten taps, with every
       partition's cells and grid in place
     - every cell at the power of its own level's sign-off run

Each report gives:

* the power, its window, and the SRAMs' part of it,
* each rail's worst drop at peak and at 1.25 times peak, against the
  level's share and, for the bank, with the partition's worst drop added,
  against 2%,
* each tap's current and the drop along it, or for the partition, the
  current leaving each TopMetal1 supply pin,
* the worst segment of every metal and via layer, as a share of the LEF
  limit and of the allowed 0.42 of it,
* the headroom: the factor by which the power may grow before the worst
  rail or the worst segment reaches its limit.

The drops come from the run's ``NET.voltage.csv``, which holds the voltage
of every cell and macro supply pin. The segment currents and the tap
currents come from ``NET.current.csv``. The EM figures are those of
``scripts/check_em.py``, which matches every segment to its wire or via in
the layout. The analysis holds a 10 um square of each tap at the die edge
at the supply (the sign-off run's source square, the flat run's pin), so
the voltage at every feed point is exactly the supply. In the flat run it
also holds the part of a strap that reaches into the pin, which the south
VDD and north VSS straps do. A tap's current is the sum over the segments
that leave the square, or in the flat run the tap up to its strap's centre
line, and the taps of each rail must carry the whole run's current (power
/ 1.2 V) within 1%. The
drop along a tap is its current times the TopMetal2 resistance from the
square to the centre of its strap, from the LEF's sheet resistance.

The target fails when an input is missing, when a supply run is older than
its layout, when a configuration sets a window that its run's power check
does not note, when a line can't be parsed, or when a section can't be
filled. With the flat
run's ``VSS.voltage.csv`` moved aside it stopped with::

   power report: FAIL build/bdm_bank/flat_ir/VSS.voltage.csv is missing

A report's verdicts do not stop the target. The sign-off command judges
each level's drop, and ``make own-checks`` judges EM, the IR split and the
flat run.

The summary of the flat run's report:

.. include:: ../runs/power/bdm_bank_flat.txt
   :literal:

Voltage maps
------------

The maps show each rail's worst drop in every 10 um square of the flat
run, from its ``NET.voltage.csv``. Grey squares hold no supply pin (the
SRAMs, the keep-out and empty rows). The boxes enclose each partition's
cells, and the black marks are the taps.

.. image:: images/bdm_bank_flat_VDD_drop.png
   :width: 700
   :alt: VDD drop in the flat run of the bank

.. image:: images/bdm_bank_flat_VSS_drop.png
   :width: 700
   :alt: VSS drop in the flat run of the bank

The maps are those of release 1.1. The worst drop lies in the east half
of ``u_ch2`` and in the east column beside it, at ``u_llr_merge``, in the
middle of the stack and far from the taps of both edges. ``u_ch0`` and
``u_ch3``, next to the edges, drop less. In release 1.0 it lay in
``u_ch2`` itself.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - bank
     - flat run
     - limit
   * - power in the peak window
     - 22.35 mW
     - 101.93 mW
     - 101.93 mW
     -
   * - VDD drop, at peak and at 1.25 x
     - 0.025%, 0.031%
     - 0.585%, 0.731%
     - 0.773%, 0.966%
     - 0.625%, 1.375% and 2% at 1.25 x
   * - VSS drop, at peak and at 1.25 x
     - 0.020%, 0.024%
     - 0.597%, 0.746%
     - 0.766%, 0.957%
     - as VDD
   * - both levels summed, VDD and VSS at 1.25 x
     -
     - 0.762%, 0.771%
     -
     - 2%
   * - tap currents
     - 53 VDD and 50 VSS pins, at most 0.57 mA
     - 9.01 to 29.79 mA
     - 8.22 to 26.88 mA
     -
   * - largest drop along a tap
     -
     - 0.95 mV
     - 0.87 mV
     -
   * - worst supply segment, share of 0.42 x LEF
     - 20.0% (Metal1)
     - 41.7% (TopMetal2)
     - 45.3% (Metal1)
     - 100%
   * - headroom, drop and EM
     - 20 x, 5.0 x
     - 1.84 x, 2.40 x
     - 2.07 x, 2.21 x
     - 1 x

The figures are those of release 1.1 (layout 17 of both levels), from the
whole sign-off runs and ``make flat-ir-em`` of the ``make signoff`` run of
commit 3ef59ef, read by ``make power-reports`` (``runs/19_release_1_1.rst``).
Every drop and every segment is within its limit at peak power and at
1.25 times it. The bank's own drop is the tightest figure: its power may
grow 1.84 times before VSS reaches the top's share of 1.1%. Release 1.0
(layout 11c) read 0.850% and 0.933% at the bank and 1.171% and 1.220%
flat at its seven-interval peak of 132.21 mW; its figures on the
four-interval window are in the README's release table.

On layouts 09a and 10a, with 10 um TopMetal2 straps, the flat run's VDD
drop had been 1.667% at peak power and its worst segment 90.7% of the
allowed current (``runs/11_outline_peak_power.rst``). The 16 um straps of
layout 11c brought them to 1.171% and 49.8%. The whole workload run's mean
was 98.67 mW for the bank on layout 10a, and the window draws 1.33 times
that.

In release 1.1 the SRAMs draw 13.58 mW of the 101.93 mW (13.3%), and in
release 1.0 15.17 mW of 132.21 mW. Their power comes from
the kit's typ_1p20V_25C Liberty views, which give one fixed energy for
each kind of access, whatever the slew, load or data. Every figure of the
table rests on that model in part, so all of them are estimates.

To update the table on a new layout, run ``make signoff`` and ``make
power-reports``, and take the figures from the summaries in
``runs/power``.
