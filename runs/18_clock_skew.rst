Clock skew of layout 17 against release 1.0
===========================================

Flat timing of layout 17 read a clock skew over every register of both
levels of 0.399 ns at slow, against 0.370 ns in release 1.0's ``make
signoff`` run. The two figures came from different extractions (the flow's
for layout 17, the sign-off command's for release 1.0), so layout 11c was
timed again the way layout 17 was: ``make flat-timing`` in the build of
``14_power_baseline.rst`` (commit 1ee97c7, layout 11c, the flow's SPEF),
with make told not to rebuild the layouts. ``make clock-branches-bdm_channel``
(``scripts/clock_branches.tcl``) then grouped each routed partition's
registers by the first clock gate above them, at slow, with the partition
timed alone from its clock port.

.. code-block:: text

   layout 11c  flat bdm_bank func slow: skew clk_core over 13347 registers of all levels 0.342 ns
   layout 11c  flat bdm_bank func slow: insertion clk_core top 1315 at 2.816 ns (2.759 to 2.994)
   layout 11c  flat bdm_bank func slow: insertion clk_core u_ch0 3008 at 2.719 ns (2.656 to 2.940)
   layout 17   flat bdm_bank func slow: skew clk_core over 13347 registers of all levels 0.399 ns
   layout 17   flat bdm_bank func slow: insertion clk_core top 1315 at 3.157 ns (3.011 to 3.319)
   layout 17   flat bdm_bank func slow: insertion clk_core u_ch0 3008 at 2.996 ns (2.920 to 3.291)

   layout 11c  clock branches: gated  2538 at 1.940 ns (1.891 to 2.079)
   layout 11c  clock branches: free    470 at 2.032 ns (1.966 to 2.175)
   layout 11c  clock branches: all    3008 at 1.954 ns (1.891 to 2.175)
   layout 17   clock branches: gated  2854 at 2.236 ns (2.168 to 2.476)
   layout 17   clock branches: free    154 at 2.378 ns (2.224 to 2.539)
   layout 17   clock branches: all    3008 at 2.243 ns (2.168 to 2.539)

.. list-table::
   :header-rows: 1

   * - slow corner, the flow's extraction
     - layout 11c (1.0)
     - layout 17
   * - skew over every register of both levels
     - 0.342 ns
     - 0.399 ns
   * - spread of the partition's registers, in the bank
     - 0.284 ns
     - 0.371 ns
   * - spread of the top's registers
     - 0.235 ns
     - 0.308 ns
   * - mean partition register less mean top register
     - -0.097 ns
     - -0.161 ns
   * - registers behind a clock gate in the partition
     - 2,538 of 3,008, under 4 gates
     - 2,854 of 3,008, under 61 gates
   * - free registers' mean less gated registers' mean, partition alone
     - +0.092 ns
     - +0.142 ns

The larger skew comes from inside the partition. Its registers spread
over 0.371 ns where they spread over 0.284, and the latest ones are the
154 that no gate holds, 0.142 ns later on average than the gated ones
(0.092 ns in 11c): the tree builder balances gated branches against free
ones only coarsely, and with the 57 new gates nearly every register of the
partition hangs below a gate while the free ones keep branches of their
own. Insertion also grew, by 0.29 ns in the partition alone and by 0.34 ns
at the top's registers in the bank. Layout 17 builds its trees to a clock
slew of 0.18 ns (``17_clock_slew.rst``), and that share of the growth was
not measured apart from the gates'. Flat setup and hold still pass at both
corners (+0.298 ns and +0.053 ns on layout 17, against +0.295 ns and
+0.073 ns on 11c in this comparison), so the skew was left as it is for
release 1.1.
