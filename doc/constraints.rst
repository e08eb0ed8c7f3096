Constraints
===========

Each level has one SDC file, ``constraints/bdm_bank.sdc`` for the top and
``constraints/bdm_channel.sdc`` for the partition. The same file serves
both modes. It takes the mode from the Tcl variable ``mode`` if it is set,
else from the environment variable ``SIGNOFF_MODE``, and else uses
``func``. Any other value stops the file with an error. Synthesis and the
layout flow read it in mode ``func``. The sign-off configurations name it
for each mode with ``vars = { mode = "..." }``.

Clocks and margins
------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - setup uncertainty
     - hold uncertainty
   * - ``clk_core``
     - ``clk_core``
     - 7.27 ns
     - 40 ns
     - 0.22 ns
     - 0.05 ns
   * - ``hclk`` (top only)
     - ``hclk``
     - 20 ns
     - 40 ns
     - 0.6 ns
     - 0.05 ns

Cell and net delays are derated by 5% in both directions (0.95 early,
1.05 late), on clock and data paths alike.

Every input, clocks included, is driven by ``sg13g2_buf_2``. Every output
drives 10 fF, and the top's LLR outputs drive 20 fF. The partition's timing
views are written from a copy of the constraints without the drivers,
because a driver on ``clk_core`` would be counted into every arc of the
view.

Modes
-----

The two modes differ only in the periods, the port budgets and the case
analysis on the test pins. The partition has no ``test_mode`` pin, and its
modes differ in ``scan_en`` alone.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - effect
   * - ``func``
     - 0
     - 0
     - Flip-flops take functional data, clock gates follow their
       enables, and the reset synchronizers and reset registers drive the
       reset trees.
   * - ``shift``
     - 1
     - 1
     - Flip-flops take their scan inputs, clock gates are open, and the
       raw reset pins, which the tester holds inactive, bypass the
       synchronizers.

Port budgets at the top
-----------------------

Every budget is an input or output delay counted from the mean clock
arrival at the registers. The file sources ``/opt/signoff/sdc.tcl`` and
takes the clock and reference pin from ``at_mean_arrival``. Before the
clock tree is built this is the clock alone. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``smp_valid``, ``smp_data``, ``smp_last``, ``smp_ready``
     - ``clk_core``
     - 3.3 ns
     - 10 ns
   * - ``llr_ready``, ``llr_valid``, ``llr_data``, ``llr_last``
     - ``clk_core``
     - 3.6 ns
     - 10 ns
   * - ``ahb_*`` and ``hresetn``
     - ``hclk``
     - 8 ns
     - 10 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``clk_core``
     - 1 ns
     - 10 ns
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``hclk``
     - 1 ns
     - 10 ns
   * - ``rst_core_n``
     - ``clk_core``
     - bounded, see below
     - 10 ns

Scan chains 0 to 9 shift on ``clk_core`` and chain 10 is the top's own
``hclk`` chain. The scan ports carry nothing in mode ``func``, but the
sign-off command wants a budget above zero on every timed port. They get
1 ns, which leaves nearly the whole period to the wires between the
partitions' scan pins and the south edge, so they cost no repair. The
locked limits give no budget for ``hresetn``, the scan ports and the
drivers of the clocks, ``rst_core_n``, ``scan_en`` and ``test_mode`` in
mode ``func``, so ``signoff/bdm_bank.toml`` must state the values of this
table for them.

Partition budgets
-----------------

The partition has only ``clk_core``. In mode ``func`` every input has a
budget of 3.0 ns and every output 3.6 ns, test pins and ``rst_core_n``
included. In mode ``shift`` every port has 10 ns.

The budgets follow from the longest wire that the top has to drive between
a partition pin and one of its own registers. That is the LLR bus of
``u_ch3``, which leaves the partition at the southeast corner, runs south
in the east channel to the foot of the keep-out and turns east into the
east column, where ``llr_merge`` captures it. In the floorplan of
``flow/bdm_bank`` this is about 1 mm, and with detours around the SRAMs
the budgets allow for 1.5 mm.

A 1.5 mm wire with the flow's wire values (``setRC.tcl``) and the 5% late
derate was timed at the slow corner with a buffer every 500 um, before
the top was laid out. It took 0.70 ns with ``sg13g2_buf_8`` and 1.02 ns
with ``sg13g2_buf_4``. These are estimates, and the script that made them
is not kept. The routed top's port paths are in the sign-off timing
reports. A
flip-flop's clock-to-output is 0.35 to 0.51 ns there. The two budgets then
work out as follows:

* Output, 3.6 ns outside the partition: the wire (up to about 1 ns, twice
  that for a detour), the capture register's setup and the skew between
  the partition's internal clock latency and the top's registers, which
  the top's tree balances only to within some tenths of a nanosecond.
  Inside, 7.27 - 0.22 - 3.6 = 3.45 ns is left for a pin register's
  clock-to-output and its wire to the pin, which needs well under 1.5 ns.
* Input, 3.0 ns outside the partition: a top register's clock-to-output
  plus the same wire. The inputs from the west column (samples,
  descriptors, BIST, reset) need far less. Inside, 4.05 ns is left, which
  ``llr_ready`` needs because it selects the skid buffer's registers.

Exceptions
----------

All exceptions are in the top's file. The partition has none beyond its
case analysis.

.. list-table::
   :header-rows: 1

   * - exception
     - mode
     - reason
   * - ``set_max_delay`` of one ``clk_core`` period, ``-ignore_clock_latency``,
       from ``clk_core`` to ``hclk`` and back
     - both
     - The clocks are asynchronous, and every crossing passes a
       two-stage synchronizer or is held until a synchronized pointer or
       toggle qualifies it. One ``clk_core`` period keeps the bits of a
       Gray pointer within one source cycle of each other and lets held
       words settle before they are read.
   * - ``set_false_path -hold`` between ``clk_core`` and ``hclk``, both
       ways
     - both
     - The edges of asynchronous clocks pass through every phase, so hold
       between them is no real check.
   * - ``set_max_delay`` from ``hresetn`` to ``clk_core`` of 8 ns plus
       one ``clk_core`` period
     - both
     - ``hresetn`` is an input on ``hclk`` and also clears the
       synchronizer that carries it into ``clk_core``. The bound counts
       from its input delay.
   * - ``set_max_delay`` of one ``clk_core`` period,
       ``-ignore_clock_latency``, and ``set_false_path -hold``, from
       ``rst_core_n``
     - ``func``
     - ``rst_core_n`` is asynchronous and in this mode clears only its
       synchronizers. The bound brings its assertion to each of them
       within a cycle, and its release is resynchronized, so it has no
       hold relation to either clock.

In mode ``shift`` the raw ``rst_core_n`` reaches every flip-flop through the
bypass muxes, so it is timed like the other ports instead. The design has
no multicycle path, no clock group and no false path inside one clock.

Checks
------

``make early`` runs the sign-off command's early checks on both levels: on
the placed partition and on the synthesized top. They hold each file to
the locked limits in both modes, and fail on an unconstrained endpoint or
an exception without a reason. ``make place-bdm_channel`` also fails on an
unconstrained endpoint after placement and on any name in the file that
matches nothing.
