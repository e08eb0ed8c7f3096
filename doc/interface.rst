Interface
=========

The bank is seen through its sample, LLR and AHB-Lite ports, its test
ports and its registers. Together with the arithmetic in
:doc:`specification`, the tables below are enough to verify the bank from
its ports.

Ports of ``bdm_bank``
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - west
     - core clock, 137.5 MHz
   * - ``rst_core_n``
     - in
     - 1
     - 
     - west
     - core reset, active low, asynchronous assertion
   * - ``smp_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - sample word valid
   * - ``smp_data``
     - in
     - 48
     - ``clk_core``
     - west
     - two complex samples of one symbol
   * - ``smp_last``
     - in
     - 1
     - ``clk_core``
     - west
     - last word of a burst
   * - ``smp_ready``
     - out
     - 1
     - ``clk_core``
     - west
     - the bank takes the word
   * - ``llr_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - LLR transfer valid
   * - ``llr_data``
     - out
     - 32
     - ``clk_core``
     - east
     - LLR words of two symbols
   * - ``llr_last``
     - out
     - 1
     - ``clk_core``
     - east
     - last transfer of a burst
   * - ``llr_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - the decoder takes the transfer
   * - ``hclk``
     - in
     - 1
     - 
     - south
     - AHB clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - 
     - south
     - AHB reset, active low, released in step with ``hclk``
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     - AHB-Lite
     - ``hclk``
     - south
     - ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
       ``ahb_hwdata[31:0]``
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - ``hclk``
     - south
     - AHB-Lite slave response
   * - ``ahb_irq``
     - out
     - 1
     - ``hclk``
     - south
     - interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - south
     - 0 in mission mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 11
     - both
     - south
     - scan chains

Every valid and ready pair follows the usual rule: a transfer takes place
on a rising clock edge where both are 1. A source must hold valid and data
until the transfer. Input budgets are 3.3 ns for the samples, 3.6 ns for
``llr_ready`` and 8 ns for AHB-Lite, counted from the mean clock arrival at
the registers, and the same for the outputs.

Bursts
~~~~~~

Each burst needs a descriptor, pushed over AHB-Lite beforehand. A burst is
the words from the first word after reset or after a ``smp_last`` word, up
to and including the next ``smp_last`` word. The bank holds ``smp_ready``
low until a descriptor is queued, a channel is free and the intake is open.
Once a burst's first word is taken, ``smp_ready`` stays high until its
``smp_last`` word is taken, so the channelizer can send a burst at one word
a cycle.

Sent at the full rate, bursts of L symbols start on average at most
``max(L + 8, (3L + 112) / 4)`` cycles apart, measured over four or more
bursts in steady state: 520 cycles for 512 symbols and 76 cycles for 64
symbols. A single interval can be longer where a burst waits for its
channel.

If the number of words up to ``smp_last`` differs from the descriptor's
length, the burst is aborted. ``smp_last`` always ends the burst, so the
next word starts the next burst. An aborted burst sends no LLRs, raises
``BURST_ABORT`` and counts in ``ABORT_COUNT``. Later bursts are not
affected. ``BURST_ABORT`` and ``ABORT_COUNT`` follow when the aborted
burst's turn in the output order comes, which can be before the LLRs of
earlier bursts have left the port.

LLRs
~~~~

Bursts leave the bank in the order in which their first words were taken.
A burst of L symbols gives L/2 transfers. Transfer ``k`` carries the LLR
word of symbol ``2k`` in ``llr_data[15:0]`` and of symbol ``2k + 1`` in
``llr_data[31:16]``, symbols counted from 0 at the burst's first word.
``llr_last`` marks the burst's last transfer. The LLR word is defined in
:doc:`specification` (soft decisions and LLRs). A channel drains one
transfer every two cycles, and the bank sends at most one transfer a
cycle, so a burst's transfers can have gaps between them.

Registers
---------

Registers are 32 bits wide at word addresses. ``ahb_hburst`` is not
decoded, SEQ is taken as NONSEQ and BUSY as IDLE. Every transfer has zero
wait states, except a write to ``DESC_PUSH`` and an ERROR response. A push
has one wait state, because its length arrives on ``ahb_hwdata`` in the
data phase and the response outputs are registered. A push with a bad
length then ends with the usual two-cycle ERROR. A push refused for a full
queue or a core reset is decided in the address phase and takes the
two-cycle ERROR alone. A read of an unmapped address returns 0, and a word
write to an unmapped or read-only address is ignored, both with OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - read
     - 0x42444D31
     - identifier
   * - 0x004
     - ``CTRL``
     - read, write
     - 0x1
     - bit 0 ``INTAKE_EN``: 1 lets new bursts start
   * - 0x008
     - ``STATUS``
     - read
     - 
     - bit 0 ``CORE_RESET`` (the core domain is in reset), bit 1
       ``INTAKE_OPEN``, bits 5:2 ``CH_BUSY`` (channel k holds a burst in
       any stage or has LLR transfers waiting), bit 6 ``BIST_BUSY``, bits
       11:8 ``QUEUE_COUNT`` (descriptors pushed and not yet taken), bit 12
       ``QUEUE_FULL``. In a core reset, and for 8 ``hclk`` cycles after
       ``CORE_RESET`` falls, ``CH_BUSY`` and ``INTAKE_OPEN`` are not
       defined. Channels still leaving reset read as busy.
   * - 0x00C
     - ``GAINS``
     - read, write
     - 0x00065093
     - bits 3:0 ``CKP``, 7:4 ``CKI``, 11:8 ``TKP``, 15:12 ``TKI``, 18:16
       ``LLR_SHIFT``
   * - 0x010
     - ``DESC_PUSH``
     - write
     - 
     - bits 9:0 ``LENGTH`` in symbols, bit 16 ``MOD`` (0 QPSK, 1 8PSK);
       reads 0
   * - 0x014
     - ``IRQ_STATUS``
     - read, write 1 to clear
     - 0
     - bit 0 ``BURST_DONE``, bit 1 ``BURST_ABORT``, bit 2 ``BIST_DONE``,
       bit 3 ``PUSH_ERROR``
   * - 0x018
     - ``IRQ_ENABLE``
     - read, write
     - 0
     - bits 3:0, as ``IRQ_STATUS``
   * - 0x01C
     - ``BURST_COUNT``
     - read
     - 0
     - bits 15:0, bursts whose last LLR transfer has left, wrapping
   * - 0x020
     - ``ABORT_COUNT``
     - read
     - 0
     - bits 15:0, aborted bursts, wrapping
   * - 0x024
     - ``BIST_CTRL``
     - write
     - 
     - bit 0 ``START``; reads 0
   * - 0x028
     - ``BIST_STATUS``
     - read
     - 0
     - bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``FAIL``
   * - 0x02C
     - ``BIST_FAIL``
     - read
     - 0
     - one bit an SRAM, 1 for a failure: bit ``4k`` sample SRAM 0,
       ``4k+1`` sample SRAM 1, ``4k+2`` soft SRAM 0, ``4k+3`` soft SRAM 1
       of channel ``k``; bits 16 and 17 LLR queue SRAMs 0 and 1

``ahb_irq`` is 1 while any bit of ``IRQ_STATUS`` is 1 with its bit of
``IRQ_ENABLE``. It follows a register change by one ``hclk`` cycle.

What the core domain does reaches the registers through synchronizers,
with these delays:

.. list-table::
   :header-rows: 1

   * - event
     - seen in
     - delay
   * - a burst's last LLR transfer, an abort, the end of a BIST run
     - ``IRQ_STATUS``, ``BURST_COUNT``, ``ABORT_COUNT``
     - within 8 ``hclk`` cycles
   * - a change of a channel's state, of the intake or of the BIST, a
       descriptor taken
     - ``CH_BUSY``, ``INTAKE_OPEN``, ``BIST_BUSY``, ``QUEUE_COUNT``
     - within 8 ``hclk`` cycles
   * - ``rst_core_n`` asserted
     - ``CORE_RESET`` reads 1
     - within 1 ``hclk`` cycle
   * - ``rst_core_n`` released
     - ``CORE_RESET`` reads 0
     - within 4 ``hclk`` cycles
   * - a ``CTRL`` write, or a ``BIST_CTRL`` start
     - the intake opens or closes
     - within 12 ``hclk`` cycles
   * - a refused push
     - ``PUSH_ERROR`` is set
     - at the edge that ends the refusing cycle, which is the address
       phase, or the wait state where the length or a core reset refuses
       the push

Descriptor push
~~~~~~~~~~~~~~~

A write to ``DESC_PUSH`` queues a descriptor with the written length and
modulation and the value of ``GAINS`` at the end of the push's data phase.
The push gets ERROR, and the queue is unchanged, if any of these holds:

* ``LENGTH`` is odd, below 64 or above 512;
* the queue holds 8 descriptors, counting a push in its data phase as
  queued, unless it gets ERROR for its length, so that the second of two
  back-to-back pushes into a queue of 7 gets ERROR;
* the core domain is in reset;
* from release 1.2, the write is not a word write (see Transfer size).

A push with ERROR sets ``PUSH_ERROR``. A descriptor is taken from the queue
when its burst's first word arrives.

Configuration
~~~~~~~~~~~~~

``CTRL`` reaches the core domain through a request and acknowledge
handshake, and takes effect there within 12 ``hclk`` cycles of the write.
If a second write comes before the first has taken effect, the first value
can act in the core domain for a few cycles. The last value written always
takes effect.
Clearing ``INTAKE_EN`` during a burst lets the burst finish, and no burst
starts after it until ``INTAKE_EN`` is set again. ``CTRL`` and
``BIST_CTRL`` writes get ERROR while the core domain is in reset.

A ``GAINS`` write acts only on descriptors pushed after it, so it never
changes a burst in flight.

Transfer size
~~~~~~~~~~~~~

From release 1.2 the registers take word writes only. A write is a word
write when ``ahb_hsize`` is 3'b010 and ``ahb_haddr[1:0]`` is 0. Any other
write (a byte or halfword write, or a word write to an unaligned address)
gets the two-cycle ERROR response, decided in its address phase in the
same way as a push refused for a full queue. The rule holds at every
address, unmapped and read-only ones included, and in core reset. A
refused write changes no register, queue entry, interrupt bit or counter.
The one exception is a refused write to ``DESC_PUSH``, which sets
``PUSH_ERROR`` as every refused push does.

A read of any size and any ``ahb_haddr[1:0]`` returns the addressed word
on all of ``ahb_hrdata``, so a byte or halfword master takes its own
lanes. Reads have no side effects. Word writes and every read behave as in
release 1.1, cycle for cycle and bit for bit.

Release 1.1 decodes neither ``ahb_hsize`` nor ``ahb_haddr[1:0]`` and takes
any write as a word write of the whole of ``ahb_hwdata``, including the
lanes that a narrow write leaves undefined. In release 1.1 a byte write to
``GAINS`` also loads its other fields, and a narrow write to
``DESC_PUSH`` queues a descriptor.

Back-to-back accesses
~~~~~~~~~~~~~~~~~~~~~

A read in the cycle after a write to the same register (the read's address
phase in the write's data phase) returns the written value, with the
register's read mask applied. A write that gets ERROR writes nothing, so a
read after it returns the register's old value. No address phase is taken
in the wait state of a push or in the first cycle of an ERROR response,
and a transfer that the master holds on the bus through such a cycle is
taken in the next one. Where requests meet on one resource, the outcome
is:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - push into a queue of 7 followed at once by another push
     - first OKAY and queued, second ERROR and dropped
   * - a write of 1 to an ``IRQ_STATUS`` bit in the cycle its event occurs
     - the bit stays 1 (the event wins)
   * - ``BIST_CTRL`` start while ``BUSY``
     - ignored
   * - ``CTRL`` writes within 12 cycles
     - the last value takes effect, an earlier one can act briefly
   * - counter read while it counts
     - either the old or the new value
   * - narrow or unaligned write in the first cycle of an ERROR response
       (release 1.2)
     - not taken in that cycle. A write that the master holds into the
       second cycle is taken there, as in the next row.
   * - narrow or unaligned write in the second cycle of an ERROR response
       (release 1.2)
     - its own two-cycle ERROR follows at once, and nothing changes
   * - narrow or unaligned write right after a push's wait state (release
       1.2)
     - The push ends as usual, with OKAY and queued or with ERROR for its
       length. The write is taken in the push's last cycle, or in the
       second cycle of the push's ERROR, and gets ERROR.
   * - narrow or unaligned write while the core domain is in reset (release
       1.2)
     - ERROR, and nothing changes but ``PUSH_ERROR`` after a write to
       ``DESC_PUSH``. Word writes to ``GAINS``, ``IRQ_STATUS`` and
       ``IRQ_ENABLE`` are still taken in core reset.
   * - narrow or unaligned write to ``DESC_PUSH`` with the queue full
       (release 1.2)
     - ERROR, the queue is unchanged and ``PUSH_ERROR`` is set, as for a
       word push
   * - read right after a write to the same register that got ERROR
     - the register's old value
   * - core reset asserted after a push's address phase
     - the push gets its wait state and then the two-cycle ERROR, queues
       nothing and sets ``PUSH_ERROR``

Memory BIST
~~~~~~~~~~~

A write of 1 to ``BIST_CTRL.START`` sets ``BUSY``, clears ``DONE``,
``FAIL`` and ``BIST_FAIL``, and closes the intake. Bursts already started
finish and their LLRs leave. When all are gone the BIST runs over all 18
SRAMs. At the end ``BUSY`` falls, ``DONE``, ``FAIL`` and ``BIST_FAIL`` hold
the result, ``BIST_DONE`` is raised and the intake reopens if
``INTAKE_EN`` is 1. The BIST overwrites every SRAM, which holds no burst at
that time. Descriptors queued before or during the run stay queued. A core
reset abandons a running BIST, and ``BUSY`` then falls without ``DONE``. A
core reset asserted as a run ends does one of the two: ``BUSY`` falls
without ``DONE``, or ``DONE``, ``FAIL`` and ``BIST_FAIL`` show the run's
result. On an idle bank ``DONE`` is set about 2,610 ``clk_core``
cycles after the ``START`` write, depending on the phase of ``hclk``.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset alone
     - core domain
     - ``hclk`` domain
   * - ``hresetn``
     - keeps running; bursts already started finish and send their LLRs;
       queued descriptors are discarded; ``CTRL`` returns to its reset
       value in the core domain, so the intake opens; a running BIST
       finishes, and its result is lost; a burst whose first word arrives
       as ``hresetn`` is asserted either runs with its own descriptor or
       waits, with ``smp_ready`` at 0, for a descriptor pushed after the
       release, and never takes another burst's descriptor
     - every register returns to its reset value; ``ahb_hreadyout`` is 1,
       ``ahb_hresp`` 0 and ``ahb_irq`` 0 during reset
   * - ``rst_core_n``
     - every burst, queued LLR and descriptor is discarded, a running BIST
       is abandoned, ``smp_ready`` and ``llr_valid`` are 0 during reset
     - keeps running; registers keep their values except ``STATUS``;
       ``QUEUE_COUNT`` reads 0; events of discarded bursts are not
       counted; pushes and ``CTRL`` or ``BIST_CTRL`` writes get ERROR while
       ``CORE_RESET`` is 1
   * - either
     - the descriptor queue is empty afterwards
     - 

After a core reset the channelizer must start a new burst, because the word
after the release is taken as the first word of a burst. The first AHB
transfer in the first cycle after ``hresetn`` is released completes
normally. These outcomes hold for a reset of any length, including an
``hresetn`` pulse with no ``clk_core`` edge inside it. A first word can
still be taken on the first two ``clk_core`` rising edges after
``hresetn`` falls, also when the pulse has already ended, and that burst
runs with its own descriptor.

Partition ``bdm_channel``
-------------------------

The partition's pins are driven from registers and go to registers with no
logic in front, and each valid and ready pair passes a two-entry skid
buffer. The reset pin goes to the registers' asynchronous clears.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - width
     - meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - clock; reset, asserted asynchronously and released in step with
       ``clk_core``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - test
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1
     - descriptor handshake
   * - ``desc_data``
     - in
     - 30
     - bits 9:0 length, bit 10 modulation, bits 29:11 ``GAINS[18:0]``
   * - ``smp_valid``, ``smp_ready``, ``smp_data``, ``smp_last``
     - in, out, in, in
     - 1, 1, 48, 1
     - burst words, as at the bank
   * - ``llr_valid``, ``llr_ready``, ``llr_data``, ``llr_last``
     - out, in, out, out
     - 1, 1, 32, 1
     - LLR transfers, as at the bank
   * - ``llr_abort``
     - out
     - 1
     - with ``llr_last``, a single transfer that stands for an aborted
       burst and carries no LLRs
   * - ``sts_idle``
     - out
     - 1
     - no burst is held and the LLR output is empty
   * - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1
     - BIST port controls, applied to all four SRAMs
   * - ``bist_addr``
     - in
     - 8
     - BIST address
   * - ``bist_data``
     - in
     - 1
     - BIST background bit, written to every bit of the word
   * - ``bist_check``
     - in
     - 1
     - compare the read data of the previous cycle's read with
       ``bist_expect``
   * - ``bist_expect``
     - in
     - 1
     - expected value of every read bit
   * - ``bist_clear``
     - in
     - 1
     - clears the fail bits
   * - ``bist_fail``
     - out
     - 4
     - sticky fail bits: sample SRAM 0, sample SRAM 1, soft SRAM 0, soft
       SRAM 1, cleared by ``rst_core_n`` and by ``bist_clear``

A channel takes a descriptor when its sample SRAMs are free, and then takes
exactly the burst's words up to ``smp_last``. Words may arrive before their
descriptor. The skid buffer holds up to two, and they belong to the next
descriptor. The BIST pins reach the SRAMs
through the channel's pin registers, so the channel's SRAMs see each BIST
operation two cycles after the top's LLR queue SRAMs.
