Testbench
=========

The testbench ``tb/bdm_bank_tb.sv`` checks the bank at its ports against
:doc:`interface` and the reference model. It places ``bdm_bank`` once, as
``dut``, and drives it with three parts of its own: an AHB-Lite master
(``tb/ahb_lite_master.sv``), a burst source on the sample port and an LLR
sink that compares every transfer with the model. It does not look inside
the design, so the same runs serve the RTL and the netlists.

Each run loads one case from ``tests/cases`` (written by
``model/gen_cases.py``). For every burst the case gives the descriptor, the
``GAINS`` value to program before its push, its sample words and its
expected LLR transfers. Both resets are applied at the start, and no output
is judged before they have acted. The core reset starts inactive and falls
1 ns into the run, before the first clock edge, with ``test_mode`` at 1 for
that moment, so that every asynchronous clear, the partitions' included,
sees a falling edge from any start state. ``test_mode`` is 0 from 2 ns on.

Running it
----------

Sign-off builds the bench with Verilator and runs it once for each entry of
``bench.plusargs`` in ``designs/bdm_bank.json``::

   signoff run signoff/bdm_bank.toml --only design,bench

To run it by hand, build it from the project's root with every RTL file
that ``designs/bdm_bank.json`` lists, both bench files, the PDK's SRAM
models with ``FUNCTIONAL`` defined, and a model of ``sg13g2_slgcp_1`` (a
latch that is transparent while ``CLK`` is low, and ``GCLK`` as ``CLK``
and the latched ``GATE | SCE``), which you write as ``slgcp_model.v``
because the kit's Verilog has none that Verilator accepts. Then start the
binary from the project's root::

   SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   mkdir -p build/bench
   verilator --binary --timing -Wno-fatal -DFUNCTIONAL --top-module bdm_bank_tb \
       tb/bdm_bank_tb.sv tb/ahb_lite_master.sv rtl/*.sv \
       $SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
       $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
       slgcp_model.v --Mdir build/bench -o bench
   build/bench/bench +test=reset_core +seed=6 +period_ns=7.27

.. list-table::
   :header-rows: 1

   * - plusarg
     - default
     - meaning
   * - ``+test=NAME``
     - ``workload``
     - the run, from the table below
   * - ``+seed=N``
     - 1
     - seed of the gaps on ``smp_valid``, the ``llr_ready`` patterns and
       the idle noise on the sample port
   * - ``+period_ns=T``
     - 7.27
     - period of ``clk_core``; ``hclk`` is fixed at 20 ns
   * - ``+cases=DIR``
     - ``tests/cases``
     - folder of the case files
   * - ``+max_errors=N``
     - 1
     - errors printed before the run stops

A run passes when it ends with ``BENCH PASS``. Every error prints a line
that begins with ``ERROR`` and the simulated time, and then
``BENCH FAIL``. Each run has a watchdog of 60 to 250 us of simulated time.
Most of the time of a sign-off bench check is the simulator's build.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 12 50 14

   * - plusargs
     - case
     - what it checks
     - review
   * - ``+test=workload +seed=1``
     - ``workload``
     - Twelve 512-symbol 8PSK bursts back to back at the full input rate,
       with ``llr_ready`` held high. Every LLR transfer and ``llr_last``.
       ``STATUS.CH_BUSY`` must show all four channels busy once. The mean
       interval between burst starts over starts 4 to 11 must be at most
       520 cycles. This run also gives the activity for power.
     - R9 (throughput)
   * - ``+test=mixed +seed=2``
     - ``mixed``
     - QPSK and 8PSK bursts of 64 to 512 symbols, with 25% random gaps on
       ``smp_valid``. Each descriptor is pushed only when the queue is
       empty, after a random delay, so the next burst's first word waits
       on ``smp_ready`` at every queue pointer. ``GAINS`` is written before
       each push while earlier bursts are still in flight.
     - S5
   * - ``+test=short +seed=3``
     - ``short``
     - Eighteen 64-symbol bursts back to back. The mean interval between
       starts 4 to 17 must be at most (3 x 64 + 112) / 4 = 76 cycles.
       The last burst goes to ``u_ch1`` and checks the ``tau0`` division
       (see Mutants).
     - R9
   * - ``+test=backpressure +seed=4``
     - ``mixed``
     - ``llr_ready`` is held low until the first bursts fill the LLR queue
       (see below), and the queued transfers must then leave one a
       cycle. Random ``llr_ready`` at 75% and 30%, runs of stalls up to
       700 cycles, ``llr_ready`` toggling every cycle and long runs of
       high follow, so the queue passes through its fill levels. One burst
       is aborted while the channels are held up behind the full queue.
       Last, the bursts whose length is not a multiple of 4 run again behind
       a full queue while ``llr_ready`` is 1 in every fifth cycle, so that
       a draining channel stops between the two symbols of a transfer,
       the middle one included.
     - R6, R7
   * - ``+test=ahb +seed=5``
     - ``short``
     - Register reset values, read masks, writes to read-only and unmapped
       addresses, SEQ, BUSY and unselected transfers, and a read in the
       data phase of a write to the same register, all back to back and
       with IDLE between. Pushes with bad lengths (ERROR after the wait
       state), a queue filled to 7 followed by two back-to-back pushes
       (OKAY, then ERROR with nothing queued), a push to a full queue,
       ``IRQ_STATUS`` write-1-to-clear and ``ahb_irq`` one cycle after
       each register change. ``INTAKE_EN`` cleared, two back-to-back ``CTRL``
       writes whose last value is 0, and ``INTAKE_EN`` set again. The
       burst whose push was refused waits until it is pushed again.
       ``BURST_COUNT`` and ``BURST_DONE``.
     - R7, S1
   * - ``+test=reset_core +seed=6``
     - ``single``
     - ``rst_core_n`` alone while two bursts are in flight and one
       descriptor is queued. During the reset ``smp_ready`` and
       ``llr_valid`` stay 0, ``STATUS`` shows ``CORE_RESET`` and an empty
       queue, and a push, a ``CTRL`` write and a ``BIST_CTRL`` write get
       ERROR while the other registers keep their values. The next burst's
       first word is offered in the first cycle after the release, pushes
       are retried from the release until one is accepted, and no burst
       may start before it. No LLR of a discarded burst may leave, and
       nothing is counted for them. Then a BIST run is abandoned by a core
       reset (``BUSY`` falls without ``DONE``) and a burst runs after it.
     - R1, S3, S5
   * - ``+test=reset_ahb +seed=7``
     - ``single``
     - ``hresetn`` alone while two bursts are in flight, two descriptors
       are queued, ``INTAKE_EN`` is 0 and ``ahb_irq`` is 1. During the
       reset ``ahb_hreadyout`` is 1, ``ahb_hresp`` 0 and ``ahb_irq`` 0.
       A write and a read of ``IRQ_ENABLE`` start in the first cycle after
       the release. The registers read their reset values, both bursts
       finish with correct LLRs, and the queued descriptors are gone (the
       next burst waits for a new push). Then ``hresetn`` during a BIST
       run: the run finishes, its result is lost, and the next burst starts
       only after it.
     - R1, R2, S3
   * - ``+test=bist +seed=8``
     - ``single``
     - ``BIST_CTRL.START`` in the middle of the second burst. ``BUSY``,
       ``STATUS.BIST_BUSY`` and a closed intake during the run, a second
       start while ``BUSY``, a push during the run, and then ``DONE``
       without ``FAIL``, ``BIST_FAIL`` 0, ``BIST_DONE`` and ``ahb_irq``.
       No burst starts while the intake is closed, every burst's LLRs are
       correct, and traffic resumes.
     - R4
   * - ``+test=idle_abort +seed=9``
     - ``short``
     - One burst to each channel after 2,000 idle cycles from reset, with
       all four channels seen busy. After another idle time, four bursts
       and then twelve aborted bursts, with ``smp_last`` two words early,
       on the first word or six words late in turn, so that each channel
       sees each kind while it still drains. No aborted burst sends an
       LLR. Fourteen normal bursts follow at the full rate, and their mean
       start interval after the first four must be at most 76 cycles,
       which needs all four channels. ``ABORT_COUNT`` is 12 and
       ``BURST_ABORT`` raises ``ahb_irq``.
     - R8, S4
   * - ``+test=stress +seed=10``
     - ``stress``
     - The model's saturation and clamp cases, with 10% gaps on
       ``smp_valid`` and ``llr_ready`` random at 85%.
     - 
   * - ``+test=short +seed=11 +cases=tests/cases/division``
     - ``division/short``
     - The short run on a case of its own, which the partition's sign-off
       runs alone. The last burst's ``tau0`` division has a dividend
       ``128 |num|`` 56 below a multiple of ``den``, so a fault in the
       dividend's low bits moves ``tau0`` by one and 6 of the burst's 32
       LLR transfers.
     - 

Checks in every run
-------------------

Inputs change on the falling edge of their clock, and outputs are sampled
1 ns later, which is what the next rising edge sees. These rules hold in
every run after reset:

* Every LLR transfer matches the expected file, in the order in which the
  bursts' first words were taken, with ``llr_last`` on the last transfer
  of each burst and on no other. A transfer with no burst outstanding is
  an error.
* ``llr_valid`` and ``llr_data`` hold until the transfer is taken.
* A burst starts only while a descriptor is queued. The bench counts the
  pushes that got OKAY and the bursts started since the last reset of
  either domain.
* ``smp_ready`` stays 1 from a burst's first word until its ``smp_last``
  word is taken, even across gaps in ``smp_valid``. While ``smp_valid``
  is 0 the sample port carries noise and a random ``smp_last``.
* Every AHB transfer has zero wait states, except a push to
  ``DESC_PUSH``, which has one, and an ERROR, which takes two
  cycles. A push with a bad length therefore ends after three cycles and
  a refused push after two. With no transfer in the data phase the
  response is OKAY. While the bus is idle it carries IDLE writes to
  ``CTRL``, which must change nothing.
* ``STATUS`` has no reserved bit set, ``QUEUE_COUNT`` is at most 8 and
  ``QUEUE_FULL`` is set at 8 and only there.
* ``STATUS.CH_BUSY`` is not 0 while a channel must hold a burst (see
  below).
* At the end, ``BURST_COUNT``, ``ABORT_COUNT`` and ``STATUS`` match the
  bursts sent.

Bounds that the bench derives
-----------------------------

Some checks need a bound that the interface implies but does not state:

* A burst of L symbols that starts at cycle s has all its L/2 transfers in
  the LLR queue by s + 3L + 112 + L cycles (the channel's turnaround plus
  one transfer every two cycles). The backpressure run adds 128 cycles for
  the merge and the queue. It holds ``llr_ready`` low until that time has
  passed for enough bursts to fill the queue's 512 words, and then
  requires 512 transfers in 512 cycles.
* March C- makes 10 accesses to each of 256 addresses, so a BIST run lasts
  at least 2,560 cycles. No burst may start sooner than that after the
  run could have begun.
* After ``INTAKE_EN`` is set, the first burst must start within 12
  ``hclk`` cycles and 64 ``clk_core`` cycles.
* A burst that ended within 20 ``hclk`` cycles of ``hresetn`` may or may
  not be counted in ``BURST_COUNT``.
* A channel holds a burst from its first word until at least 2L cycles
  after its last word, because each pass takes L cycles of symbols. A
  ``STATUS`` read that starts 300 ns after a burst's first word (and after
  the release of ``hresetn``) and ends within that time must show a busy
  channel. The 300 ns cover the steering and the status crossing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - line
     - run
     - meaning
   * - ``FIGURE burst_interval_cycles N``
     - ``workload``
     - mean number of ``clk_core`` cycles between accepted burst starts
       over starts 4 to 11, rounded up; the sign-off goal is at most 520
   * - ``FIGURE cycles N``
     - every run
     - ``clk_core`` cycles from time 0 to the end of the run

Progress lines give the simulated time in microseconds, each burst's start
and completion, and each phase of a run. The short run also prints its
mean interval.

What it does not check
----------------------

* Scan. ``scan_en`` and ``scan_in`` are held at 0, ``test_mode`` too after
  the first 2 ns, and ``scan_out`` is not judged.
* A BIST failure. No fault can be placed in an SRAM from the ports, so
  ``FAIL`` and the bits of ``BIST_FAIL`` are only seen at 0. The guard
  cycles around ``A_BIST_EN`` and the single access a cycle at the LLR
  queue SRAMs are checked by assertions in the RTL, not by the bench.
* That a ``BIST_CTRL`` start while ``BUSY`` is ignored. The write is made,
  but a restart could not be told apart at the ports.
* A write of 1 to an ``IRQ_STATUS`` bit in the cycle of its event, a
  counter read while it counts, and counter wrap.
* The LLR queue's fill level, which the ports do not show. The
  backpressure run only makes every level likely.
* ``ahb_hsize``, ``ahb_hburst`` and ``ahb_hprot``, which are held at word,
  single and 0b0011. ``hresetn`` is only asserted with the bus idle, and
  both resets together only at the start.
* The 12-cycle limit of a ``CTRL`` write on its own, other than through
  the intake bound above.

Narrow-write bench (release 1.2)
--------------------------------

From release 1.2 the registers refuse every write that is not a word write
at a word address (:doc:`interface`, transfer size). The bench
``tb/ahb_narrow_tb.sv`` checks that rule at the ports. It places
``bdm_bank`` once, as ``dut``, and drives the bus with an AHB-Lite master
of its own, because ``tb/ahb_lite_master.sv`` drives word transfers only.
The sample port stays idle, ``llr_ready`` is held at 1, and the resets
start as in the main bench.

Every transfer is judged cycle by cycle. A refused write must show the two
ERROR cycles with no wait state before them, a push its one wait state,
and every other transfer OKAY at once. A cycle with no transfer in its data
phase must show OKAY. A register model follows every transfer, and after
each step the twelve registers and three unmapped addresses (0x030, 0x400
and 0xFFC) are read back with word reads and compared with it, together
with ``ahb_irq``. After a mismatch the model takes the registers as read,
so that each group is judged on its own.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - group
     - what it checks
   * - reset
     - A refused halfword write to ``GAINS`` is the first transfer after
       ``hresetn`` is released, and a refused byte write to ``CTRL``
       follows. The reset values must stay.
   * - word writes
     - Word writes to ``GAINS`` and ``IRQ_ENABLE``, a push that is queued,
       a push with an odd length that sets ``PUSH_ERROR``, and a BIST run
       that sets ``BIST_DONE``. ``IRQ_STATUS`` then holds two bits that a
       refused write of ones could clear.
   * - every register
     - 21 refused writes back to back to every register and unmapped
       address: byte and halfword at each offset, word at offsets 1 to 3,
       and ``ahb_hsize`` 3 to 7 at offsets 0 and 2, with SEQ and every
       burst type among them. The data would change the register if it
       were taken as a word (the inverted value, all ones for
       ``IRQ_STATUS``, ``START`` for ``BIST_CTRL`` and a valid descriptor
       for ``DESC_PUSH``). ``PUSH_ERROR`` is cleared before each refused
       push and must be set after it. Word writes to read-only and
       unmapped addresses must still get OKAY.
   * - back to back
     - Refused writes between zero-wait word transfers, with a word or
       narrow read of the same register right after each. A refused write
       taken in the last cycle of a push, another taken in the second
       ERROR cycle of a push with an odd length, and a refused push between
       two pushes. A word write, a narrow push and an IDLE that the master
       presents in the first ERROR cycle and withdraws in the second must
       have no effect. IDLE, BUSY and unselected narrow writes get no
       response. Refused writes wait on the bus while another slave holds
       ``ahb_hready`` low and are taken after it.
   * - narrow reads
     - The same 21 sizes and offsets read from every address return the
       whole word with OKAY.
   * - core reset
     - ``rst_core_n`` is asserted and later released in the middle of
       streams of refused writes. In core reset, refused writes change
       nothing, a refused push sets ``PUSH_ERROR``, and a word write to
       ``GAINS`` is still taken.
   * - full queue
     - A core reset empties the queue, and word pushes fill it to 7. A
       narrow push into the queue of 7, a narrow push right behind a word
       push that fills it, and narrow pushes into the full queue each get
       ERROR and set ``PUSH_ERROR``, and ``QUEUE_COUNT`` stays as the word
       pushes leave it.

Each group prints a line with its error count. A run passes when its last
line is ``BENCH PASS``. Otherwise every error prints a line that begins
with ``ERROR`` and the simulated time (the first 40, or the number that
``+max_errors=N`` gives), and the run ends with ``BENCH FAIL`` and
``$error``. The watchdog is 150 us. A run takes 61 us of simulated time,
under a second in the simulator and 0.1 s in Verilator after its build.

To run the bench, use::

   make narrow-bench

The target writes the file list ``build/own_bench/narrow-bench/bench.f``
with the kit's models, the RTL files of ``designs/bdm_bank.json`` and the
bench, and fails unless the log's last line is ``BENCH PASS``. ``make
narrow-bench-netlist`` runs it on the final netlists. Sign-off builds the
bench in Verilator as an extra bench of ``signoff/bdm_bank.toml``, where
it counts for coverage and mutants.

The bench fails on release 1.1's register logic, which
``tests/cases/narrow_writes_without_refusal.patch`` restores for the
sign-off ``faults`` check. The runs of commit 66b8356 gave:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.2 RTL
     - release 1.1 RTL
   * - reset
     - 0
     - 8
   * - word writes
     - 0
     - 0
   * - every register
     - 0
     - 327
   * - back to back
     - 0
     - 41
   * - narrow reads
     - 0
     - 0
   * - core reset
     - 0
     - 41
   * - full queue
     - 0
     - 6
   * - result
     - ``BENCH PASS``
     - ``BENCH FAIL (423 errors)``

Word writes and reads of release 1.1 already behave as release 1.2
requires, so those two groups pass on both. In release 1.1 the refused
writes get OKAY and act as word writes. A byte write to ``BIST_CTRL``
starts a BIST, and a byte write to ``DESC_PUSH`` queues a descriptor, so
the queue of 7 takes an eighth.

The bench leaves ``ahb_hprot`` at 0b0011 and drives no burst, so
``BURST_COUNT``, ``ABORT_COUNT`` and the burst events of ``IRQ_STATUS``
are only seen at 0. ``hresetn`` is asserted only at the start, and no
refused write meets a running BIST.

Reset race bench
----------------

With ``hresetn`` alone the core domain keeps running, bursts already
started finish and queued descriptors are discarded (:doc:`interface`,
resets). A descriptor is taken from the queue when its burst's first word
arrives, so a burst whose first word arrives as ``hresetn`` is asserted
may either wait, with ``smp_ready`` at 0, for a descriptor pushed after
the release, or run with its own descriptor. It must never run with
another burst's descriptor. The bench ``tb/reset_race_tb.sv`` checks this
at the ports. It places ``bdm_bank`` once, as ``dut``, with an AHB-Lite
master of its own that makes one word transfer at a time, a sample source,
and an LLR sink that compares every transfer with the ``mixed`` case.
``llr_ready`` is held at 1, and inputs change on the falling edge of their
clock as in the main bench.

Each trial takes these steps:

#. Both resets are asserted, ``hclk`` is restarted at the trial's phase
   and the resets are released.
#. D0 is pushed into the empty queue, so into entry 0, and its burst is
   sent. Its LLRs must match.
#. ``CTRL`` is written with 0. After 14 ``hclk`` cycles A is pushed into
   entry 1, followed by B and C, and A's first word is held on the sample
   port. It must not be taken in the next 20 cycles.
#. ``CTRL`` is written with 1. ``hresetn`` is asserted at the trial's
   time, held for three ``hclk`` cycles and released on a falling edge of
   ``hclk``. A ``STATUS`` read in the first cycle after the release must
   show an empty queue.
#. If A's first word was taken before the release, A's LLRs must match A's
   expected file. Otherwise A must still be waiting 20 ``hclk`` cycles
   after the release. The bench then writes A's ``GAINS`` and pushes A
   again, and A must start and its LLRs must match. A first word taken
   after the release with nothing pushed since is an error.
#. B's first word is offered for 150 cycles and must not be taken.
   ``ABORT_COUNT`` must read 0, ``BURST_COUNT`` 1, ``IRQ_STATUS`` 0x1
   (``BURST_DONE`` alone) and ``STATUS`` 0x2.

D0, A, B and C are bursts of the ``mixed`` case, chosen so that a stale
descriptor shows in either of two ways:

.. list-table::
   :header-rows: 1

   * - setting
     - D0
     - A
     - B, C
     - A with D0's descriptor
   * - length
     - 0, QPSK 64
     - 2, QPSK 66, ``GAINS`` 0x00064082
     - 10, 7
     - aborted, no LLRs
   * - modulation
     - 0, QPSK 64
     - 10, 8PSK 64
     - 2, 7
     - 32 wrong LLR transfers, no abort

``hclk`` is stopped low before each trial and restarted 0.503, 2.323,
4.143 or 5.963 ns after a rising edge of ``clk_core``, a quarter cycle
apart. The delays end in 3 ps, so no ``hclk`` edge meets a ``clk_core``
edge. Every trial of one setting and phase then repeats the same cycles
up to ``hresetn``, and the bench checks that the ``CTRL`` write ends at
the same time after the restart. For each setting and phase a reference
trial asserts ``hresetn`` 500 ns after the ``CTRL`` write, in the middle
of A, and finds the ``clk_core`` edge on which ``smp_ready`` rises for A.
A's first word is taken on the next edge. The sweep then asserts
``hresetn`` at (2k + 1)/12 of a cycle after the rise, for k from -18 to
17, which covers three cycles on either side in steps of a sixth of a
cycle and never meets a clock edge. This part makes 296 trials. Because
``hresetn`` can fall between the clock edges, ``smp_ready`` is also
sampled 0.3 ns before each rising edge, and it must equal the value seen
1 ns after the falling edge. That check runs through the whole bench.

Each trial prints a line with its setting, phase, step, the time of
``hresetn`` after the ``CTRL`` write and its outcome: A taken before or
after ``hresetn`` fell, with the time between them, or A waited for a new
push. At the end the count of each outcome is printed for each setting.
Errors print lines that begin with ``ERROR`` (the first 200, or the number
that ``+max_errors=N`` gives), and the run ends with ``BENCH PASS`` or,
after ``$error``, with ``BENCH FAIL``.

Short pulses
~~~~~~~~~~~~

The outcomes of ``hresetn`` hold for a reset of any length
(:doc:`interface`, resets), including a pulse with no rising edge of
``clk_core`` inside it, which can end before the core domain has acted on
it. The second part of the bench therefore pulses ``hresetn`` across
single ``hclk`` rising edges as A's first word comes up. ``hresetn``
falls a lead before the edge and rises 0.203 ns after it. The short lead is 0.103 ns. The long lead reaches back
to 0.05 ns after the last ``clk_core`` rising edge, and is used where it
is at least 0.1 ns longer than the short one. An ``hclk`` edge less than
0.153 ns after a ``clk_core`` rising edge, or less than 0.253 ns before
the next, leaves no room for a pulse and is skipped and counted.

Each trial sets up A as steps 1 to 3 above do and writes ``CTRL`` with 1.
It then takes these steps:

#. The second ``hclk`` cycle after the ``CTRL`` write is stretched by the
   trial's stretch, and ``hresetn`` is pulsed across the trial's edge.
#. From the first ``hclk`` cycle after the release, the master makes the
   transfers of the trial's kind back to back, each address phase in the
   data phase of the transfer before it.
#. 8 ``hclk`` cycles after the last transfer, A's first word is sorted by
   the edge that took it.
#. A push kind writes ``CTRL`` with 1. If A waited, a reads kind pushes A
   again. A must then start, and its LLRs must match.
#. Unless a descriptor pushed in step 2 is still queued, B's first word is
   offered for 150 cycles and must not be taken. ``ABORT_COUNT`` must read
   0, ``BURST_COUNT`` 1, ``IRQ_STATUS`` 0x1 and ``STATUS`` 0x2, or 0x102
   with the descriptor queued.

.. list-table::
   :header-rows: 1

   * - kind
     - transfers after the release
     - checks
   * - reads
     - 13 ``STATUS`` reads
     - every response OKAY without a wait state, ``QUEUE_COUNT`` 0 and
       ``QUEUE_FULL`` 0
   * - push
     - a ``CTRL`` write of 0, 13 ``STATUS`` reads, the ``GAINS`` and
       ``DESC_PUSH`` writes of A, 3 ``STATUS`` reads
     - as for reads up to the push, then one wait state and OKAY for the
       push, ``QUEUE_COUNT`` 1 in the last two reads and 0 or 1 in the
       first, whose address phase ends with the push

The push comes 14 cycles after the ``CTRL`` write, when the intake has
closed, so the descriptor stays queued whether A waited or not. The kind
alternates with the setting and the lead, so that for every phase,
stretch, edge and lead one of the two settings makes each kind.

A's first word may be taken in one of these ways:

.. list-table::
   :header-rows: 1

   * - A's first word
     - verdict
   * - taken before ``hresetn`` fell
     - A runs with its own descriptor
   * - taken on the first ``clk_core`` edge after ``hresetn`` fell, on a
       gate opened before it
     - A runs with its own descriptor
   * - taken on the second ``clk_core`` edge after ``hresetn`` fell, on a
       gate opened on the first
     - A runs with its own descriptor
   * - not taken before step 4
     - A waited for a new push
   * - taken on any later edge
     - error, because nothing was pushed since the release or the intake
       was closed

The core domain sees ``hresetn`` through a synchronizer and a register in
burst steering (:doc:`specification`, resets). A gate decided on the first
``clk_core`` edge after ``hresetn`` falls can therefore still open, and
its first word, taken on the next edge after a short pulse has ended,
counts as a first word that arrives as ``hresetn`` is asserted.

The part uses the two settings above and eight ``hclk`` phases, the four
above and one between each pair (0.503 to 6.873 ns in steps of 0.91 ns).
The time from the ``CTRL`` write to the rise moves with the phase by less
than a ``clk_core`` cycle, so without a stretch the ``hclk`` edges of all
phases cover only about 7.3 ns of every 20 ns around the rise. To reach
the rest, the second ``hclk`` cycle after the write is stretched by 0,
3.3, 6.7, 10, 13.3 or 16.7 ns. Note that a stretch of the first cycle
would move the rise with the edges. For each setting, phase and stretch a
reference trial pulses at the 25th ``hclk`` edge after the write, or at
the next one with room for a pulse, and finds the rise. The sweep then
pulses at every edge from the first after the write (the second with a
stretch) to 3 ``clk_core`` cycles after the rise. These edges lie from
42.6 ns before the rise to 21.0 ns after it. From 20.8 ns before the
rise on they are at most 0.91 ns apart, and before that they lie from
42.6 to 37.2 ns and from 23.6 to 22.6 ns before the rise. In the second
and third parts, 116 of the 540 pulses cross an ``hclk`` edge less than
1.8 ns after a ``clk_core`` rising edge, and the leads run from 0.103 to
6.963 ns. In each setting 6 edges of the second part and 4 of the third
have no room for a pulse.

The third part pulses ``hresetn`` with nothing queued and the queue's
read position at entry 2. Both resets are asserted as in the first step
of the first part, and D0 and C are pushed and run. A's first word is
offered and must not be taken in 20 cycles, and a ``STATUS`` read must
show an empty queue with the intake open. ``hresetn`` is then pulsed
across each of the first 4 ``hclk`` edges after that read, with both
leads, at the eight phases, and followed by the transfers of one kind as
above. A's first word must not
be taken, so ``smp_ready`` stays 0, until the reads kind pushes A or the
push kind writes ``CTRL`` with 1. A must then run with that descriptor
and its LLRs must match, and B and the registers are checked as in the
last step above. For each setting and phase a reference trial, which
fixes the time of the read, pulses at the first edge after those 4 with
room for a pulse.

Each trial of the second and third parts prints a line with its part
(``short`` or ``empty``), setting, phase, stretch, edge, the time of the
edge from the rise or from the read and from the last ``clk_core`` edge,
the lead, the kind and the outcome. At the end the count of each outcome
and of the skipped edges is printed for each setting and part.

Running it
~~~~~~~~~~

To run the bench, use::

   make reset-race-bench

The target writes the file list ``build/own_bench/reset-race-bench/bench.f``
with the kit's models and the RTL files of ``designs/bdm_bank.json``, and
fails unless the log ends in ``BENCH PASS``. ``make
reset-race-bench-netlist`` runs the bench on the final netlists of both
levels, and sign-off builds it in Verilator as an extra bench of
``signoff/bdm_bank.toml``. The watchdog is 20 ms. A run makes 948 trials
in 7,656 us of simulated time, which takes 38 to 49 s in the simulator and
45 s in Verilator after a build of 35 s. Sign-off repeats its extra
benches for every mutant, so it runs this one with ``+stride=4``, which
takes every fourth phase and stretch of the second and third parts: 380
trials in 3,032 us of simulated time, 21 s in the simulator.

Results
~~~~~~~

Two patches restore earlier logic. To see the bench fail on one, apply it
with ``patch -p1`` to a copy of the repository and run the target there.

* ``tests/cases/hresetn_start_without_mend.patch`` restores the earlier
  steering and queue logic, in which the queue's read pointer cleared on
  the first ``clk_core`` edge after ``hresetn`` was asserted and steering
  took the queue head two edges after the first word.
* ``tests/cases/short_hresetn_without_mend.patch`` restores the logic in
  which the queue's read pointer cleared one edge later, so that an
  ``hresetn`` shorter than a ``clk_core`` cycle can open ``smp_ready`` on
  a stale count.

The runs of ``make reset-race-bench`` on the RTL and on copies with each
patch gave these counts (length, modulation):

.. list-table::
   :header-rows: 1

   * - outcome
     - RTL
     - earlier logic
     - without the short-pulse mend
   * - first part: A taken before ``hresetn`` fell
     - 48, 48
     - 48, 48
     - 48, 48
   * - first part: A taken after ``hresetn`` fell
     - 48, 48
     - 72, 72
     - 48, 48
   * - first part: A waited for a new push
     - 48, 48
     - 24, 24
     - 48, 48
   * - first part: failed trials
     - 0, 0
     - 72, 72
     - 0, 0
   * - short pulses: A taken before ``hresetn`` fell
     - 114, 114
     - 114, 114
     - 114, 114
   * - short pulses: on the first ``clk_core`` edge after it
     - 32, 32
     - 32, 32
     - 32, 32
   * - short pulses: on the second edge
     - 34, 34
     - 34, 34
     - 34, 34
   * - short pulses: on a later edge
     - 0, 0
     - 34, 34
     - 82, 82
   * - short pulses: A waited for a new push
     - 82, 82
     - 48, 48
     - 0, 0
   * - short pulses: failed trials of 262
     - 0, 0
     - 100, 100
     - 122, 122
   * - nothing queued: failed trials of 64
     - 0, 0
     - 0, 0
     - 64, 64
   * - result
     - ``BENCH PASS``
     - ``BENCH FAIL`` (928 errors)
     - ``BENCH FAIL`` (1,222 errors)

With the RTL, A waits in the first part in the trials from k = -18 to -7
and runs with its own descriptor from k = -6 on, at every phase. With the
earlier logic A waits only up to k = -13, and in each trial from k = -12
to 5 (hresetn from 23/12 of a cycle before the rise to 0.6 ns before A's
first word) A runs with D0's descriptor. In the length setting A then
sends no LLRs, and ``ABORT_COUNT`` reads 1, ``BURST_COUNT`` 0 and
``IRQ_STATUS`` 0x2. In the modulation setting all 32 of A's transfers
differ, the first being 0x0226012F against 0x449B19C3. The same happens
in 100 of the short-pulse trials in each setting: in all those that take
A on the first or second edge after the pulse, and in 34 that take it
later with nothing pushed since the release.

Without the short-pulse mend, the first part passes. In every short-pulse
trial in which A waits with the RTL, and in every trial with nothing
queued, A's first word is taken 29.1 to 35.7 ns after the release with
nothing pushed since, and A runs with D0's descriptor. In the other 40
failed short-pulse trials of each setting, A runs with its own
descriptor, but a ``STATUS`` read after the release shows ``QUEUE_FULL``
and a ``QUEUE_COUNT`` of 14 or 15 (0x00001E0A, 0x00001F02 or
0x00001F0A).

The bench asserts ``hresetn`` only with the bus idle and never together
with ``rst_core_n``. The first two parts try one queue position, entry 1
behind a finished burst in entry 0, and the third an empty queue at entry
2. Short pulses begin only after the ``CTRL`` write, so they reach about
5.9 ``clk_core`` cycles before A's rise, and none is shorter than
0.306 ns.

BIST reset bench
----------------

A core reset abandons a running BIST, and ``BUSY`` then falls without
``DONE``. A run that ends reports its result in ``DONE``, ``FAIL`` and
``BIST_FAIL`` (:doc:`interface`, memory BIST). So after ``rst_core_n`` is
asserted near the end of a run, either ``BUSY`` has fallen without
``DONE``, or ``DONE`` holds the run's real result. ``DONE`` with ``FAIL``
and ``BIST_FAIL`` at 0 for a failing SRAM is a fault. The bench
``tb/bist_reset_tb.sv`` checks this rule at the ports.

No port can make an SRAM fail, so the bench runs on a copy of ``rtl/``
with ``tests/cases/bist_planted_fault.patch`` applied. The patch holds bit
5 of the read data of LLR queue SRAM 0 (``u_llr_queue.u_sram0``) at 1
while its BIST enable is 1, so that a whole run ends with ``FAIL`` and
``BIST_FAIL`` 0x00010000. Functional reads are left intact. The sample
port stays idle with ``llr_ready`` at 1, and any LLR transfer is an error.
The bench places ``bdm_bank`` as ``dut`` and has the same AHB-Lite master
as the reset race bench.

Before each run both resets are applied, ``hclk`` is restarted 0.503 ns
after a rising edge of ``clk_core``, ``IRQ_ENABLE`` is written with
``BIST_DONE`` and the run is started with a write of 1 to
``BIST_CTRL``. Each run therefore reaches its end at the same time after
its ``START`` write. A first run without a reset gives the ``hclk`` edge on
which ``IRQ_STATUS.BIST_DONE`` is set, one cycle before ``ahb_irq`` rises.
That is the edge on which the run's done event crosses into ``hclk``,
18,920 ns (2,602.5 ``clk_core`` cycles) after the ``START`` write ends.
Its ``BIST_STATUS`` must read 0x6, ``BIST_FAIL`` must not be 0 and
``BIST_DONE`` must be set.

The sweep then asserts ``rst_core_n`` from 100 ns before that edge to
40 ns after it in steps of 2.5 ns, 57 placements in all. Each assertion is
made 1 ps early, so that it never meets a clock edge. The reset is held
for 10 ``clk_core`` cycles and released 2 ns after a rising edge. After
``CORE_RESET`` clears, ``BIST_STATUS`` is read until ``BUSY`` falls (40
reads at most), and then ``BIST_STATUS``, ``BIST_FAIL`` and
``IRQ_STATUS`` are read. The outcome must be one of these:

.. list-table::
   :header-rows: 1

   * - outcome
     - registers after the reset
   * - abandoned
     - ``BIST_STATUS`` 0, ``BIST_FAIL`` 0 and ``BIST_DONE`` not set.
       ``ahb_irq`` must not have risen before the reset.
   * - done
     - ``BIST_STATUS`` 0x6, ``BIST_FAIL`` as in the first run and
       ``BIST_DONE`` set

The ``START`` write of each run must end at the same time after the
restart of ``hclk`` as in the first run. After the sweep a second run
without a reset must give the first run's result at the same time. Each
placement prints a line with its offset from the ``BIST_DONE`` edge, the
outcome and the three registers, and a summary counts the outcomes. The
last line is ``BENCH PASS`` or ``BENCH FAIL``, as in the reset race
bench. A run takes 1,147 us of simulated time and 13 to 16 s in the
simulator. To run it, use::

   make bist-reset-bench

The target copies ``rtl/`` to ``build/own_bench/planted``, applies the
patch there and runs the bench on the copy.

``tests/cases/bist_reset_without_mend.patch`` restores the earlier
register and BIST controller logic, in which the result register was
cleared by the core reset and a done event was taken in core reset. The
runs gave:

.. list-table::
   :header-rows: 1

   * - placement from the ``BIST_DONE`` edge
     - RTL
     - earlier logic
   * - -100 to -20 ns
     - abandoned
     - abandoned
   * - -17.5 to 0 ns
     - abandoned
     - ``DONE`` with ``BIST_STATUS`` 0x2, ``BIST_FAIL`` 0 and
       ``IRQ_STATUS`` 0x4, 8 failures
   * - +2.5 to +40 ns
     - done, 0x6 and 0x00010000
     - done, 0x6 and 0x00010000
   * - result
     - ``BENCH PASS`` (41 abandoned, 16 done)
     - ``BENCH FAIL`` (33 abandoned, 24 done, 8 failed)

The bench uses one phase between the clocks and one failing SRAM, and
``hresetn`` is asserted only before each run. It is not an extra bench
of the sign-off configuration, because on the unpatched RTL the first run
passes the BIST and the bench fails. The sign-off ``faults`` check runs
``make bist-reset-bench`` with the earlier logic and expects ``BENCH
FAIL``, and does the same for the reset race and narrow-write benches. Built in Verilator on the patched copy, it gives the same result in
5 s.

Mutants
-------

The sign-off mutant check passes its bars at both levels: 27 of 30 and 19
of 20 in the partition, 27 of 30 and 18 of 20 at the top, in the whole
sign-off runs of ``make signoff`` on commit 47a91af. The table lists the mutants that they left
alive, with the test that catches each one now or the reason why none can.
The numbers are those of the check's draw at each level.

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 56

   * - survivor
     - where
     - at the ports
     - test or reason
   * - channel 9
     - ``loop_filter.sv``, ``integ`` also written in the cycle after
       ``pass_start``
     - no
     - ``pass_start`` clears every phase error register, so the extra write
       stores ``integ`` plus zero, its own value.
   * - channel 13
     - ``clock_gate.sv``, clock of the channel's BIST collar stuck
     - no
     - The collar stays in its reset state, so the channel's SRAMs are
       neither tested nor failed. Fault-free SRAMs give the same result,
       and no fault can be placed from the ports.
   * - channel 23
     - ``preamble_estimator.sv``, magnitude and division steps
       restarted at a burst's start
     - no
     - The extra steps end within 16 cycles. A burst has at least 64
       words, and the steps at the end of the load rewrite every register
       they use before ``tau0`` is taken at the pass start.
   * - channel 100
     - ``pass_sequencer.sv``, soft SRAM 0 read whenever
       ``soft_rd_dir`` is backward
     - no
     - Only extra reads (write-through during a write) of soft SRAM 0.
       Every user captures the read word of its own request two cycles
       later, and no request of soft SRAM 0 meets a write to it.
   * - bank 13
     - ``bdm_channel.sv``, ``bist_tail[0]`` of ``u_ch2`` inverted
     - no
     - The collar's clock then also runs while the channel is idle. Its
       enables load the 0 that the pins hold, the SRAMs' BIST select stays
       0, and the fail bits change only on a check, so nothing reaches
       the ports.
   * - bank 18
     - ``clock_gate.sv``, clock of ``u_ch3``'s BIST collar inverted
     - no
     - The collar then registers on the falling edge. Each operation still
       reaches the SRAMs at the same rising edge, and the same read word is
       compared, so a fault-free BIST gives the same result.
   * - bank 20
     - ``llr_queue.sv``, address bit 5 of queue SRAM 0 inverted
     - no
     - The bit is inverted for writes and reads alike, and every word is
       read from where it was written.
   * - bank 94
     - ``pass_sequencer.sv``, bit 0 of ``forward_sym_c`` inverted
     - no
     - The five fill cycles after ``START`` bring the register back to 0,
       and it then holds the same value as in the design in every forward
       slot. It differs only in backward slots and outside ``RUN``, where
       no forward symbol is issued.
   * - bank 95
     - ``burst_steering.sv``, ``word_free`` condition inverted
     - no
     - A lane buffer never fills. A channel is chosen only while its loader
       can take a descriptor, and the loader then takes a word in every
       cycle until ``smp_last``, so ``lane_ready`` is 1 whenever a word
       waits. In the first cycle after reset, where ``lane_ready`` is 0, no
       word waits.
   * - bank 108
     - ``preamble_estimator.sv``, ``low_bits`` reloaded in every step
       of the division
     - yes
     - With ``d = abs(m_+1 - m_-1)``, the dividend ``128 d`` becomes
       ``128 d + 85 d[1] + 42 d[0]``, so ``tau0`` moves by one unit where
       that passes a multiple of ``den``. Of the 54 bursts in
       ``tests/cases`` only the last of ``short`` does so. Its ``d`` is
       5015 and its ``den`` 35665, so the mutant gives ``tau0`` -18 in
       place of -17, and 5 of the burst's 32 LLR transfers change. The
       ``short`` run sends it to ``u_ch1`` and fails on it.

Mutants of the gated top
~~~~~~~~~~~~~~~~~~~~~~~~

With the top's clock gates in place of its hold multiplexers
(:doc:`specification`, clock gates of the top), the top's mutant check
passes with 26 of 30 and 17 of 20 (``signoff run signoff/bdm_bank.toml
--only mutants`` on commit bfe06d1). Survivors 13, 18, 20, 94 and 95 are
those of the table above. The new text of the gated skid buffer drew two
more, and both lie in a lane skid buffer. They change the buffer only where
its channel's ``smp_ready`` is 0 while a word arrives or waits. The
channel's loader takes a word in every cycle of a burst, and no input of
the bank can make it stall, so no run reaches that case. A monitor bound
into every gated skid buffer for all ten runs counted no such cycle in
any lane and no filled spare entry. No check on these runs can catch the
two mutants.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 50

   * - survivor
     - where
     - at the ports
     - reason
   * - bank 21
     - ``skid_buffer.sv``, ``~out_valid`` inverted in ``out_free``
       of ``u_ch3``'s lane
     - no
     - ``out_free`` then differs only while the lane is empty and
       ``smp_ready`` is 0, and an arriving word would go to the spare
       entry for a cycle. No word arrives then.
   * - bank 103
     - ``skid_buffer.sv``, ``in_fire`` stuck at 0 in the spare
       gate's enable of ``u_ch3``'s lane
     - no
     - The spare entry of a lane is never filled, so its data are never
       read.

The spare entries of the sample and LLR port skid buffers share that
code. The sample buffer's spare entry is never filled either. The LLR
port's is filled in 12,653 cycles of the backpressure run and 57 of the
stress run, where every LLR transfer is compared with the model.


The partition's mutants were drawn again on the first RTL with register
clock gates (commit 88f01ce), where 27 of 30 and 16 of 20 were caught.
Several gates then wrote elements of one unpacked array, and the check's
reading made memories of them that its prover could not take. No survivor
could be proved equal, and the SRAM mutants that the check otherwise sets
aside (the soft SRAMs' enables held at 1) stayed alive. With those arrays
packed (commit 85e10e0) it proved two survivors equal: the integrator's
gate enable without its ``phase_start`` term, because no step is issued in
the cycle after ``pass_start``, and ``read_odd_1`` without reset. It set
the two SRAM mutants aside, leaving 29 of 30 and 18 of 20. The new
survivor 100 inverts the division's test of step 4 for ``low_bits``, which
moves the dividend by ``85 d[1] - 128 d[0]`` for ``d = |num|``. No burst
of the locked cases crosses a multiple of ``den`` by so little, and the
division case above was written for it. With that run the partition
catches 29 of 30 and 19 of 20. The two survivors left are those of release
1.0 in the new draw: survivor 24 is channel 23 and survivor 99 is channel
100 of the table above, for the same reasons.

Mutants of the release 1.1 RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's port skid buffers then got the same gates as the top's,
and both levels share one ``skid_buffer`` module. The mutant check was run
again on that RTL (``signoff run signoff/LEVEL.toml --only mutants`` on
commit 0fda8f8). The partition catches 29 of 30 (two more proved equal)
and 18 of 20 (two set aside by the SRAM rule), the top 27 of 30 (one set
aside) and 18 of 20 (one set aside). Every run passed with each survivor
in place. The reasons in the table were found by reading the RTL.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 50

   * - survivor
     - where
     - at the ports
     - reason
   * - channel 24
     - ``preamble_estimator.sv``, ``post_busy`` set instead of cleared at
       the end of the division
     - no
     - The class of release 1.0's channel 23. The next ``start`` restarts
       the steps, and the results are taken before it.
   * - channel 98
     - ``skid_buffer.sv``, ``!out_free`` stuck at 0 in the spare gate's
       enable of ``u_desc_buffer``
     - no
     - The spare word then loads every incoming descriptor, but it is
       read only when a descriptor arrives while the output waits, and
       ``desc_ready`` admits no second descriptor before the first is
       taken.
   * - channel 100
     - ``pass_sequencer.sv``, ``soft_rd_valid`` stuck at 1 in the read
       enable of soft-decision SRAM 0
     - no
     - The class of release 1.0's channel 100. The extra reads return
       words that nothing takes.
   * - bank 15
     - ``bdm_channel.sv``, ``bist_tail[0]`` inverted in ``u_ch2``
     - no
     - The tail only keeps the collar's clock running two cycles after
       BIST. Inverted, it keeps the clock of an idle collar running, and
       the collar's registers hold their values.
   * - bank 19
     - ``clock_gate.sv``, the clock of ``u_ch3``'s collar gate inverted
     - no
     - The collar then runs on the falling edge. Its pipeline takes the
       same operations half a cycle later, and the BIST run still reads
       every SRAM correctly in the simulation without delays.
   * - bank 20, 94
     - as in the table above
     - no
     - as in the table above
   * - bank 103
     - ``burst_loader.sv``, ``modulation`` of ``u_ch1`` never reset
     - no
     - The loader takes ``modulation`` with each descriptor before any
       unit reads it, so its reset value is never used.

Own checks
----------

The sign-off command does not judge unknown outputs after reset, current
density, the split of the IR drop between the levels, the drop of the flat
bank, scan shifting or the memory BIST on the final netlist. The project
checks these itself. Each check prints its progress and ends with a PASS or
FAIL line. A check fails when an input is missing or a line can't be read.
Each was seen to fail on a bad input: a skid buffer that kept its valid bit
through reset (22 unknown cycles), segment currents scaled by 40 (worst use
359%), a netlist with one scan link cut, a netlist with an SRAM's BIST data
bit tied to 1, and a flat layout whose partition grids had lost their vias
(the analysis stopped on unjoined shapes).

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - rule
   * - floorplan of the routed levels
     - ``floorplan-final-LEVEL``
     - ``scripts/check_floorplan.py --routed`` on the final DEF: the
       partition's utilization within 51.5 to 52.5% (SRAMs counted, fill
       left out), macro places and orientations, the stack and its
       channels, nothing in the keep-out below TopMetal2, pin sides,
       supply pins and taps, routing layers and the scan chains
       (:doc:`floorplan`). It fails on layout 09a at 48.32%.
   * - unknown outputs
     - ``xcheck-bdm_bank``
     - In the four-state simulator, with both resets held and then
       released, ``smp_ready``, ``llr_valid``, ``llr_last``,
       ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_irq`` are never unknown
       from the tenth reset cycle over 420 core cycles.
   * - supply EM
     - ``em-LEVEL``
     - Every supply wire and via carries at most 42% of its LEF DC limit,
       from the sign-off run's ``ir/NET.current.csv``. Widths come from the
       DEF and the cell and macro LEFs, each via's metal from its own
       enclosure on each layer, and a segment that crosses a shape takes
       the shape's narrow side. A cut layer's limit is taken per cut, on
       the current of all the solver's rows of one via. Every segment must
       be matched to a wire or via.
   * - IR split
     - ``ir-split``
     - ``ir_drop_pct`` at most 0.5 in the partition, 1.1 at the top and
       1.6 summed.
   * - scan shift
     - ``scan-LEVEL``
     - On the final netlist, with the resets inactive and ``test_mode`` and
       ``scan_en`` at 1, both clocks at 40 ns. Every chain is measured, and
       the chains together must hold every scan flop of the netlist. A
       random pattern must come out of every chain unchanged after as many
       cycles as the chain has flops.
   * - flat timing
     - ``flat-timing``
     - The bank and its four channels timed together from the final
       netlists and the extracted parasitics (the channel's read once for
       each instance), at the slow and fast corners in modes ``func`` and
       ``shift``. Fails on negative setup or hold slack, on a cell in no
       library, a missing partition instance, a driver without
       parasitics, or a constraint that matches nothing.
   * - flat supply drop and EM
     - ``flat-ir-em``
     - The bank's layout with the four partitions' cells and grids in
       place, fed only at the ten TopMetal2 taps (each at a 10 um square
       on the die edge), each cell drawing the power of its level's
       sign-off run. The drop on each rail must stay within 1.6% of 1.2 V,
       and every wire and via within 42% of its limit (the supply EM rule
       above). Fails when a shape or cell is not
       joined to its rail, a cell has no power, a powered cell is missing
       or a cell differs from the one in the power table.
   * - memory BIST
     - ``bist-netlist-LEVEL``
     - The testbench's ``+test=bist`` run with the level's final netlist in
       place of its RTL. The log is kept as ``build/LEVEL/bist/bist.log``.

``make own-checks`` runs them all, and ``make signoff`` runs them after the
sign-off command. ``make bist-stuck-LEVEL`` runs the BIST run on the final
netlist with one read data bit of ``u_ch1.u_sample0`` held at 1
(``tb/sram_probe.sv``, plusargs ``+stuck_sram``, ``+stuck_bit`` and
``+stuck_value``), and passes when the BIST fails and names exactly that
SRAM (``runs/13_bist_run.rst``). The EM check also prints the worst segments, the worst use
on each layer and the current at each supply pin: the TopMetal1 pins of the
partition and the TopMetal2 pins of the top.
