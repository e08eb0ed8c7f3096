Partition reset from the top, the partition signed off, the top's grid
=====================================================================

Both levels were rebuilt from synthesis to GDS four times in this round,
each time after a change that a report called for, and the partition's
whole sign-off was then run (``signoff run signoff/bdm_channel.toml
--record``). It passed, the first SIGNOFF PASS of a level. The top's whole
run then failed on IR drop, which moved its supply taps.

Gate-level runs of the top
--------------------------

``signoff run signoff/bdm_bank.toml --only gatesim`` failed all 20 runs
on the netlists of commit b8eb51a:

.. code-block:: text

   fail final/test=mixed,seed=2: fails from seed1, seed2: %Error: demod_datapath.sv:198:
     Assertion failed in bdm_bank_tb.dut.u_u_ch2.u_datapath.start_before_issue

The top drove the partitions' ``rst_core_n`` pins through two plain
registers, and each partition registered the pin once more, so a channel
entered reset three cycles after the top. From a random start the
channel's RTL, which the top's gate-level runs carry, saw its own reset
inactive at the first clock edge. A first fix cleared the partitions'
reset registers from the pin. It moved the failure to 16 of 20 runs:

.. code-block:: text

   [15656000] %Error: demod_datapath.sv:199: Assertion failed in
     bdm_bank_tb.dut.u_u_ch3.u_datapath.start_when_empty

A probe in the simulator showed ``rst_n`` at 1 and ``stage_valid`` at 1 in
``u_ch3`` after the reset sequence. The partition pin was already 0 at the
start, since the top's netlist clears its registers at power-on, so no
asynchronous clear of the channel's RTL saw an edge, and the gated datapath
clock never ran while the reset was held.

The fix (design review rows T1 and T2) drives the partition pins from a
four-stage synchronizer of the top that ``rst_core_n`` clears, takes the
pin straight to the partition's clears with no register or ``test_mode``
pin in the partition, and starts the testbench's reset with ``test_mode``
at 1 for 1 ns, so that the pins fall with the raw reset from any start
state. An independent reading of the first form of this change found that
the channel's BIST registers, then left without reset, could hold
``A_BIST_EN`` at 1 after power-up. The BIST port's enables are now cleared
at once, and ``A_BIST_EN`` falls two cycles later from the free-running
clock. The gate-level runs then passed 20 of 20.

Sign-off findings on the rebuilt layouts
----------------------------------------

The partition's first whole run on the new RTL failed one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: desc_valid

Port buffering had buffered 101 of the 102 data inputs. A step after
global placement (``flow/scripts/port_buffers.tcl``) now buffers every
input that still drives logic directly, here ``desc_valid`` and
``scan_en``.

``make clock-rule-bdm_bank`` failed on the rebuilt top: the router had
kept ``clk_core`` at the default width for 60.48 um and 33.6 um along the
pin's column. A buffer at the core's edge beside the pin
(``clock_trunk_input``) now takes every load of the port, and the rule
passes on all five trunk nets.

The partition flow was run a second time from the same netlist in another
folder, and its final DEF was identical byte for byte.

IR drop at the top
------------------

The top's first whole run (run 09b) passed every check that finished but
one:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.3565 % (at most 1.1), 28.3 mV at u_ch2 (1465.2, 1456.34)
           fail drop/VSS: 2.4176 % (at most 1.1), 29 mV at u_ch2 (1481.82, 1456.35)

The analysis draws each partition's current at its pins and does not
conduct through it, so all upright current runs in the west column, the
east channel and the east column. A map of ``ir/VDD.voltage.csv`` showed
19.5 mV already at the top of the west column, 425 um along one TopMetal2
strap from the nearest tap at x 580 um, and 8 mV more down the column's
4 um TopMetal1 straps. The taps stood over the stack, where no upright path
exists. The taps were moved over the upright paths and the west column's TopMetal1
straps widened to 16 um. The project's EM check (``make em-bdm_bank``)
then found the Metal1 rails carrying current around the taps: 58.84% of
the limit where the south-west VSS tap cut the VDD strap between the VDD
tap and the stack, and 57.5% where an east-channel tap fed a VDD strap that
the grid generator interrupts beside every partition. The south-west VSS
tap moved west of the VDD tap, a strap piece that no via joins is now
removed, and the east-channel pair became a second pair over the west
column.

.. list-table::
   :header-rows: 1

   * - build of the top
     - IR VDD
     - IR VSS
     - worst EM
   * - 09b, taps over the stack
     - 2.36%
     - 2.42%
     - -
   * - taps over the column and channel, 12 um straps
     - 1.39%
     - 0.93%
     - -
   * - south pair under the east column, 16 um straps
     - 0.88%
     - 0.77%
     - 58.84%
   * - south-west VSS tap moved west, east-channel tap
     - 0.80%
     - -
     - 47.36%
   * - 09c, second west pair in place of the east-channel pair
     - 0.78%
     - -
     - 38.36%
   * - 09d, rail via stacks four cuts wide
     - 0.78%
     - -
     - 18.54%

The rows before 09c come from ``signoff run --only power,ir`` on scratch
builds, with each partition given its own run's 21.04 mW
(``power.macro_mw``), because such a run can't take the partition's power
from its report. The final DEF of 09c is identical to that of its scratch
build. A dash is a figure that was not read.

The wide straps' via stacks down to Metal1 crowded Metal2 to Metal5 in the
west column: global routing of 09c ended 5,539 tracks over the adjusted
capacity on 3,291 edges (5 before), all with free tracks, and its whole
run failed one item:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net4075 on Metal4 at u_ch2/desc_data[25] (ratio 315.94, at most 200.00)

The net had been rerouted along the column. In 09d the stacks down to the
rails are four cuts wide (``add_pdn_connect -max_columns 4``). Global
routing then ends 1 track over, the flow's setup slack rose from +0.95 to
+1.35 ns, antenna passes, and the EM check's worst segment fell to 18.54%,
because the rails near the taps no longer offer a path parallel to the
straps.

The top's whole run on 09d (``signoff run signoff/bdm_bank.toml --record``,
commit e2ef5fe) passed every check that finished, with gate-level runs 20
of 20, LVS clean and the mutant check at 27 of 30 and 18 of 20. Its timing
reports read +0.944 ns of setup at the slow corner and +0.063 ns of hold at
the fast one. The DRC decks that finished (the tiled front-end and
back-end decks, the wells and five of the six flat decks, the flat
front-end deck after 94 minutes) hold no marker. The latch-up deck (LU.c,
LU.c1), on one core, had not finished after 95 minutes, so drc, levels and
record have no verdict from this run, and ``runs/signoff.csv`` has no row
for the top yet.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 429 s
   PASS  mutants      2 of 2 items passed, 543 s
   PASS  lvs          11 of 11 items passed, 988 s

Clock balance across the levels
-------------------------------

``make flat-timing`` on 09d reads the top's 1,315 registers at 3.058 ns on
average at the slow corner and each partition's 3,005 at 2.708 ns, 0.834 ns
apart at the extremes (0.179 ns at the fast corner). The trunk balances the
top's tree against the partition view's ``max_clock_tree_path`` (2.386 ns
behind the pin), which is the latest register, while the partition's
registers lie 2.04 ns behind the pin on average. No check fails on it:
register paths across the hierarchy keep +0.369 ns of setup (slow) and
+0.041 ns of hold (fast). Balancing against the view's mean latency would
remove most of the 0.35 ns, and was not tried.
