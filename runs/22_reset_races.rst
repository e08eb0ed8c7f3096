Release 1.3: two reset races at the top, and the top laid out again
===================================================================

Two faults in the top's RTL let one domain act on crossing state in the
cycle in which the other domain's reset had cleared it. Both were mended
in the RTL, the refusal of narrow writes that release 1.2 wired on spare
cells was taken into the RTL with them, and the top was laid out again
from ``rtl/`` on release 1.2's base partition. Everything below ran at 4
threads in one build folder with the layout scripts of commit af49ace.
The partition's DEF carries SHA-256 ``f9597448``, the same as release
1.2's base, and the top's ``9db5f037``.

hresetn as a burst starts
-------------------------

Steering decided a start from ``admit_q``, which registers the queue
count a cycle late, and read the queue head into ``desc_data_q`` on
``first_q``, an edge after the first word. The queue's read pointer and
seen write pointer cleared at the first ``clk_core`` edge after the
asynchronous fall of ``hresetn_core``, and ``storage_q`` is never
cleared, so the head then showed entry 0. A gate opened on the old count
took the burst's first word up to about 20 ns after ``hresetn`` fell and
framed it with entry 0's descriptor. With a different length the good
burst was aborted; with the same length it sent wrong LLRs and no error.

Steering now registers ``hresetn_core`` (``hresetn_q``) and starts no
burst once that register is low. ``desc_data_q`` follows the head while
the gate waits for a first word, so it holds the head of the first word's
own cycle. The queue's read pointer clears on a copy of steering's
register, one edge later, so a first word on a gate opened before steering
saw the reset still finds its own descriptor at the head. The seen write
pointer still clears at once, ahead of any Gray pointer that ``hresetn``
cleared mid-word.

rst_core_n as a BIST run ends
-----------------------------

``mbist_ctrl`` cleared ``result_q`` asynchronously with the east column's
reset, while ``ahb_regs`` still took a done event that had crossed
before the reset, at the ``hclk`` edge where ``rst_core_n_hclk`` cleared
the event registers. ``BIST_FAIL`` took the cleared result, and a failing
SRAM read as a pass. ``result_q`` now has no reset, and ``done_accept``
also needs ``!core_in_reset``.

The other crossings were read for the same pattern. The event counters
and the Gray pointers reach the other domain only through synchronizers,
whose outputs lag the asynchronous clear by two edges, and the clear of
the reading side comes first. The configuration handshake can take
``CTRL`` or ``BIST_CTRL`` as ``hresetn`` clears it, but it then takes
their reset values, which the core side's own clear loads one edge
later, so the outcome is that of the reset.

Benches
-------

``tb/reset_race_tb.sv`` sweeps ``hresetn`` across a burst's start in
steps of a sixth of a ``clk_core`` cycle at four ``hclk`` phases, and
``tb/bist_reset_tb.sv`` sweeps ``rst_core_n`` in 2.5 ns steps across the
end of a BIST run with one SRAM read bit held (``doc/testbench.rst``).
The earlier logic is restored by the patches in ``tests/cases``, which
the sign-off ``faults`` check applies.

.. list-table::
   :header-rows: 1

   * - run
     - earlier logic
     - release 1.3 RTL
     - final netlists
   * - ``make reset-race-bench``, 296 trials
     - ``BENCH FAIL``, 144 trials failed, 360 errors
     - ``BENCH PASS``: per setting 48 taken before ``hresetn``, 48 after with their own descriptor, 48 waited
     - ``BENCH PASS``, the same counts (``make reset-race-bench-netlist``)
   * - ``make bist-reset-bench``, 57 placements
     - ``BENCH FAIL``, 8 placements from -17.5 to 0 ns read ``BIST_STATUS`` 0x2 and ``BIST_FAIL`` 0
     - ``BENCH PASS``, 41 abandoned, 16 done with ``BIST_FAIL`` 0x00010000
     - not run: the fault is planted in a copy of the RTL
   * - ``make narrow-bench``
     - ``BENCH FAIL`` (release 1.1's register logic)
     - ``BENCH PASS``
     - ``BENCH PASS`` (``make narrow-bench-netlist``)

The locked bench's ten runs pass on the new RTL in the simulator and in
the sign-off ``bench`` check.

Layout and sign-off
-------------------

The first whole run of the top was stopped in its DRC, because its
``faults`` check had failed: each earlier-logic patch must say in its
first lines that it is a deliberate test bug. With those lines the check
passed 3 of 3 in an ``--only faults`` run, and the whole run was started
again.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 ECO top
     - release 1.3 top
   * - synthesized cells of the top
     - 4,501
     - 4,492
   * - top setup, hold (sign-off)
     - +0.520, +0.074 ns
     - +0.500, +0.083 ns
   * - flat setup (slow), hold (fast)
     - +0.171, +0.065 ns (flow's extraction of the top)
     - +0.171, +0.065 ns
   * - flat clock skew over every register, slow and fast
     - 0.985, 0.415 ns (flow's extraction of the top)
     - 0.332, 0.198 ns
   * - bank power in the peak window
     - 103.48 mW
     - 103.47 mW (limit 104.02)
   * - worst supply segment: partition, top, flat
     - 8.16%, not run, 19.30%
     - 8.16%, 17.99%, 19.24%
   * - flat IR drop, VDD and VSS
     - 0.775%, 0.784%
     - 0.774%, 0.787%
   * - scan
     - 11 chains
     - 11 chains, 13,894 flip-flops, longest 1,518

The flat skew of 1.060 ns in release 1.2's base came from one LLR-queue
SRAM clock tap on a drive-1 leaf far from the SRAM. The new placement of
the top no longer has it, and the skew is 0.332 ns, below release 1.1's
0.419 ns. The top's worst setup path now runs from the ``smp_valid`` pin into the
sample skid buffer (+0.500 ns), and the steering descriptor register,
worst in releases 1.1 and 1.2, is no longer among the worst paths.

Both whole runs used ``--record``. The partition's, on its unchanged
layout, gave SIGNOFF PASS with 29 passed and the figures of release 1.2's
base (setup +0.465, hold +0.048 ns, 22.754 mW). The top's gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6624 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       3 of 3 items passed, 82 s
   figures: ... synth_cells=4492 ... power_mw=103.47 period_ns=7.27 setup_slack_ns=0.49953 hold_slack_ns=0.083417 ...
   SIGNOFF PASS bdm_bank: 31 passed; not applicable: frozen, rebuilt, record

Its DRC took twice as long as release 1.2's base top (3,171 s), almost
all of it in the latch-up pair LU.c and LU.c1 of the kit's extra rules,
which ran on one core for 100 minutes. The top's drop is 0.615% on VDD
and 0.632% on VSS, the IR split 0.654% in all (``make ir-split``).

The partition's release run (``signoff run signoff/bdm_channel.toml
--release``) on the same build gave SIGNOFF PASS, 30 passed, ``record``
19 of 19. Not run on this release: ``make signoff`` from a clean
checkout, and the top's release run. The BIST reset bench runs at one ``hclk``
phase and on the RTL only.
