Release 1.4: hresetn shorter than a clk_core cycle
==================================================

Release 1.3's mend of the burst-start race held for an ``hresetn`` that
lasts a ``clk_core`` cycle or more. A shorter pulse opened ``smp_ready``
on a count that was not there, and the burst that took it was framed by a
used descriptor. The read pointer's clear was moved one edge earlier in
the RTL, the reset race bench gained trials with short pulses, and the top
was laid out again from ``rtl/`` on the unchanged partition. Everything
below ran at 4 threads.

Cause
-----

Call the ``clk_core`` rising edges after ``hresetn`` falls c1, c2 and so
on. When no edge falls inside the pulse, the synchronized reset
``hresetn_core`` is low at c1 and c2 only. In release 1.3 the seen write
pointer cleared on c1 and c2, steering's ``hresetn_q`` was low after c1
and c2, and the read pointer cleared on a copy of ``hresetn_q`` from c3
on. The count (seen write pointer less read pointer) therefore read 16
less the old read pointer after c1 and c2, ``admit_q`` held it after c2
and c3, and the start guard ``hresetn_q`` was high again after c3. The
gate opened on c4, and the next first word took entry 0's old descriptor.
With the head in entry 1 and D0 in entry 0, a 128-symbol burst was
aborted against 94 symbols; with equal lengths its LLRs would have left
with the other burst's modulation and gains. With nothing queued a word
was taken with no descriptor pushed. ``hclk`` could also sample the old
read pointer, first at 20 ns after the release, when c3 came later than
that: ``STATUS`` then showed a full queue of 14 or 15.

Every clear and start decision that follows ``hresetn_core`` was checked
against a low time of two edges:

.. list-table::
   :header-rows: 1

   * - logic
     - clears or decides on
     - with a low time of two edges
   * - seen write pointer (``descriptor_queue``)
     - ``hresetn_core``, c1 and c2
     - holds: the synchronizer holds values sampled before the reset up
       to c2, and the value taken on c3 was sampled on c1, after
       ``hresetn`` cleared the write pointer
   * - read pointer (``descriptor_queue``)
     - release 1.3: a copy of ``hresetn_q``, from c3
     - fails: the count is wrong after c1 and c2
   * - start decision (``burst_steering``)
     - ``hresetn_q``, low after c1 and c2
     - fails with the read pointer above, holds with the mend
   * - configuration handshake, core side (``cdc``)
     - ``hresetn_core``, c1 and c2
     - holds: the request synchronizer holds the old request up to c1,
       and ``request_seen_q`` takes the cleared request on c3
   * - event counters and BIST done toggle (``cdc``)
     - ``hresetn_core``, c1 and c2
     - holds: cleared before the first ``hclk`` sample, 20 ns after the
       release
   * - ``hclk`` side on ``rst_core_n_hclk`` (``cdc``, ``descriptor_queue``)
     - two ``hclk`` edges
     - holds: the core side is held in reset for at least three edges,
       and the synchronized pointers and acknowledge take cleared values
       from the third ``hclk`` edge

Mend
----

The read pointer now clears on steering's ``hresetn_q`` itself, from c2,
and the register ``pop_hresetn_q`` is gone. ``desc_data_q`` takes the
head before c2's clear, so a first word on a gate opened before steering
saw the reset (taken on c1 or c2) still gets its own descriptor. The count
is whole after c2, ``admit_q`` holds it after c3, and ``hresetn_q``, low
after c1 and c2, blocks the starts decided on c2 and c3, so the first
start that can be decided reads the cleared count. The read pointer is
clear at most 14.54 ns after ``hresetn`` falls, before ``hclk`` first
samples it. The specification's reset paragraph, the interface and the
integration notes now state the two-edge low time and that the outcomes
hold for a reset of any length.

Bench
-----

``tb/reset_race_tb.sv`` gained two parts (``doc/testbench.rst``): pulses
across single ``hclk`` edges around A's first word, with no ``clk_core``
edge inside, at eight ``hclk`` phases, six stretches and two leads, with
``STATUS`` reads and a push right after the release, and pulses with
nothing queued and the read position at entry 2. Counts per setting,
``make reset-race-bench``:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.3 logic (``short_hresetn_without_mend.patch``)
     - release 1.4 RTL
     - release 1.4 final netlists
   * - first part, 148 trials
     - 0 failed
     - 0 failed
     - 0 failed
   * - short pulses, 262 trials
     - 122 failed: A taken 29.1 to 35.7 ns after the release with D0's descriptor, or ``STATUS`` 0x1E0A, 0x1F02 or 0x1F0A
     - 0 failed: 114 taken before ``hresetn`` fell, 66 on the first two edges after it with their own descriptor, 82 waited
     - the same counts
   * - nothing queued, 64 trials
     - 64 failed
     - 0 failed, 64 waited
     - the same counts
   * - result, 948 trials
     - ``BENCH FAIL``, 1,222 errors
     - ``BENCH PASS``, 37 to 49 s
     - ``BENCH PASS`` (``make reset-race-bench-netlist``), 82 s

The older logic of ``hresetn_start_without_mend.patch`` also fails the
new part (100 of 262 short-pulse trials in each setting, 928 errors in
all). Both patches are sign-off faults. Sign-off runs the bench as an
extra bench with ``+stride=4`` (380 trials), so that its repeats for the
mutants stay short.

Layout and sign-off
-------------------

The partition is release 1.2's base, rebuilt from its scripts with the
same DEF (SHA-256 ``f9597448``). The top was laid out again from ``rtl/``
with release 1.3's scripts. Its DEF carries SHA-256 ``766132e6`` in the
working build and in the clean build below.

``make signoff SIGNOFF_FLAGS=--record`` was run once on a clean clone of
commit b1d2cc4, with an empty build folder and the locked limits beside
it, at 4 threads for the layout steps. It built both levels from
synthesis to GDS, ran the whole sign-off of the partition and then of the
top, wrote the top's views, ran the clock rule checks, every own check,
the own benches, the power reports and the hand-off views with their
read-back, and exited 0 after 145 min.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3887 s
   SIGNOFF PASS bdm_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 4160 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       4 of 4 items passed, 92 s
   figures: ... synth_cells=4506 ... power_mw=103.26 period_ns=7.27 setup_slack_ns=0.91247 hold_slack_ns=0.074126 ...
   SIGNOFF PASS bdm_bank: 31 passed; not applicable: frozen, rebuilt, record
   all floorplan checks passed                                   (both levels)
   clock rule: PASS                                              (both levels)
   EM PASS bdm_channel: worst 8.16% of the LEF limit in 343610 segments (allowed 42%)
   EM PASS bdm_bank: worst 17.98% of the LEF limit in 249175 segments (allowed 42%)
   IR SPLIT PASS: partition 0.022%, top 0.628%, sum 0.650%
   SCAN PASS 11 chains, 13893 flops, longest 1518
   BIST_STATUS read 00000002 (BUSY 0, DONE 1, FAIL 0)            (both final netlists)
   flat bdm_bank func slow: PASS setup 0.171 ns, hold 0.193 ns
   flat bdm_bank func fast: PASS setup 4.218 ns, hold 0.065 ns
   flat ir: VDD worst drop 9.28 mV (0.773%) ... limit 1.60%, over 133664 pins: pass
   flat ir: VSS worst drop 9.39 mV (0.783%) ... limit 1.60%, over 133646 pins: pass
   EM PASS bdm_bank-flat: worst 19.22% of the LEF limit in 431562 segments (allowed 42%)
   XCHECK PASS
   reset-race-bench: PASS / reset-race-bench-netlist: PASS / bist-reset-bench: PASS
   narrow-bench: PASS / narrow-bench-netlist: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 top
     - release 1.4 top
   * - synthesized cells of the top (sign-off ``size``)
     - 4,492
     - 4,506
   * - scan flip-flops
     - 13,894
     - 13,893
   * - top setup, hold (sign-off)
     - +0.500, +0.083 ns
     - +0.912, +0.074 ns
   * - flat setup (slow), hold (fast), sign-off extraction
     - +0.171, +0.065 ns
     - +0.171, +0.065 ns
   * - flat clock skew over every register, slow and fast
     - 0.332, 0.198 ns
     - 0.433, 0.190 ns
   * - bank power, top's own cells, in the peak window
     - 103.47, 12.454 mW
     - 103.26, 12.25 mW (limit 104.02)
   * - top drop, VDD and VSS
     - 0.615%, 0.632%
     - 0.601%, 0.628%
   * - DRC time of the top's whole run
     - 6,624 s
     - 4,160 s

The top's worst setup path now runs from steering's ``desc_data_q`` to
``u_ch1``'s ``desc_data`` pins (+0.912 ns). The path from the
``smp_valid`` pin into the sample skid buffer, worst in release 1.3, is
no longer among the worst. The flat figures of the working build, on the
flow's own extraction of the top, were setup +0.225 and hold +0.064 ns
with a skew of 0.411 and 0.162 ns. The mutants at the top are 27 of 30
and 18 of 20, as in release 1.3. The worst carrier loop stage of the
partition is C3 at +0.254 ns after detailed placement.

The top's LEF view from the same run equals release 1.0's, built again
from commit 1ee97c7 (``make lef-compare-bdm_bank``: size 3373.44 by
2249.1 um, 210 pins, 7 obstruction shapes, equal).

The top's release run (``signoff run signoff/bdm_bank.toml --release``)
on the same build, in its own output folder, gave SIGNOFF PASS, 32
passed, ``record`` 20 of 20, mutants 27 of 30 and 18 of 20, DRC with the
extra rules in 4,008 s, in 68 min.

Not run on this release: the partition's release run (its layout is the
one whose release run passed at release 1.3). The BIST reset bench runs
at one ``hclk`` phase and on the RTL only.
