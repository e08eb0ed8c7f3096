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

The ``[power]`` tables of ``signoff/bdm_channel.toml`` and
``signoff/bdm_bank.toml`` name these figures as ``from_ns`` and ``to_ns``,
so the sign-off power analysis, and the IR analysis that takes its power,
see only the window. The flat run takes every cell's power from the two
sign-off runs, so it sees the same window. A report states the window of
every power run that it used. Where a run has no window, the report calls
its figures the mean and not the peak.

Power is computed at typ_1p20V_25C, the specification's power corner, on
the final netlists with extracted parasitics, and without glitches.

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

The worst drop lies in ``u_ch2`` on both rails, in the middle of the
stack and far from the taps of both edges. ``u_ch0`` and ``u_ch3``, next
to the edges, drop less.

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
     - 29.04 mW
     - 132.21 mW
     - 132.21 mW
     -
   * - VDD drop, at peak and at 1.25 x
     - 0.020%, 0.026%
     - 0.850%, 1.062%
     - 1.171%, 1.464%
     - 0.625%, 1.375% and 2% at 1.25 x
   * - VSS drop, at peak and at 1.25 x
     - 0.025%, 0.031%
     - 0.933%, 1.167%
     - 1.220%, 1.525%
     - as VDD
   * - both levels summed, VDD and VSS at 1.25 x
     -
     - 1.087%, 1.198%
     -
     - 2%
   * - tap currents
     - 53 VDD and 51 VSS pins, at most 0.76 mA
     - 3.62 to 39.84 mA
     - 5.28 to 36.41 mA
     -
   * - largest drop along a tap
     -
     - 1.27 mV
     - 1.22 mV
     -
   * - worst supply segment, share of 0.42 x LEF
     - 18.9% (Metal1)
     - 55.5% (TopMetal2)
     - 49.8% (TopMetal2)
     - 100%
   * - headroom, drop and EM
     - 20 x, 5.3 x
     - 1.18 x, 1.80 x
     - 1.31 x, 2.01 x
     - 1 x

The figures are those of layout 11c of both levels, from the whole
sign-off runs and ``make flat-ir-em`` of the ``make signoff`` run of
commit 47a91af, read by ``make power-reports``. Every drop and every
segment is within its limit at peak power and at 1.25 times it. The
bank's own drop is the tightest figure: its power may grow 1.18 times
before VSS reaches the top's share of 1.1%.

On layouts 09a and 10a, with 10 um TopMetal2 straps, the flat run's VDD
drop had been 1.667% at peak power and its worst segment 90.7% of the
allowed current (``runs/11_outline_peak_power.rst``). The 16 um straps of
layout 11c brought them to 1.171% and 49.8%. The whole workload run's mean
was 98.67 mW for the bank on layout 10a, and the window draws 1.33 times
that.

The SRAMs draw 15.17 mW of the 132.21 mW (11.5%). Their power comes from
the kit's typ_1p20V_25C Liberty views, which give one fixed energy for
each kind of access, whatever the slew, load or data. Every figure of the
table rests on that model in part, so all of them are estimates.

To update the table on a new layout, run ``make signoff`` and ``make
power-reports``, and take the figures from the summaries in
``runs/power``.
