Power baseline of release 1.0 in the four-interval window
=========================================================

Release 1.1 must lower the bank's peak power by 15%, so release 1.0 was
measured again on the window of four burst intervals (15,321 to 30,210 ns,
2,048 ``clk_core`` cycles) that ``signoff/*.toml`` sets since commit
62363b4. Layout 11c of both levels was built again by make from commit
1ee97c7, whose RTL and layout scripts equal release 1.0's, in a build
folder of its own. The sign-off command's ``power`` check ran on each level
there, the bank's with its ``ir`` check in a separate output folder. Then
``make power-table`` read both runs:

.. code-block:: text

   make power-table POWER_RUNS=/var/cache/bdm/r10/build \
     TOP_POWER_RUN=/var/cache/bdm/r10/build/signoff_power/bdm_bank

The runs' DEFs carry the same SHA-256 as the layouts that the table traced
(``71faec20`` for the partition, ``ba2b7a22`` for the top), and both runs
note the window:

.. code-block:: text

   PASS  power        3 of 3 items passed, 297 s
           note: activity is counted from 15321 to 30210 ns of the run's 58143.1
   figures: power_mw=26.557
   PASS  power        4 of 4 items passed, 101 s
           note: the power of bdm_channel is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=16.156

The top's run counted its partitions at nothing, so the table adds four
times the partition's run to the top's own 16.16 mW.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 7 intervals (15,321 to 41,377 ns)
     - 4 intervals (15,321 to 30,210 ns)
   * - partition, ``u_ch0``
     - 29.04 mW
     - 26.56 mW
   * - top's own cells
     - 16.05 mW
     - 16.16 mW
   * - bank
     - 132.21 mW
     - 122.38 mW
   * - SRAMs in the bank
     - 15.17 mW
     - 13.61 mW

The 7-interval figures are those of ``doc/power.rst`` (the ``make signoff``
run of commit 47a91af), and the top's is the bank's less four partitions.
The partition draws 8.5% less. One channel's schedule repeats every four
intervals, and the longer window held 1.75 of its rotations, so it weighted
the phases unevenly. The release 1.1 target is therefore 104.02 mW.

The first lines of each table of ``runs/power/power_table_1_0.txt`` (``runs/power/power_table.txt`` holds release 1.1's):

.. code-block:: text

   Units of bdm_channel (per copy, u_ch0 measured), mW
     unit                        flops    flip-flops   clock gates clock buffers   other logic         SRAMs    total  share   bank
     u_datapath                   1781         8.047         0.000         1.680         6.713         0.000   16.440  61.9%  53.7%
     SRAMs                           0         0.000         0.000         0.027         0.237         2.887    3.152  11.9%  10.3%
     port buffers                  235         1.408         0.000         0.293         0.089         0.000    1.790   6.7%   5.9%
     total                        3008        12.427         0.013         3.783         7.447         2.887   26.557 100.0%  86.8%

   Units of bdm_bank, own cells, mW
     u_burst_steering              517         3.629         0.000         0.773         0.356         0.000    4.758  29.4%   3.9%
     u_llr_queue                   258         1.393         0.009         0.377         0.458         2.060    4.296  26.6%   3.5%
     total                        1747         9.126         0.011         3.541         1.419         2.060   16.156 100.0%  13.2%

   Own cells of bdm_bank by clock, mW
     clk_core                     1315         8.206         0.011         3.092         1.402         2.060   14.771  91.4%
     hclk                          432         0.920         0.000         0.308         0.015         0.000    1.243   7.7%
     clock trunk                     0         0.000         0.000         0.140         0.000         0.000    0.140   0.9%

   Clock gates
     level        gate                                     clock      flops  enable    runs  gate mW  tree mW  flops mW
     bdm_channel  u_gate_datapath.u_cell                   clk_core    1877   51.9%   51.9%    0.004    1.824     8.421

   The 20 register groups with the most recoverable clock power in the bank, by element
         level        group                                          clock                       bits   x  clock change toggle enable  figure element      mW
       1 bdm_channel  u_datapath.u_farrow_interpolator.window        u_gate_datapath              264   4   51.9   50.6  0.126      -    13.4   280.5   4.143
       2 bdm_bank     u_descriptor_queue.storage_q                   hclk                         240   1  100.0    0.0  0.000    0.0   240.0   240.0   0.518
       3 bdm_channel  u_datapath.u_timing_detector.timing_error      u_gate_datapath              192   4   51.9   49.8  0.016      -    16.1   206.8   2.036
     all 416 groups of the bank: figure 3622.2, element 4449.0, 13779 flip-flops

Flip-flops draw 58.83 mW of the bank (48%), clock buffers 18.67 mW and
other logic 31.21 mW, and the datapath alone 53.7%. Two kinds of register
hold their value in most clocked cycles. The skid buffers at the ports
(``spare_data`` and the descriptor's ``out_data``), the descriptor queue's
storage on ``hclk`` and the burst loader's descriptor fields are clocked in
every cycle and change in none or in one of 2,048. The datapath's arrays
(``window``, ``timing_error``, ``previous_z``, ``phase_error``, ``tint``)
change in about half of the cycles as a whole, but each direction's element
in about a quarter, so a gate for each direction would hold them in about
half of the cycles in which the datapath's clock runs. Of the 134 groups
whose enable the RTL's ``if`` and ``case`` statements give, 102 change in
the cycles in which that enable is high, to within one point of the window.
The others are mostly one-bit flags and synchronizers whose enable is high
in every cycle.

Partition supply in the window
------------------------------

For the release 1.1 comparison, the partition of layout 11c was also
judged for drop and EM at this window, in the same build folder:
``signoff run signoff/bdm_channel.toml --only power,ir -j 4`` and then
``make em-bdm_channel``.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 470 s
   drop/VDD 0.020083 % (at most 0.5), 0.241 mV at ANTENNA_1 (5.52, 189)
   drop/VSS 0.02275 % (at most 0.5), 0.273 mV at _37658_ (1610.41, 200.054)
   EM PASS bdm_channel: worst 7.49% of the LEF limit in 357187 segments (allowed 42%)

Failures of the script
----------------------

Without ``TOP_POWER_RUN`` the target looks for the bank's run in the
default place and stops:

.. code-block:: text

   make power-table POWER_RUNS=/var/cache/bdm/r10/build
   power table: FAIL /var/cache/bdm/r10/build/signoff/bdm_bank/report.json is missing

With a copy of the partition's run whose ``instances.tsv`` had line 5,000
cut to three fields, it stopped on that line, after reading the top:

.. code-block:: text

   make power-table ... PARTITION_POWER_RUN=/tmp/pt/badrun
   power table: FAIL /tmp/pt/badrun/power/instances.tsv:5000: unparsed line

Not measured
------------

Glitch power is left out, since the sign-off activity has no delays. The
partitions ``u_ch1`` to ``u_ch3`` were not measured apart, and count at
``u_ch0``'s figure. The register activity is that of the RTL in the
four-state simulator, not of the routed netlist, and 282 of the 416 groups
have no enable that the RTL's statements give, so for them only the change
duty bounds the enable. The SRAM power rests on the kit's typical views
and is an estimate. The clock tree that new gates would take off, and the
power of the gates and their enable logic, are not in the bound of 19.2 to
23.6 mW that ``doc/power.rst`` derives for the flip-flops.
