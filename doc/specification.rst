Lautoka-BDM specification
=========================

Lautoka-BDM is the burst demodulator bank of a satellite gateway receiver.
It takes return-link bursts from the channelizer on its west edge, hands
each burst to one of four identical channels, and sends the burst's
log-likelihood ratios (LLRs) out of its east edge in the order in which the
bursts arrived. The bank is built in IHP SG13G2 and runs at 137.5 MHz
(``clk_core``, 7.27 ns) at the slow corner (1.08 V, 125 C).

A channel loads a burst into its sample SRAMs, estimates timing, phase and
frequency on the preamble in the middle of the burst, and then runs a
forward and a backward tracking loop outward from the preamble. Pass 1
writes soft decisions. Pass 2 reruns both loops, uses the pass-1 decisions
in its error detectors, and writes LLRs, which are then drained to the top.
The top steers bursts, merges the four LLR streams through a two-SRAM
queue, holds the AHB-Lite registers and runs memory BIST over all 18 SRAMs.

What is seen at the ports and registers is specified in
:doc:`interface`. The reference model in ``model/`` implements the arithmetic below
bit for bit, and the testbench compares every LLR word with it.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - SRAMs
   * - top
     - ``bdm_bank``
     - 1
     - 2 x RM_IHPSG13_1P_256x32_c2_bm_bist (LLR queue)
   * - partition
     - ``bdm_channel``
     - 4, ``u_ch0`` to ``u_ch3``
     - 2 x RM_IHPSG13_1P_256x48_c2_bm_bist (samples),
       2 x RM_IHPSG13_1P_256x16_c2_bm_bist (soft decisions, then LLRs)

.. list-table::
   :header-rows: 1

   * - clock
     - mode ``func``
     - mode ``shift``
     - uncertainty (hold, setup)
   * - ``clk_core``
     - 7.27 ns
     - 40 ns
     - 0.05 ns, 0.22 ns
   * - ``hclk``
     - 20 ns
     - 40 ns
     - 0.05 ns, 0.6 ns

The two clocks are asynchronous. Mode ``func`` holds ``scan_en`` and
``test_mode`` at 0, and mode ``shift`` holds both at 1. Each clock shifts
its own chains, and there is no test clock mux. Setup is checked at
slow_1p08V_125C, hold at slow_1p08V_125C and fast_1p32V_m40C, and power at
typ_1p20V_25C. The SRAMs' fast view (fast_1p32V_m55C) stands for the fast
corner. The partitions see only ``clk_core``.

Resets
------

Both resets are active low and asserted asynchronously.

``hresetn`` is released in step with ``hclk`` by the AHB system, as AHB-Lite
requires, so the ``hclk`` domain uses it directly and its release is timed
by an input delay on ``hclk``. A synchronizer would lose the first transfer
after the release.

``rst_core_n`` passes a two-stage synchronizer in each column of the top,
west and east. Only the registers behind ``smp_ready`` and ``llr_valid``
take the synchronizer's output directly, so that those ports close as soon
as the reset is asserted. Every other register of the top takes its reset
through one plain register of its column, which keeps each recovery path
local on the 3.4 mm die and adds one cycle of reset latency. The four
partitions' ``rst_core_n`` pins are driven by a third chain of four
stages, which the pin also clears. A partition takes its pin straight to
the asynchronous clears of its registers and times the release as a
synchronous input (recovery and removal at every register). The
partitions therefore enter reset with the top and leave it no earlier
than either column. A partition has no reset register and no
``test_mode`` pin of its own.

The BIST controls pass two registers in a channel before they reach its
SRAMs, the pin registers and the collar's stage. A reset clears the
enables of the BIST port (``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``) in
both stages at once. ``A_BIST_EN`` is registered on the free-running clock
and cleared through a register that samples the channel's reset, so it
falls two cycles after the enables and stays 0 for the rest of the reset,
whether the collar's clock runs or not. The address and data stages have
no reset.

Each domain's reset is also synchronized into the other domain by a
two-stage synchronizer. In the running domain, the crossing logic (the
descriptor queue's pointers and storage, the configuration handshake, the
event toggles and the status synchronizers) is cleared synchronously while
the other domain's synchronized reset is asserted. The synchronized reset
falls with the reset itself and rises on the second edge of the running
clock after the release, so a reset shorter than one cycle of that clock
still holds it low for two edges. Every clear and every start decision
that depends on it is designed for those two edges. Incoming pointers and
requests pass the same two synchronizer stages and one more register, so
the clear covers every value sampled before the reset, and the first value
taken after it was sampled after the other reset cleared its side. Either
reset therefore empties the descriptor queue.

Two places act on crossing state in the cycle in which the other reset
may have cleared it, and each takes the state from before the clear:

* Burst steering registers the synchronized ``hresetn`` once more and
  starts no burst while that register is low. It takes the queue head in
  the cycle of the burst's first word, and the queue's read pointer
  clears on steering's register, one edge after the seen write pointer.
  A first word that arrives on a gate opened before steering saw the
  reset therefore finds its own descriptor at the head. The queue's count
  is whole again on the second edge, and steering's register stays low
  until its registered copy of the count was taken after that edge, so
  no later first word is taken until a descriptor is pushed after the
  release. The read pointer is clear at most 14.6 ns after the reset is
  asserted, before ``hclk`` first samples it, 20 ns after the release.
* The AHB registers take no BIST done event once the synchronized core
  reset is seen, and the BIST result register has no reset. A done event
  taken as ``rst_core_n`` is asserted therefore carries the run's result,
  and one that comes later is dropped, so that ``BUSY`` falls without
  ``DONE``.

With ``test_mode`` at 1, a mux after each reset synchronizer, after each
column reset register and after the top's partition reset chain selects
the raw reset pin. The tester holds that pin inactive, so shifting never
resets a chain.

What each reset alone does at the ports is given in :doc:`interface`.

Data formats
------------

A sample is a complex pair of 12-bit two's complement numbers. The input
word carries two samples of one symbol period:

.. list-table::
   :header-rows: 1

   * - bits of ``smp_data``
     - content
   * - 11:0
     - I of sample A (on-time, sample index 2n)
   * - 23:12
     - Q of sample A
   * - 35:24
     - I of sample B (between symbols, sample index 2n+1)
   * - 47:36
     - Q of sample B

The channelizer delivers matched-filtered samples at two samples a symbol
with a nominal constellation radius of 1024, set by the automatic gain
control ahead of the bank.

A burst holds L symbols, L even, from 64 to 512, so it arrives as L words.
Its 32-symbol QPSK preamble takes symbols L/2-16 to L/2+15. The remaining
symbols are QPSK or 8PSK, as the descriptor states. Symbols are numbered
from the burst's centre: symbol ``c = n - L/2`` for word ``n``, so ``c``
runs from -L/2 to L/2-1 and the preamble from -16 to 15.

Preamble symbol ``i`` (``c = i - 16``, ``i`` from 0 to 31) has
``sI = +1`` where bit ``i`` of ``32'hF70EBE1F`` is 0 and ``-1`` where it is
1, and ``sQ`` alike from ``32'hA12CD9CA``.

Constellations
~~~~~~~~~~~~~~

Decisions are held as integer pairs ``(dI, dQ)`` of unit radius 256.

.. list-table::
   :header-rows: 1

   * - modulation
     - points ``(dI, dQ)``
     - bits
   * - QPSK
     - ``(+-181, +-181)``
     - ``b0 = 1`` where I is negative, ``b1 = 1`` where Q is negative
   * - 8PSK
     - point ``k`` at ``k x 45`` degrees: ``(256, 0)``, ``(181, 181)``,
       ``(0, 256)``, ``(-181, 181)``, ``(-256, 0)``, ``(-181, -181)``,
       ``(0, -256)``, ``(181, -181)``
     - Gray label ``(b2 b1 b0)`` of point 0 to 7: 000, 001, 011, 010,
       110, 111, 101, 100

The preamble's points are the QPSK points ``(181 sI, 181 sQ)``.

Burst placement
---------------

The loader writes word ``n`` of a burst to sample SRAM 0 at address
``256 + c`` when ``c < 0``, and to sample SRAM 1 at address ``c`` when
``c >= 0``. The burst's middle therefore falls on the boundary between the
two SRAMs. Samples outside the burst (``c < -L/2`` or ``c >= L/2``) are
taken as zero and are never read, with one exception at 4 taps: the
sample ``x[-1]`` just ahead of the burst is predicted from the first word
(see below).

The soft-decision SRAMs use the same placement: SRAM 0 holds the symbols
with ``c < 0`` and SRAM 1 those with ``c >= 0``.

Channel arithmetic
------------------

All arithmetic is on two's complement integers. ``a >>> k`` is an
arithmetic shift right (rounding toward minus infinity). ``sat_b(x)``
clamps ``x`` to ``[-2^(b-1), 2^(b-1) - 1]``. ``sym_b(x)`` clamps to
``[-(2^(b-1) - 1), 2^(b-1) - 1]``. Phases are unsigned 20-bit numbers with
``2^20`` to a full turn, and wrap.

Preamble estimator
~~~~~~~~~~~~~~~~~~

While the burst loads, the estimator forms the correlations of the preamble
at three sample offsets ``o`` of -1, 0 and +1:

``CA_o = sum over i = 0..15 of conj(p_i) x[2c_i + o]`` and
``CB_o = sum over i = 16..31 of conj(p_i) x[2c_i + o]``,

where ``c_i = i - 16``, ``p_i = sI_i + j sQ_i`` (so the products are sums
and differences) and ``x[2c + o]`` is sample A of word ``c`` for ``o = 0``,
sample B of word ``c`` for ``o = +1`` and sample B of word ``c - 1`` for
``o = -1``. ``C_o = CA_o + CB_o``.

After the load it computes, in this order:

1. Magnitudes ``m_o = max(|Re C_o|, |Im C_o|) + (min(|Re C_o|, |Im C_o|) >>> 1)``.
2. Fractional timing. With ``num = 128 (m_+1 - m_-1)`` and
   ``den = 2 m_0 - m_+1 - m_-1``: ``tau0 = 0`` if ``den <= 0``, else
   ``tau0`` is ``num / den`` truncated toward zero and clamped to
   ``[-255, 255]``. Its unit is 1/256 of a sample.
3. Phase ``theta0 = angle(C_0)``, the phase at the preamble's centre
   (``c = -0.5``).
4. Frequency ``f0 = wrap20(angle(CB_0) - angle(CA_0)) >>> 4``, in phase
   units a symbol, where ``wrap20`` reads a 20-bit difference as signed.

``angle(X + jY)`` is the 20-bit result of this CORDIC:

1. If ``X < 0``: ``X, Y = -X, -Y`` and ``a = 2^19``, else ``a = 0``.
2. For ``k`` from 0 to 15: if ``Y >= 0``:
   ``X, Y, a = X + (Y >>> k), Y - (X >>> k), a + A_k``, else
   ``X, Y, a = X - (Y >>> k), Y + (X >>> k), a - A_k``.
3. The result is ``a mod 2^20``.

``A_k = floor(2^20 atan(2^-k) / (2 pi) + 0.5)``: 131072, 77376, 40884,
20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5.

The estimate is ready at most 48 cycles after the burst's last word.

Loop order
~~~~~~~~~~

Each pass runs two directions. The forward direction takes symbols
``c = 0, 1, ..., L/2 - 1``, and the backward direction
``c = -1, -2, ..., -L/2``. Within a direction, ``j`` counts symbols from 0
in processing order. The datapath takes one symbol a cycle, the directions
alternating, so each direction advances one symbol every two cycles. The
recurrences below are defined by ``j`` alone, so they do not depend on
cycle timing.

Interpolator
~~~~~~~~~~~~

Symbol ``j`` of a direction, at centre index ``c``, is interpolated at
sample position ``2c + tau_j / 256``. With ``base = 2c + (tau_j >>> 8)``
and ``mu = tau_j & 255``, the ``N = INTERP_TAPS`` taps are
``x_i = x[base - N/2 + 1 + i]`` for ``i`` from 0 to N-1 (N is 4, 6 or 8).
For I and Q separately:

``v_m = (sum over i of H_m[i] x_i) >>> 6`` for ``m`` from 0 to 3,

``t3 = v3``, ``t2 = v2 + ((t3 mu) >>> 8)``, ``t1 = v1 + ((t2 mu) >>> 8)``,
``t0 = v0 + ((t1 mu) >>> 8)``, and ``y = sat_13((t0 + 8) >>> 4)``.

The coefficients ``H_m[i]`` (10 fractional bits) are a cubic Lagrange
interpolator for 4 taps and a least-squares cubic fit to a Hann-windowed
sinc for 6 and 8 taps. They were computed by ``model/farrow_design.py``.

.. list-table::
   :header-rows: 1

   * - N
     - m
     - ``H_m[0]`` to ``H_m[N-1]``
   * - 4
     - 0
     - 0, 1024, 0, 0
   * - 4
     - 1
     - -341, -512, 1024, -171
   * - 4
     - 2
     - 512, -1024, 512, 0
   * - 4
     - 3
     - -171, 512, -512, 171
   * - 6
     - 0
     - 1, 1, 1021, 3, -3, 2
   * - 6
     - 1
     - 105, -802, 82, 688, -63, -44
   * - 6
     - 2
     - -253, 1531, -2532, 1762, -665, 191
   * - 6
     - 3
     - 148, -732, 1431, -1431, 732, -148
   * - 8
     - 0
     - -1, -1, 4, 1020, 1, 0, 0, -1
   * - 8
     - 1
     - -42, 288, -961, 92, 835, -251, 37, 17
   * - 8
     - 2
     - 101, -534, 1662, -2407, 1480, -450, 210, -76
   * - 8
     - 3
     - -59, 248, -704, 1296, -1296, 704, -248, 59

Carrier loop
~~~~~~~~~~~~

Each direction has a phase ``phase_j`` (20 bits, unsigned) and a frequency
integrator ``integ_j`` (20 bits, signed, wrapping like the phase). The phase error ``e_j`` of
symbol ``j`` first acts on symbol ``j + 2`` of the same direction, four
cycles later. With ``e_j = 0`` for ``j < 0``, and for ``j >= 1``:

``integ_j = integ_(j-1) + ((e_(j-2) << 7) >>> CKI)``

``phase_j = phase_(j-1) + integ_(j-1) + ((e_(j-2) << 7) >>> CKP)``

The rotator de-rotates the interpolant by ``phase_j``. With
``p = phase_j >>> 10``, ``cs = floor(2047 cos(2 pi p / 1024) + 0.5)`` and
``sn = floor(2047 sin(2 pi p / 1024) + 0.5)``:

``zI = (yI cs + yQ sn) >>> 11`` and ``zQ = (yQ cs - yI sn) >>> 11``.

The slicer gives the decision ``d_j`` from ``z_j``. In pass 1 it slices
``z_j``. In pass 2 it slices the pass-1 soft decision of the same symbol.
For preamble symbols (``-16 <= c <= 15``) ``d_j`` is the known preamble
point in both passes. The phase error is

``e_j = sat_12((zQ dI - zI dQ) >>> 8)``.

The loop is pipelined in exactly four register stages, one symbol a cycle,
the directions alternating:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - C0
     - loop-filter update and phase accumulate, one carry-save sum each
   * - C1
     - sine and cosine table
   * - C2
     - complex rotate
   * - C3
     - slice and phase error, registered

Stage C3 of symbol ``j`` feeds stage C0 of symbol ``j + 2``. Nothing else
sits inside the loop, so each stage must close at the slow corner with
scan, clock gating, 5% OCV and 0.22 ns of uncertainty included. Of the
7.27 ns, the uncertainty takes 0.22 ns, OCV about 0.35 ns and the scan
flip-flop's clock-to-output and setup about 0.8 ns, which leaves about
5.9 ns of logic and wire a stage.

Slicer
~~~~~~

For QPSK, ``dI = +181`` where the I input is zero or positive and ``-181``
where it is negative, and ``dQ`` alike.

For 8PSK, with ``a = |I|`` and ``b = |Q|``: if ``256 b < 106 a`` the
decision is ``(+-256, 0)`` with the sign of I; else if ``256 a < 106 b``
it is ``(0, +-256)`` with the sign of Q; else it is ``(+-181, +-181)`` with
the signs of I and Q. Zero counts as positive.

Timing loop
~~~~~~~~~~~

Each direction has a timing accumulator ``tacc_j`` (1/65536 of a sample,
clamped to ``[-65536, 65535]``) and a timing integrator ``tint_j`` (21
bits, signed, which no input can overflow).
``tau_j = tacc_j >>> 8``. The Mueller and Muller error of symbol ``j >= 1``
is

``et_j = sat_12((dI_(j-1) zI_j + dQ_(j-1) zQ_j - dI_j zI_(j-1) - dQ_j zQ_(j-1)) >>> 8)``

in the forward direction. In the backward direction the sum is negated
before the shift:

``et_j = sat_12((dI_j zI_(j-1) + dQ_j zQ_(j-1) - dI_(j-1) zI_j - dQ_(j-1) zQ_j) >>> 8)``.

``et_0 = 0`` in both directions. The timing error of
symbol ``j`` first acts on symbol ``j + 6`` of the same direction. With
``et_j = 0`` for ``j < 0``, and for ``j >= 1``:

``tint_j = tint_(j-1) + (et_(j-6) >>> TKI)``

``tacc_j = clamp(tacc_(j-1) + tint_(j-1) + (et_(j-6) >>> TKP), -65536, 65535)``

Soft decisions and LLRs
~~~~~~~~~~~~~~~~~~~~~~~

Pass 1 writes the soft decision ``(sat_8(zI >>> 4), sat_8(zQ >>> 4))``
of every symbol, I in bits 7:0 and Q in bits 15:8.

Pass 2 writes the LLR word of every symbol, preamble included, computed
from its pass-2 ``z`` with the burst's modulation. For 8PSK, the
correlations with the eight points are ``r0 = zI``, ``r2 = zQ``,
``r4 = -zI``, ``r6 = -zQ``, ``r1 = (181 (zI + zQ)) >>> 8``,
``r3 = (181 (zQ - zI)) >>> 8``, ``r5 = -r1`` and ``r7 = -r3``. For each
bit ``b``, ``lam_b`` is the largest ``r_k`` over the points whose label has
``b`` at 0, less the largest over those with ``b`` at 1. For QPSK,
``lam_0 = (362 zI) >>> 8``, ``lam_1 = (362 zQ) >>> 8`` and ``lam_2 = 0``.
Each LLR is ``L_b = sym_5(lam_b >>> LLR_SHIFT)``, positive for a 0 bit.
The LLR word is ``L_0`` in bits 4:0, ``L_1`` in bits 9:5, ``L_2`` in bits
14:10 and 0 in bit 15.

Start of each pass
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - forward, pass 1
     - backward, pass 1
   * - ``phase_0``
     - ``theta0 + (f0 >>> 1)``
     - ``theta0 - (f0 >>> 1)``
   * - ``integ_0``
     - ``f0``
     - ``-f0``
   * - ``tacc_0``
     - ``tau0 << 8``
     - ``tau0 << 8``
   * - ``tint_0``
     - 0
     - 0

The backward ``integ_0`` (``-f0``) wraps to 20 bits. Pass 2 starts the same
way, except that ``integ_0`` is ``f1`` forward and ``-f1`` backward, and ``tint_0`` is ``t1`` forward and ``-t1`` backward.
``f1 = (integF - integB) >>> 1``, with the difference taken in 21 bits,
and ``t1 = (tintF - tintB) >>> 1``, where
``integF``, ``integB``, ``tintF`` and ``tintB`` are the integrators of the
last symbol (``j = L/2 - 1``) of each direction in pass 1.

The gains ``CKP``, ``CKI``, ``TKP``, ``TKI`` and ``LLR_SHIFT`` travel with
each burst's descriptor (see :doc:`interface`), so a burst uses one set of
gains in both passes.

Channel datapath
----------------

``demod_datapath`` holds the interpolator, the loops and the demapper, and
``pass_sequencer`` feeds it. They meet at these signals, all on
``clk_core``:

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``pass_start``, ``pass``
     - to datapath
     - one-cycle start of a pass, and the pass (0 for pass 1, 1 for
       pass 2); the start state, modulation and gains are held from
       ``pass_start`` to the pass's last result
   * - ``win_valid``, ``win_dir``, ``win_data[47:0]``
     - to datapath
     - pushes one sample word into the window of a direction (0 forward,
       1 backward), in processing order
   * - ``sym_valid``, ``sym_dir``, ``sym_c[9:0]``
     - to datapath
     - issues symbol ``c`` (signed) of a direction
   * - ``soft_rd_valid``, ``soft_rd_dir``, ``soft_rd_c[9:0]``
     - from datapath
     - pass 2 asks for the soft decision of symbol ``c``
   * - ``soft_rd_data[15:0]``
     - to datapath
     - that soft decision, exactly two cycles after the request
   * - ``res_valid``, ``res_dir``, ``res_c[9:0]``, ``res_data[15:0]``
     - from datapath
     - the soft decision (pass 1) or LLR word (pass 2) of symbol ``c``

Each direction's window holds the words ``c - H`` to ``c + H`` around the
symbol being issued, with ``H = 1`` for 4 taps and ``H = 2`` for 6 and 8
taps. Before a direction's first symbol the sequencer pushes its ``2H + 1``
words, the forward direction from ``-H`` up to ``H`` and the backward
direction from ``H - 1`` down to ``-1 - H``. After each symbol it pushes
the next word in processing order (``c + H + 1`` forward, ``c - H - 1``
backward) before that direction's next symbol. A word pushed in one cycle
can be used by a symbol issued in the next. Words outside the burst are
pushed as zero and are not read, except the word at ``c = -H - 1`` with 4
taps. For that word the sequencer reads the burst's first word
(``c = -H``) again and pushes ``{fill(Q), fill(I), 0}``, so that its upper
sample is ``x[-1] = sat_12((9 x[0] - 4 x[1]) >>> 3)``, computed separately
for I and Q from the first word's two samples, and its lower sample
``x[-2]`` is zero. At a timing offset of half a sample the first symbol
peaks half a sample ahead of ``x[0]``, and a zero there took half of its
interpolant away (see :doc:`model`). Symbols issue one a cycle at most,
the directions alternating, forward first.

For each direction, a soft-decision read request and a result write are
never in the same cycle, so one single-port SRAM serves each direction in
pass 2.

Schedule and throughput
-----------------------

A burst of L symbols takes L cycles to load. The estimate is ready at most
48 cycles after the last word. Each pass takes L cycles of symbols plus at
most 32 cycles of window fill and pipeline. The sample SRAMs are free again
when pass 2 ends, so a channel takes a new burst at most ``3L + 112``
cycles after it took the previous one: 1,648 cycles for 512 symbols. The
drain of L/2 transfers overlaps the next burst's load, and pass 1 of the
next burst waits until the drain is done.

The input link takes 512 cycles for a 512-symbol burst, and the steering
adds at most 8 cycles between bursts, so the bank accepts one such burst
every 520 cycles. Four channels then each get a burst every 2,080 cycles,
which leaves about 430 cycles of slack. For bursts of L symbols the
interval between burst starts is at most ``max(L + 8, (3L + 112) / 4)``
cycles: 76 cycles for 64 symbols, and ``L + 8`` from 80 symbols up.

SRAM use
--------

Sample SRAM 0 holds the first half of the burst and feeds the backward
loop, and sample SRAM 1 holds the second half and feeds the forward loop.
Each needs one read a symbol, so every second cycle is free for the window
fill at the centre. Each soft-decision SRAM holds the soft decisions, and
then the LLR words, of one half. In pass 2 each needs one read and one
write a symbol, which uses every cycle. Every SRAM read word is captured in
a register with no logic in front of it, because the read takes up to
5.5 ns of the 7.27 ns period at the slow corner.

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - job
   * - channel
     - ``burst_loader``
     - Takes the descriptor and the words, writes the samples with the
       placement above, and checks ``smp_last`` against the length.
   * - channel
     - ``preamble_estimator``
     - Correlates the preamble while it loads, and gives ``tau0``,
       ``theta0`` and ``f0``.
   * - channel
     - ``farrow_interpolator``
     - Keeps a sample window for each direction and gives one interpolant
       a cycle.
   * - channel
     - ``timing_detector``
     - Mueller and Muller error and the timing loop filter.
   * - channel
     - ``nco_rotator``
     - Sine and cosine table and complex rotator (C1, C2).
   * - channel
     - ``loop_filter``
     - Carrier integrator and phase accumulator (C0).
   * - channel
     - ``soft_demapper``
     - Slicer and phase error (C3), soft decisions, LLRs.
   * - channel
     - ``pass_sequencer``
     - Alternates the directions, walks the addresses, runs both passes
       and starts the drain.
   * - channel
     - ``llr_drain``
     - Reads the LLR words in symbol order, two symbols a transfer.
   * - channel
     - ``bist_collar``
     - Applies the top's BIST operations to the four local SRAMs and
       compares the read data.
   * - top
     - ``burst_steering``
     - Pops descriptors, gives each burst to the next free channel in turn,
       records the channel in the order queue and moves the words.
   * - top
     - ``descriptor_queue``
     - 8-entry asynchronous FIFO from ``hclk`` to ``clk_core``.
   * - top
     - ``llr_merge``
     - Takes whole bursts from the channels in arrival order and writes the
       LLR queue.
   * - top
     - ``llr_queue``
     - 512-word FIFO over the two 256x32 SRAMs, interleaved by address,
       with a one-word write holding register and a small output buffer.
   * - top
     - ``ahb_regs``
     - AHB-Lite slave on ``hclk``. From release 1.2 it refuses narrow and
       unaligned writes.
   * - top
     - ``mbist_ctrl``
     - March C- over all 18 SRAMs in parallel through their BIST ports.
   * - top
     - ``cdc``
     - Reset synchronizers, the configuration handshake and the event and
       status crossings.

SRAMs, clock gates and synchronizers stand behind the wrappers
``sram_256x48``, ``sram_256x16``, ``sram_256x32``, ``clock_gate`` and
``sync_2ff``. A wrapper ties ``A_DLY`` high and the bit masks to all ones,
and connects ``A_BIST_CLK`` to the clock of ``A_CLK``. Each unit's clock
is gated on its busy state. Pin registers, handshake state and the gate
enables stay on the free-running clock, and a gate opens on busy or on an
incoming valid, so that an idle unit still sees its start.

Clock gates
-----------

Inside the units, every register group that loads in few of its clock's
cycles has a clock gate of its own in place of a hold multiplexer. The
gate's enable is exactly the group's load condition, so the group's
flip-flops take their D input at every edge that reaches them, and a stuck
enable changes the function. Where a group loads from more than one source,
the choice stays in logic. Each gate is a ``clock_gate`` on its unit's own
clock (``datapath_clk``, ``estimator_clk`` or ``drain_clk`` behind the unit
gates, ``clk_core`` elsewhere), with its test enable on ``scan_en``, so that
every gate is open while the chains shift. The gate's clock pin is reached
ahead of the flip-flops it drives, so its enable must arrive earlier than a
data input. Every enable is therefore formed from registers through a few
gates. The carrier loop keeps its four stages, and C0 and C3 lose the hold
multiplexer in front of their registers.

.. list-table::
   :header-rows: 1

   * - unit
     - gate
     - register group
     - bits
     - enable
   * - ``burst_loader``
     - ``u_gate_descriptor``
     - ``length``, ``modulation``, ``gains``, ``final_c``
     - 40
     - descriptor taken
   * - ``burst_loader``
     - ``u_gate_word_c``
     - ``word_c``
     - 10
     - descriptor taken, or a word loaded
   * - ``preamble_estimator``
     - ``u_gate_on_time_correlators``
     - ``c0``, ``late_acc``
     - 76
     - ``start`` or ``take_on_time``
   * - ``preamble_estimator``
     - ``u_gate_after_centre_correlator``
     - ``cb0``
     - 36
     - ``start`` or ``take_after_centre``
   * - ``preamble_estimator``
     - ``u_gate_early_correlator``
     - ``early_acc``
     - 38
     - ``start`` or ``take_early``
   * - ``preamble_estimator``
     - ``u_gate_f0``
     - ``f0_q``
     - 20
     - CORDIC idle in ``SEQ_ANGLE_A`` or ``SEQ_ANGLE_B``, without ``start``
   * - ``preamble_estimator``
     - ``u_gate_cordic``
     - ``cordic_x``, ``cordic_y``, ``cordic_angle``
     - 60
     - CORDIC load, step, or fold of a negative x, without ``start``
   * - ``preamble_estimator``
     - ``u_gate_magnitude``
     - ``abs_re``, ``abs_im``, ``magnitude``
     - 54
     - ``post_step`` 0 to 3
   * - ``preamble_estimator``
     - ``u_gate_numerator``
     - ``numerator``
     - 20
     - ``post_step`` 2 to 13 and 15
   * - ``preamble_estimator``
     - ``u_gate_denominator``
     - ``denominator``
     - 20
     - ``post_step`` 2 to 4
   * - ``preamble_estimator``
     - ``u_gate_low_bits``
     - ``low_bits``
     - 8
     - ``post_step`` 4 to 13 and 15
   * - ``preamble_estimator``
     - ``u_gate_quotient``
     - ``quotient``
     - 9
     - ``post_step`` 4 and above
   * - ``pass_sequencer``
     - ``u_gate_forward_push_c``
     - ``forward_push_c``
     - 10
     - ``START``, ``FILL_FORWARD`` and the backward slots of ``RUN``
   * - ``pass_sequencer``
     - ``u_gate_backward_push_c``
     - ``backward_push_c``
     - 10
     - ``START``, ``FILL_BACKWARD`` and the forward slots of ``RUN``
   * - ``pass_sequencer``
     - ``u_gate_forward_sym_c``
     - ``forward_sym_c``
     - 10
     - ``START`` and the forward slots of ``RUN``
   * - ``pass_sequencer``
     - ``u_gate_backward_sym_c``
     - ``backward_sym_c``
     - 10
     - ``START`` and the backward slots of ``RUN``
   * - ``farrow_interpolator``
     - ``g_direction[d].u_gate_window``
     - ``window[d]``
     - 144 each
     - a push of direction d
   * - ``loop_filter``
     - ``g_direction[d].u_gate_phase``
     - ``phase[d]``
     - 20 each
     - ``phase_start`` (the cycle after ``pass_start``) or a step of
       direction d, without ``pass_start``
   * - ``loop_filter``
     - ``g_direction[d].u_gate_integ``
     - ``integ[d]``
     - 20 each
     - ``pass_start``, or a step of direction d without ``phase_start``
   * - ``soft_demapper``
     - ``g_direction[d].g_parity[p].u_gate_phase_error``
     - ``phase_error[d][p]``
     - 12 each
     - ``pass_start``, or a slice of direction d and symbol parity p
   * - ``timing_detector``
     - ``g_loop[d].u_gate_timing_loop``
     - ``tacc[d]``, ``tint[d]``
     - 38 each
     - ``pass_start``, or an update of direction d
   * - ``timing_detector``
     - ``g_loop[d].u_gate_last_tint``
     - ``last_tint[d]``
     - 21 each
     - an update of direction d, without ``pass_start``
   * - ``timing_detector``
     - ``g_previous[d].u_gate_previous``
     - ``previous_z[d]``, ``previous_point[d]``
     - 31 each
     - a detection of direction d
   * - ``timing_detector``
     - ``g_error_direction[d].g_error_slot[n].u_gate_timing_error``
     - ``timing_error[d][n]``
     - 12 each
     - ``pass_start``, or a store of direction d in slot n
   * - ``llr_drain``
     - ``u_gate_even_word``
     - ``even_word``
     - 16
     - an even read word arrives
   * - ``llr_drain``
     - ``u_gate_bounds``
     - ``end_c``, ``last_c``, ``odd_start``
     - 21
     - ``start`` in ``IDLE``
   * - ``llr_drain``
     - ``u_gate_commit_c``
     - ``commit_c``
     - 10
     - ``start`` in ``IDLE``, or a pair sent

Every gate in the estimator's division and magnitude steps also needs
``post_busy``. The 51 gates cover 1,266 flip-flops of the RTL. A few groups
keep their multiplexer. The three port skid buffers keep their valid and
ready flags on ``clk_core`` and gate their data words on the load
conditions (``skid_buffer`` with ``GATE_OUTPUT`` 1), so an incoming valid
always reaches its flag. The drain's ``issue_c`` loads in almost
every cycle of a drain, and the sequencer's ``results_left`` in half the
cycles. State registers and single bits are too small for a gate of their
own.

Clock gates of the top
~~~~~~~~~~~~~~~~~~~~~~

Besides the BIST march gate and the LLR queue's capture gate, the top
clocks every register group that is loaded in few cycles through a gate of
its own. The gate takes the place of the group's hold multiplexer, and its
enable is exactly the condition under which the group loads, so a gate that
stays open or shut changes what the bank does. Where a group has several
load cases (the spare word or the input word of a skid buffer, the clear or
the increment of a pointer), the choice stays in front of the flip-flops.
Every gate is a ``clock_gate`` on the group's own clock with its scan enable
on ``scan_en``, so shift clocks every chain as before.

.. list-table::
   :header-rows: 1

   * - unit
     - register group (gate)
     - bits
     - clock
     - enable
   * - ``ahb_regs``
     - ``hrdata_q`` (``u_gate_read_data``)
     - 32
     - ``hclk``
     - ``read_access``, a read in its address phase
   * - ``descriptor_queue``
     - ``storage_q`` entry ``e``, 8 gates (``gen_storage[e].u_gate_storage``)
     - 8 x 30
     - ``hclk``
     - ``push && write_pointer_q[2:0] == e``
   * - ``descriptor_queue``
     - ``write_pointer_q``, ``write_gray_q`` (``u_gate_write_pointer``)
     - 8
     - ``hclk``
     - ``!rst_core_n_hclk || push``
   * - ``descriptor_queue``
     - ``read_pointer_q``, ``read_gray_q`` (``u_gate_read_pointer``)
     - 8
     - ``clk_core``
     - ``!pop_hresetn || pop_taken``
   * - ``burst_steering``
     - ``desc_data_q`` (``u_gate_descriptor``)
     - 30
     - ``clk_core``
     - ``gate_q && !in_burst_q``
   * - ``burst_steering``, four lane skid buffers
     - ``out_data`` (``gen_output_gate.u_gate_output``)
     - 4 x 49
     - ``clk_core``
     - ``out_free && (spare_valid || in_fire)``
   * - ``burst_steering``, four lane skid buffers and the sample skid buffer
     - ``spare_data`` (``u_gate_spare``)
     - 4 x 49 and 51
     - ``clk_core``
     - ``in_fire && !out_free``
   * - ``llr_queue``, LLR port skid buffer
     - ``spare_data`` (``u_gate_spare``)
     - 32
     - ``clk_core``
     - ``in_fire && !out_free``
   * - ``llr_merge``
     - ``buffer_q`` entry ``e``, 2 gates (``gen_buffer[e].u_gate_buffer``)
     - 2 x 32
     - ``clk_core``
     - ``buffer_push && buffer_write_q == e``
   * - ``llr_queue``
     - ``buffer_q`` entry ``e``, 4 gates (``gen_buffer[e].u_gate_buffer``)
     - 4 x 32
     - ``clk_core``
     - ``data_valid_q && buffer_write_q == e``
   * - ``mbist_ctrl``
     - ``result_q`` (``u_gate_result``)
     - 18
     - ``clk_core``
     - ``state_q == STATE_LEAVE && state_next == STATE_IDLE``
   * - ``cdc``
     - ``left_count_q``, ``left_gray_q`` (``u_gate_left``)
     - 6
     - ``clk_core``
     - ``!hresetn_core || burst_left``
   * - ``cdc``
     - ``abort_count_q``, ``abort_gray_q`` (``u_gate_abort``)
     - 6
     - ``clk_core``
     - ``!hresetn_core || burst_abort``

Every skid buffer of both levels gates its spare word, and its output
word where ``GATE_OUTPUT`` is 1. The parameter is 0 for the top's sample
and LLR port buffers, whose output registers load in most cycles and keep
the free-running clock, and 1 for the lanes and the partition's three port
buffers. The valid and ready flags stay on the free-running clock.
``result_q`` has its gate on ``clk_core`` and not
behind the march gate, because ``busy_q`` is 1 in ``STATE_LEAVE``.

The 31 gates clock 1,015 of the top's 1,747 flip-flops. Most enables come
from registers of the gate's own domain, and the others follow ports, as
the multiplexers' selects did. The read data gate opens on the AHB address
phase, and the descriptor entries and the write pointer on a push, which
is decided in the wait cycle from ``LENGTH`` on ``ahb_hwdata``. Both
arrive 8 ns after ``hclk`` and leave about 11 ns of the 20 ns period. The spare entries of the sample and LLR port skid buffers
follow ``smp_valid`` and ``llr_ready``, with 3.3 and 3.6 ns budgets in the
7.27 ns period. Gating keeps the capture edges of the crossings: the
descriptor words, the Gray pointers and counters and the BIST result are
written and read at the same edges as with the multiplexers.

These groups keep their multiplexers:

* groups loaded in most cycles while bursts stream: the sample skid
  buffer's output and the staged word in ``burst_steering`` (every cycle),
  and in ``llr_queue`` the write holding register, both pointers and the
  port skid buffer's output, which drives ``llr_data`` (every second cycle
  at the full LLR rate);
* ``GAINS``, ``BIST_STATUS.DONE`` and ``BIST_FAIL`` in ``ahb_regs``, which
  ``hresetn`` alone clears. In simulation ``hresetn`` can be low from time
  0 without a falling edge, and a register behind a shut gate then keeps
  its start value. Opening the gate on ``hresetn`` would make the raw reset
  a data input, which its crossing rule does not allow. ``hrdata_q`` is
  cleared by ``hresetn`` too, but ``ahb_hrdata`` counts only in the data
  phase of a read, which loads it;
* groups of four bits or fewer, among them the configuration request
  (``cdc``), the merge's order pointers and ``IRQ_ENABLE``.

``BURST_COUNT`` and ``ABORT_COUNT`` add the event count in every cycle and
have no hold multiplexer, so a gate in front of them would save power
without being part of the function.

With the gates, ``make synth-bdm_bank`` gives 4,513 cells of the top's own
(111,044 um2) against 6,409 (126,737 um2) on release 1.0's RTL, with the
same 1,747 registers. In the peak window of the workload the top's own
power at typ_1p20V_25C falls from 16.16 to 12.49 mW (sign-off ``power``
check on each routed top, partitions not counted): sequential cells from
9.13 to 6.63 mW and the clock network from 3.55 to 2.36 mW.

Memory BIST
-----------

A BIST start closes the burst intake and waits until every channel, the
order queue and the LLR queue are empty. ``mbist_ctrl`` then runs March C-
(up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) over all 18
SRAMs at once through their BIST ports, with all-zero and all-one words.
``A_MEN`` and ``A_BIST_MEN`` are 0 for at least one cycle on each side of
every change of ``A_BIST_EN``, counted at each SRAM. Each channel's
``bist_collar`` compares its read data and keeps a sticky fail bit for each
SRAM. The intake reopens when the run ends, and the result stands in
``BIST_STATUS`` and ``BIST_FAIL``.

Scan and test
-------------

Every flip-flop is a scan flip-flop. A partition has 2 chains. The top has
2 ``clk_core`` chains and 1 ``hclk`` chain of its own, and passes the 8
partition chains to its ports, 11 in all (``scan_in[10:0]``,
``scan_out[10:0]``): partition ``k`` uses bits ``2k`` and ``2k+1``, and the
top's own chains bits 8 to 10. No chain ends on the first stage of a
synchronizer. Clock gates are ``sg13g2_slgcp_1`` with their scan enable on
``scan_en``.

Power
-----

Peak power is the power of the workload run's steady state: back-to-back
512-symbol 8PSK bursts at the full input rate with ``llr_ready`` held
high, over a window of whole burst intervals in which all four channels
hold bursts and LLRs stream. The channels fill one by one at the start of
the run and drain at its end, so the mean over the whole run is lower
(98.67 mW against 131.04 mW for the bank on layout 10a). The workload prints
the steady state's bounds as ``FIGURE peak_from_ns`` and ``FIGURE
peak_to_ns``. It starts at the first burst accepted, from the fourth on,
once LLRs have left the port, and ends at the last burst accepted, 7
intervals of 512 cycles later (15,321 to 41,377 ns).

Peak power is measured over four burst intervals (2,048 cycles) from
``peak_from_ns``, which is 15,321 to 30,210 ns. A channel's schedule
repeats every four intervals, so over this window each channel passes
through the load, both passes and its idle phase once, and the partition's
own run of ``u_ch0`` gives the mean of every copy. The bank counts each
partition at that figure, which is a channel's mean only over whole
rotations, although the four staggered channels together pass through
every phase in each interval. Both levels'
sign-off power analysis is limited to this window (``[power] from_ns`` and
``to_ns``). Release 1.0 was signed off on the 7-interval window, which
weighted ``u_ch0``'s load and pass phases 2/7 and its idle phase 1/7.

The static IR drop limit of 2% of the supply applies at 1.25 times peak
power, so the drop at peak power may be at most 2% / 1.25 = 1.6%. Because
the drops of the two levels add, the limit is shared as 0.5% inside a
partition and 1.1% at the top.

For electromigration every supply wire and via may carry at most
0.7 x 0.6 = 0.42 of its DC current limit in the technology LEF at peak
power. The 0.6 accounts for 15 years at a 110 C junction.

Each rail enters only through five TopMetal2 pins, three on the north edge
and two on the south edge, fed from the chip ring. The top's sign-off
analysis treats each partition as current drawn at its TopMetal1 pins, and
each partition's analysis sees only its own current. Neither sees current
that passes between two TopMetal2 straps through a partition's TopMetal1
straps, so a flat IR and EM run of the top with all four partition grids,
fed only at the ten supply pins, must also hold every segment to 42% of its
limit and the total drop to 1.6%. ``make flat-ir-em`` makes that run.
``doc/power.rst`` derives these limits and gives the IR and EM reports.

Size and interpolator length
----------------------------

The plan estimated 17,000 cells for a partition and 12,000 for the top's
own logic. The first synthesis of the partition with 6 taps gave 35,339
cells (460,825 um2 of cells, 35,235 cells after the floorplan step in run
01, ``runs/01_partition_6tap.rst``), of which the datapath alone took about
26,000, so ``INTERP_TAPS`` is set to 4, the smallest length that the
requirements accept. The counts below are those of the netlists of
``make synth-bdm_channel`` and ``make synth-bdm_bank`` on the current RTL
at the slow corner, the top's with the routed channel's timing view, as
the sign-off command's ``size`` check counts them in the whole sign-off
runs of layout 11c. Macros are not counted.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - cells without buffers and ties
     - registers
     - cell area (um2)
   * - ``bdm_channel``, 4 taps
     - 29,747
     - 28,952
     - 3,008
     - 399,220
   * - ``bdm_bank``, own logic
     - 6,409
     - 5,905
     - 1,747
     - 126,737

The partition is still 1.75 times the first estimate with the parameter
at its lowest, so the bank places about 125,400 cells against the 80,000
of the estimate. No function was cut to reach the estimate. Both levels
stay within the locked cell ceilings (34,000 and 24,000). The counts
include the start fill of the 4-tap window (663 cells), which removed the
model's error floor at 8PSK 20 dB (:doc:`model`). The plan's corrected
counts (29,100 and 6,400) were taken before it.

The partition outline follows from the routed cell area as
``(routed cell area + SRAM area) / 0.52``, where 52% is the routed
utilization. The routed area is that of a routed partition, with its scan
flip-flops, ties, clock tree, repair and hold cells, because an allowance
added to the synthesized area came out far from the result. The derived
outline and the die are given in :doc:`floorplan`.

RTL freeze
----------

The RTL is frozen at the counts above, with the partition outline of
2,560.32 by 510.30 um and the die of 3,373.44 by 2,249.10 um derived from
them. The routed partition fills 52.41% of its core (``make
floorplan-final-bdm_channel``, layout 11c). A later change of the RTL
needs a reason from a sign-off report, a review finding or a failing test,
and is recorded with that reason in ``runs/`` or in :doc:`design_review`.
The start fill was such a change: the model's performance check failed
(design review U3, ``runs/11_outline_peak_power.rst``).

Release 1.1 changes the RTL for peak power, with the function and every
port's behaviour cycle for cycle as before: the register clock gates of
the section on clock gates and one skid buffer module for both levels
(design review V2 to V5, ``runs/16_clock_gates.rst``). The partition's
synthesized netlist falls to 26,413 cells (372,142 um2 of standard cells)
and the top's own to 4,511, with the same 3,008 and 1,747 flip-flops. The
partition keeps its 133 rows and is 2,496.96 by 510.30 um, which it fills
to 52.05% in layout 16 and 51.99% in layout 17. The die stays 3,373.44 by
2,249.10 um.

Release 1.2 makes one change of function, as a metal-only ECO. Its base
layout is a layout of the release 1.1 RTL with clusters of spare cells,
and the change is wired onto those spares. The AHB-Lite registers refuse
a write that is not a word write (``ahb_hsize`` other than 3'b010, or
``ahb_haddr[1:0]`` other than 0) with the two-cycle ERROR, because the
lanes outside a narrow write carry no defined data and release 1.1 wrote
them into ``GAINS``, ``IRQ_STATUS`` and the descriptor queue. The
behaviour at the ports is given in :doc:`interface` (transfer size and
back-to-back accesses).

In ``ahb_regs`` the refusal joins the existing address-phase decision
(``error_now``), whose response registers already hold the ERROR and which
already sets ``PUSH_ERROR`` for a refused push. Every write decode
register is gated by that decision, so a refused write loads nothing. The
change needs no new flip-flop and maps onto a few spare gates.
``bdm_bank`` connects its ``ahb_hsize`` pin to ``ahb_regs``. Like the
other address-phase inputs, ``ahb_hsize`` and ``ahb_haddr[1:0]`` have the
8 ns AHB-Lite input budget (design review W1 to W4).
