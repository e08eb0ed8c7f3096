Memory BIST on the final netlists of layout 11c
===============================================

The memory BIST runs March C- over all 18 SRAMs: two sample SRAMs
(256x48) and two soft-decision SRAMs (256x16) in each of the four
channels, and the two LLR queue SRAMs (256x32) at the top. It was run on
the final netlists of layout 11c, which ``make signoff`` built from a clean
checkout of commit 29e9f6d (partition 2,560.32 x 510.30 um, top
3,373.44 x 2,249.10 um). The later ``make signoff`` run of commit 47a91af,
which built the same layouts again, printed the same cycle count,
``BIST_STATUS`` and ``BIST_FAIL`` on both levels. The netlists were copied into a build folder of
their own, and no layout was rebuilt. ``make -n`` with the ``-o`` flags
below listed only the file lists and the simulation.

.. code-block:: text

   make bist-netlist-bdm_channel -o build/bdm_channel/final/bdm_channel.def
   make bist-netlist-bdm_bank -o build/bdm_bank/final/bdm_bank.def -o build/bdm_channel/final/bdm_channel.def
   make bist-stuck-bdm_bank
   make bist-stuck-bdm_channel

On the partition's level the four channels are its netlist and the rest of
the bank is RTL. On the top's level both netlists are simulated. The SRAMs
are the kit's functional models in both, with no delays.

Normal run
----------

The testbench's ``+test=bist`` run starts the BIST while the second burst
is being loaded, by an AHB-Lite write of ``00000001`` to ``0x024``
(``BIST_CTRL.START``). The bank lets that burst finish and leave, then
marches, and raises ``BIST_DONE``, whose interrupt is the only one
enabled, so ``ahb_irq`` times the whole run. The testbench then reads
``BIST_STATUS`` and ``BIST_FAIL`` back over AHB-Lite.

The SRAM probe (``tb/sram_probe.sv``) is bound into every SRAM model of
these runs. It counts ``clk_core`` cycles from the first to the last
access on the SRAM's BIST port, and prints one line for each SRAM. Every
one of the 18 printed the same counts on both levels:

.. code-block:: text

   [    4.763 us] BIST started by an AHB-Lite write of 00000001 to 024 (BIST_CTRL.START)
   [   38.622 us] probe u_llr_queue.u_sram0 (BIST_FAIL bit 16): March C- 2560 clk_core cycles (18.611 us at 7.27 ns), 1280 writes, 1280 reads, A_BIST_EN 2568 cycles
   [   38.636 us] probe u_ch3.u_soft1 (BIST_FAIL bit 15): March C- 2560 clk_core cycles (18.611 us at 7.27 ns), 1280 writes, 1280 reads, A_BIST_EN 2568 cycles
   [   39.143 us] BIST_DONE raised 4683 clk_core cycles after the write (34.045 us at 7.27 ns), the drain of burst 1 included
   [   39.203 us] BIST_STATUS read 00000002 (BUSY 0, DONE 1, FAIL 0)
   [   39.203 us] BIST_FAIL read 00000000
   [   39.203 us] BIST PASS, all 18 SRAMs
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - figure
     - ``bdm_channel`` netlist
     - ``bdm_bank`` netlist
   * - March C-, ``clk_core`` cycles
     - 2,560 (18.611 us at 7.27 ns)
     - 2,560 (18.611 us at 7.27 ns)
   * - ``A_BIST_EN`` high, cycles
     - 2,568
     - 2,568
   * - write to ``BIST_DONE``, cycles
     - 4,683 (34.045 us)
     - 4,683 (34.045 us)
   * - ``BIST_STATUS``
     - ``00000002`` (``DONE``)
     - ``00000002`` (``DONE``)
   * - ``BIST_FAIL``
     - ``00000000``
     - ``00000000``

The 2,560 cycles are the ten accesses to each of the 256 addresses, one a
cycle. The eight further cycles of ``A_BIST_EN`` are the guard cycles
around the switch of the SRAMs' ports. The write to ``BIST_DONE`` includes
the drain of the burst in flight, about 2,090 cycles from the write to the
SRAMs' switch here, so it depends on when you start the run.

Stuck bit
---------

With ``+stuck_sram=NAME_OR_BIT +stuck_bit=N +stuck_value=0|1`` the probe
holds bit N of the named SRAM model's read data (``A_DOUT``) at the given
value while that SRAM's ``A_BIST_EN`` is 1. The bursts before and after the
run read intact data. The SRAM is named as ``BIST_FAIL`` names it, either
by path (``u_ch1.u_sample0``) or by its bit (4). The testbench then expects
``BIST_STATUS`` ``00000006`` and exactly that SRAM's bit in ``BIST_FAIL``,
and prints ``BENCH PASS`` only if both hold. ``make bist-stuck-LEVEL`` holds
bit 5 of ``u_ch1.u_sample0`` at 1. The top's run printed:

.. code-block:: text

   [    0.000 us] stuck bit expected in SRAM 4, u_ch1.u_sample0
   [    0.000 us] probe u_ch1.u_sample0 (BIST_FAIL bit 4): A_DOUT[5] will be held at 1 while A_BIST_EN is 1
   [    4.763 us] BIST started by an AHB-Lite write of 00000001 to 024 (BIST_CTRL.START)
   [   19.967 us] probe u_ch1.u_sample0: A_DOUT[5] held at 1
   [   38.636 us] probe u_ch1.u_sample0: A_DOUT[5] released
   [   39.203 us] BIST_STATUS read 00000006 (BUSY 0, DONE 1, FAIL 1)
   [   39.203 us] BIST_FAIL read 00000010
   [   39.203 us] BIST_FAIL bit 4: SRAM u_ch1.u_sample0 failed
   [   39.203 us] BIST FAIL, 1 of 18 SRAMs
   [   39.203 us] stuck bit found: BIST_FAIL names exactly SRAM 4, u_ch1.u_sample0
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - run
     - stuck bit
     - ``BIST_STATUS``
     - ``BIST_FAIL``
     - SRAM named
   * - ``bist-netlist-bdm_channel``, ``bist-netlist-bdm_bank``
     - none
     - ``00000002``
     - ``00000000``
     - none
   * - ``bist-stuck-bdm_channel``, ``bist-stuck-bdm_bank``
     - ``u_ch1.u_sample0``, bit 5 at 1
     - ``00000006``
     - ``00000010``
     - ``u_ch1.u_sample0`` (bit 4)
   * - top's netlist, ``+stuck_sram=17 +stuck_bit=31 +stuck_value=0``
     - ``u_llr_queue.u_sram1``, bit 31 at 0
     - ``00000006``
     - ``00020000``
     - ``u_llr_queue.u_sram1`` (bit 17)

The last row was run with the top's file list from ``make
bist-netlist-bdm_bank`` and these plusargs added by hand.

The expectation was seen to fail three times. The testbench given
``+stuck_sram=u_ch1.u_sample0`` without the probe read a passing BIST and
stopped with ``ERROR 39.203 us: BIST_STATUS 00000002 after the run,
expected 00000006`` and ``BIST_FAIL 00000000 after the run, expected
00000010`` (``BENCH FAIL (2 errors)``). A copy of the testbench outside the
repository, with the expected bit moved up by one, stopped with
``BIST_FAIL 00000010 after the run, expected 00000020``. ``+stuck_bit=16``
on a 256x16 SRAM stopped the probe with ``stuck_bit 16 is outside
A_DOUT[15:0]``.

The testbench without the probe still passes ``signoff run
signoff/LEVEL.toml --only design,bench`` on both levels (14 of 14 and 13 of
13 items). The probe reaches into the design, so it is kept out of the
testbench's file list, which the sign-off runs, and only the BIST make
targets compile it. It runs in the four-state simulator alone, because
Verilator refuses its force through an inout port.

Not checked
-----------

* Timing. The netlists run without delays and without the SRAM models'
  timing checks, so this shows the BIST's function and the netlists'
  connections, not that it meets 7.27 ns. Timing is the sign-off's.
* Other faults. The probe holds one read data bit at every address, which
  March C- finds whatever the value. Stuck cells at one address, coupling,
  address decoder and write faults were not injected, and no SRAM had two
  faults at once.
* The BIST run interrupted by either reset was run only on the RTL
  (``+test=reset_core`` and ``+test=reset_ahb``), not on these netlists.
  No BIST run was made with ``test_mode`` set.
