Release 1.2 base: spare cells in both levels
=============================================

The base layers of release 1.2 are a layout of the release 1.1 RTL with
spare clusters in both levels and a buffer on each of the top's unread
inputs (``doc/floorplan.rst``, Spare cells). Everything below was run at
4 threads in one build folder with the layout scripts of commit af49ace; the
partition's DEF carries SHA-256 ``f9597448`` and the top's ``bbfa4f3f``.

Partition outline
-----------------

The first grid dropped every cluster whose point fell inside an SRAM, 24
clusters in all. ``scripts/check_spares.py`` then found cells 198 um from
the nearest cluster, between the SRAM pairs at both ends. The clusters of
a column that SRAMs cut were then spread over the free span between them
(two a column), 27 clusters in all, and the largest distance fell to
165 um. On the release 1.1 outline that partition routed at 52.62%, above
the range, so the partition became 30 sites (14.40 um) wider and the stack
moved west by as much, as the plan's rule for the outline says.

.. list-table::
   :header-rows: 1

   * - layout
     - clusters
     - core width
     - cell area
     - utilization
     - largest distance to a cluster
   * - release 1.1 (layout 17)
     - 0
     - 2,487.36 um
     - 452,170 um2
     - 51.99%
     - -
   * - first grid
     - 24
     - 2,487.36 um
     - 456,349 um2
     - 52.32%
     - 198.2 um (fails)
   * - spans between SRAMs filled
     - 27
     - 2,487.36 um
     - 460,005 um2
     - 52.62% (fails)
     - 165.2 um
   * - base of release 1.2
     - 27
     - 2,501.76 um
     - 459,011 um2
     - 52.23%
     - 161.4 um

The spare check was seen to fail on a copy of the base's partition DEF
with cluster ``c05r1`` removed:

.. code-block:: text

   FAIL  cluster reach: largest distance 177.3 um, from rebuffer5513 to cluster c05r0, over 30925 cells (limit 170 um)
   spares: 1 checks failed

Its margin is thin. A middle cluster removed leaves cells 177 um from the
next one, against the limit of 170 um and 161.4 um in the base.

Top
---

The top's five clusters stand at the median of their units' registers.
The first run put them at the units' mean, and BIST's 16 registers at the
west column pulled its cluster into the channel between ``u_ch0`` and
``u_ch1``; it was legalized 500 um from its unit. The unread inputs'
buffers of ``ahb_hwdata[31:22]`` were moved about 600 um from their pins
by legalization, until they joined the AHB units' region. ``make
spares-bdm_bank`` on the base:

.. code-block:: text

   PASS  cluster ahb beside u_ahb_regs: 23.1 um from the median of its 122 registers (limit 150 um)
   PASS  cluster descriptor beside u_descriptor_queue: 26.4 um from the median of its 280 registers (limit 150 um)
   PASS  cluster steering beside u_burst_steering: 30.2 um from the median of its 622 registers (limit 150 um)
   PASS  cluster merge beside u_llr_merge: 18.3 um from the median of its 237 registers (limit 150 um)
   PASS  cluster bist beside u_mbist_ctrl: 18.8 um from the median of its 80 registers (limit 150 um)
   PASS  unread inputs: 26 buffered within 60 um of their pins

The top's skip-io placement is skipped because every pin is placed, so the
scan chains are stitched before any cell of the top has a place, as in
release 1.1. The chains shift (``make scan-bdm_bank``), but their order
does not follow placement.

Sign-off of the base
--------------------

The partition's whole run (``make signoff-bdm_channel
SIGNOFF_FLAGS=--record``, which also wrote its row of
``runs/signoff.csv``) was run twice on the same DEF, because the
partition's GDS was written again in between by a rebuild of the same
layout, and the top's LVS then refused a partition whose GDS its sign-off
had not judged (the GDS carries the time it was written). Both runs gave
the same figures; the second:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3329 s
   figures: ... cell_area_um2=4.5932e+05 power_mw=22.754 setup_slack_ns=0.46525 hold_slack_ns=0.047837 ...
   SIGNOFF PASS bdm_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's whole run (``make signoff-bdm_bank SIGNOFF_FLAGS=--record``)
on the partition's second run:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 468 s
   PASS  drc          3 of 3 items passed, 3171 s
   figures: ... synth_cells=4498 ... power_mw=103.48 period_ns=7.27 setup_slack_ns=0.52057 hold_slack_ns=0.073822 ...
   SIGNOFF PASS bdm_bank: 30 passed; not applicable: frozen, rebuilt, faults, record

Its IR drop is 0.612% on VDD and 0.640% on VSS (limit 1.1%), and with the
partition's 0.022% the sum is 0.663% (``make ir-split``). The tap
currents of its run are 8.96 to 30.57 mA (``make power-reports``). A
first whole run of the top was stopped when the partition was rebuilt for
the skew trial below.

The project's own checks on the base, each run on this build:

.. code-block:: text

   all floorplan checks passed                          (make floorplan-final-bdm_channel, 52.23%; make floorplan-final-bdm_bank)
   spares: PASS                                         (make spares-bdm_channel, spares-bdm_bank)
   clock rule: PASS                                     (both levels)
   SCAN PASS 2 chains, 3035 flops, longest 1518         (make scan-bdm_channel)
   SCAN PASS 11 chains, 13892 flops, longest 1518       (make scan-bdm_bank, 113 spare flip-flops among them)
   XCHECK PASS
   BENCH PASS                                           (make bist-netlist-bdm_channel, bist-netlist-bdm_bank)
   EM PASS bdm_channel: worst 8.16% of the LEF limit in 343610 segments (allowed 42%)
   EM PASS bdm_bank: worst 17.97% of the LEF limit in 249112 segments (allowed 42%)
   flat bdm_bank func slow: PASS setup 0.171 ns, hold 0.193 ns
   flat bdm_bank func fast: PASS setup 4.218 ns, hold 0.062 ns
   flat ir: VDD worst drop 9.30 mV (0.775%) ... limit 1.60%, over 133821 pins: pass
   flat ir: VSS worst drop 9.41 mV (0.784%) ... limit 1.60%, over 133803 pins: pass
   EM PASS bdm_bank-flat: worst 19.30% of the LEF limit in 431562 segments (allowed 42%)
   lef compare: PASS bdm_bank size 3373.44 BY 2249.1, 210 pins (208 signal), 7 obstruction shapes, equal in size, pins and obstructions

The LEF comparison took release 1.0's top LEF view from layout 11c built
again from commit 1ee97c7 in a folder of its own.

Peak power in the four-interval window is 22.754 mW for the partition
(22.351 mW in release 1.1) and 12.466 mW for the top's own cells, so the
bank draws 103.48 mW against at most 104.02 mW. The spares draw 0.170 mW
in each partition and 0.022 mW at the top, 0.704 mW in the bank, all of
it in the clock pins of the 113 spare flip-flops; the power analysis does
not split off the tree's share for them. The unread inputs' buffers draw
nothing, since the workload holds those ports still.


Clock skew
----------

Flat timing of the base (``make flat-timing`` on both sign-off runs'
extraction) reads a skew over every register of both levels of 1.060 ns at
slow and 0.393 ns at fast, against 0.419 and 0.178 ns in release 1.1. The
partitions' registers spread from 3.093 to 3.407 ns as before; the top's
run from 3.057 to 4.117 ns. The late ones are the 18 result registers of
BIST, behind the gate ``u_mbist_ctrl.u_gate_result``, which hangs on the
leaf ``clkbuf_leaf_4_clk_core``. That leaf is a ``sg13g2_buf_1``, and the
step that gives each SRAM its own clock tap (``flow/scripts/sram_clocks.tcl``)
hung the LLR queue's second SRAM clock buffer on it, 879 um away, because
its latency came closest to the aim within the widest reach of 900 um.
The leaf then drives 0.134 pF at a slew of 0.845 ns, and the gate's
registers are clocked about 0.9 ns late:

.. code-block:: text

        2    0.134    0.845    0.607   10.276 ^ clkbuf_leaf_4_clk_core/X (sg13g2_buf_1)
        1    0.006    0.077    0.331   10.607 ^ u_mbist_ctrl.u_gate_result.u_cell/GCLK (sg13g2_slgcp_1)

No check fails on it: the result registers capture from BIST's own
registers with 3.655 ns of setup slack, and both sign-off hold and flat
hold pass. A fix was tried: a drive-1 tap only within 300 um. For both
levels it moved two of the partition's SRAM taps as well, so the
partition's signed-off layout changed; as a top setting alone it took the
LLR queue's SRAM to another tap, and global routing of the top then
overflowed at the south margin (274 nets across 253 tracks below
``u_ch0``). The fix was taken back, and the base keeps the tap. The skew
stays open with this cause.

The top's setup slack is +0.521 ns in its sign-off run (+0.529 ns in
release 1.1) on the same path from the descriptor registers into the
partitions.
