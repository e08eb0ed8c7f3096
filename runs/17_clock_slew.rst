Clock slew limit for the tree builder (layout 17)
================================================

Layout 16 drew 104.49 mW in the peak window, 0.47 mW over the target of
104.02 mW. Its partition's clock buffers drew 3.28 mW of 22.79 mW. The
tree builder's log showed that it aimed the leaves at a slew of 92.5 ps at
the registers, a figure that it takes from the libraries when no clock
slew limit is given. The sign-off clock check allows 150 ps at typ_1p20V_25C, and the largest
clock slew of layout 16 was 55 to 65 ps there, so the leaves were built
with far sharper edges than needed. Four partitions were built from the
netlist of layout 16 with only the tree's slew aim changed, and the
sign-off ``power`` check measured each:

.. list-table::
   :header-rows: 1

   * - tree setting
     - leaf aim at slow
     - clock buffers
     - partition power
   * - layout 16, none
     - 92.5 ps
     - 855
     - 22.789 mW
   * - clock slew limit 0.14 ns in the layout session
     - 107.8 ps
     - 897
     - 22.820 mW
   * - clock slew limit 0.18 ns in the layout session
     - 138.6 ps
     - 890
     - 22.351 mW
   * - a setting of the tree builder alone that scales its aim (not kept)
     - 138.8 ps
     - 858
     - 22.197 mW

The buffer count hardly moves, but the leaves take smaller cells. The
layout scripts now set ``set_max_transition 0.18 -clock_path`` before the
tree is built (``CTS_CLOCK_SLEW`` in ``flow/*/config.mk``), in the layout
session only. The tree builder's own setting gave a little more, but the
limit in standard constraint terms gives the same aim and keeps the
layout scripts to the common commands. The limit of 0.14 ns gave no
saving.

Both levels were then built to GDS again from commit 92220b1 and checked
with the sign-off command's groups, each in an output folder of its own:

.. code-block:: text

   bdm_channel  PASS power, electrical, slack, corners, clocks
                setup +0.479 ns (slow), hold +0.090 ns (fast), power_mw=22.351
   bdm_bank     PASS power, ir, antenna, electrical, slack, corners, grid, clocks, routing
                setup +0.227 ns (slow), hold +0.062 ns (fast), power_mw=12.59
                clock slew at typ 129.5 ps (at most 150), port skew 0.439 ns on clk_core (at most 0.5)

.. list-table::
   :header-rows: 1

   * - mW, typ_1p20V_25C, four-interval window
     - release 1.0
     - layout 16
     - clock slew limit (92220b1)
   * - partition
     - 26.557
     - 22.789
     - 22.351
   * - partition clock network
     - 3.796
     - 3.440
     - 3.012
   * - top's own cells
     - 16.156
     - 13.330
     - 12.590
   * - top's clock network
     - 3.552
     - 3.079
     - 2.450
   * - bank (top plus four partitions)
     - 122.38
     - 104.49
     - 101.99 (-16.7%)

The top's ``clk_core`` registers now arrive at 3.08 ns on average at slow
(layout 16: 4.27 ns). The top's ``ir`` check in this run takes the
partitions' power from their Liberty views, which state none, so its drop
of 0.14% leaves the partitions out and does not stand for the top's share.
Global placement again put 56 of the descriptor queue's 331 cells west of
the strip's edge, and its ``hclk`` tree has 228 buffers (layout 16: 103);
the ``hclk`` port skew is 0.259 ns of 0.6.

The project's own checks that ran on layout 17 before its pins were held
(commit 92220b1), with make told not to build the layouts again:

.. code-block:: text

   floorplan-final-bdm_channel  PASS, utilization 51.99% (452,170 um2 cells)
   floorplan-final-bdm_bank     PASS, channels 39.9 um, keep-out clear
   clock-rule-bdm_channel, clock-rule-bdm_bank  PASS
   scan-bdm_channel, scan-bdm_bank  SCAN PASS 11 chains, 13779 flops, longest 1504
   flat-timing  PASS, func slow setup +0.298 ns, func fast hold +0.053 ns,
                clk_core skew over 13,347 registers 0.699 ns at slow, 0.296 ns at fast

The skew over both levels of that top was larger than in release 1.0
(0.370 and 0.092 ns). Every flat path still met setup and hold, and the
cause of the larger skew is analysed in ``18_clock_skew.rst``.

Pins held at release 1.0's places
----------------------------------

The top's LEF view of this layout (``make views-bdm_bank``) was compared
with release 1.0's, rebuilt from commit 1ee97c7 in a build folder of its
own: size and obstructions matched, but 196 of the 208 signal pins had
moved along their edges, because the pin placer places them by the cells
that they reach. The chip has release 1.0's pins, so
``scripts/bank_pins.py`` writes release 1.0's signal pins from its LEF view
into ``flow/bdm_bank/pins_release_1_0.tcl`` as ``place_pin`` commands, and
the pin script sources that file after its edge regions (commit 2747e6f).
The pin placer then finds no pin left to place. After the rebuild the two
LEF views have the same size, the same 210 pins with the same direction,
use, layers and shapes, and the same obstructions. Only the pins' antenna
figures differ. The script was seen to fail on an empty LEF (``bank pins:
FAIL /dev/null holds no signal pin``).

With the pins at release 1.0's places, global placement split the
descriptor queue between the columns (122 of its cells west of x 700 um
and 198 in the east column), although the strip next to the stack stayed
empty. Without its hold multiplexers the storage has nothing on the AHB
side but the gates' enables, so it is drawn toward its reader, steering,
in the west column. The top then missed setup by 0.300 ns on
``u_descriptor_queue.read_pointer_q`` to ``u_burst_steering.desc_data_q``.
Cutting the strip's rows for global placement (commit 04b9db8) did not
keep the storage east. A placement region that guides the descriptor
queue into the east column kept it there, but pushed the AHB registers,
the crossings, BIST and part of the LLR merge out of the column, and
global routing overflowed beside the keep-out's south-west corner (325%
of capacity at 2,678 to 2,707 um, 1,066 to 1,094 um); guiding all six
east-column units overflowed at the stack's south-east corner. Neither
region form is kept.

The top of commit 04b9db8 passed antenna, corners, grid, clocks, power
and routing, and failed two groups:

.. code-block:: text

   FAIL  electrical   8 of 19 items passed
         slew/func/slow_1p08V_125C 8 pins over; worst max_cap3974/A 4.928 ns (at most 2.507),
         u_burst_steering.gen_lane[0].u_lane_skid.u_gate_spare.u_cell/SCE 4.928 ns (at most 2.507)
         capacitance/func/slow_1p08V_125C 8 pins over; worst rebuffer3608/Y 337 fF (at most 300)
   FAIL  slack        46 of 48 items passed
         hold/func/fast_1p32V_m40C -0.004676 ns (at least 0), llr_ready to u_llr_queue.ready_seen_q

The descriptor queue's storage words are the first registers behind
``ahb_hwdata``, so they belong beside the AHB pins. Commit e1a3564 guides
the descriptor queue and the AHB registers, and only those, into the east
column's south end (2,760.48 to 3,368.64 um, 3.78 to 600 um), below the
LLR queue SRAMs, so that the column's other units keep their room. The
whole descriptor queue then stays in the east column (326 cells), the
``hclk`` tree needs about 100 buffers (1.0 to 1.1 ns), and global routing
stays under capacity everywhere (114% at most in one tile beside the
stack's south-east corner).

The flat supply run of that top (``make flat-ir-em``) stopped on 623 cell
pins in the strip that were cut off from VDD: the strip's rows, given back
after global placement, had no Metal1 rails, because the grid had been
built without them. The sign-off ``grid`` check of that top had passed.
Commit 185be91 keeps the strip's rows through the grid again, so the strip
is blocked only during global placement, and the guide holds the
descriptor queue east. This is layout 17 as committed:

.. code-block:: text

   bdm_bank  PASS antenna, electrical, slack, corners, grid, clocks, power, routing
             setup +0.529 ns (slow), hold +0.067 ns (fast), power_mw=12.532

The top's own cells draw 12.53 mW, so the bank draws 12.53 + 4 x 22.35 =
101.94 mW, 16.7% below release 1.0.

The project's own checks on layout 17 as committed (make told not to
build the layouts again):

.. code-block:: text

   floorplan-final-bdm_bank     all floorplan checks passed
   clock-rule-bdm_bank          clock rule: PASS
   scan-bdm_bank                SCAN PASS 11 chains, 13779 flops, longest 1504
   flat-timing                  flat timing: PASS, func slow setup +0.298 ns, func fast hold +0.053 ns,
                                clk_core skew over 13,347 registers 0.399 ns at slow, 0.173 ns at fast
   bist-netlist-bdm_bank        BIST PASS, all 18 SRAMs (BIST_STATUS 00000002, BIST_FAIL 00000000)
   xcheck-bdm_bank              XCHECK PASS
   flat-ir-em                   flat ir: VDD worst drop 9.27 mV (0.773%), VSS 9.19 mV (0.766%), limit 1.60%: PASS
                                EM PASS bdm_bank-flat: worst 19.02% of the LEF limit (allowed 42%)

The flat supply run took each level's cell powers from the ``--only
power`` runs above. Its tap currents were not worked out by ``make
power-reports``, which needs whole sign-off runs.

The partition's supply at peak power, from ``signoff run
signoff/bdm_channel.toml --only power,ir`` on layout 17 and the EM check
of ``make em-bdm_channel`` run on that folder's supply run:

.. code-block:: text

   drop/VDD 0.024917 % (at most 0.5), 0.299 mV
   drop/VSS 0.019583 % (at most 0.5), 0.235 mV
   EM PASS bdm_channel: worst 8.38% of the LEF limit in 338745 segments (allowed 42%)

The top's LEF view (``make views-bdm_bank``) has the same size, 210 pins
with the same direction, use, layers and shapes, and the same obstructions
as release 1.0's. Only the pins' antenna figures differ.

Not run on layout 17: the whole sign-off runs of both levels, the top's
own IR and EM with the partitions' power, the tap currents, the hand-off
views and their read-back, and ``make signoff``.
