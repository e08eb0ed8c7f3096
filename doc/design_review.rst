Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it and worked only from the requirements and the plan. Each finding
below gives the failing case, its severity, the change made to the plan and
the run that covers it. Findings R1 to R12 come from the first review and
S1 to S6 from a second reading of the plan. A run named in the last column
is a run of the testbench (``tb/bdm_bank_tb.sv``, see :doc:`testbench`) or
of the flow. Its present result is in the README's table and in
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - ``hresetn`` alone resets the descriptor queue's write pointer while
       the core side still holds the old one, so steering frames bursts
       with descriptors that were never pushed. ``rst_core_n`` alone
       replays served descriptors.
     - Each reset is synchronized into the other domain, and both sides of
       every crossing are cleared on either reset. Pushes and
       configuration writes get ERROR while the core is in reset.
     - runs ``reset_core`` and ``reset_ahb``
   * - R2
     - high
     - With ``hresetn`` through a synchronizer, a write in the first
       address phase after the release completes with OKAY and is lost.
     - ``hresetn`` is used directly in the ``hclk`` domain and its release
       is timed by an input delay on ``hclk``.
     - run ``reset_ahb`` (write and read in the first cycle); recovery and
       removal timing on ``hresetn``
   * - R3
     - medium
     - In mode ``shift`` the reset synchronizers sit in the chains, and a
       shifted 0 resets every flip-flop behind them.
     - A ``test_mode`` mux selects the raw reset pin after each
       synchronizer and each reset register of the top. The partitions
       have no reset register of their own (T1).
     - scan shift simulation through every chain (with the first full
       pass)
   * - R4
     - medium
     - A BIST start during traffic changes ``A_BIST_EN`` while ``A_MEN``
       is 1 and overwrites live SRAM contents.
     - A start closes the intake and waits until every channel and the LLR
       queue are empty. ``A_MEN`` and ``A_BIST_MEN`` are 0 for a cycle on
       each side of every ``A_BIST_EN`` change, checked by an assertion in
       every SRAM wrapper.
     - run ``bist``; the BIST run on the final netlist
   * - R5
     - low
     - ``rst_core_n`` and ``hresetn`` have no budget, so recovery at the
       synchronizer is unconstrained.
     - ``rst_core_n`` has a bounded maximum delay to its synchronizer and
       ``hresetn`` an input delay on ``hclk``.
     - ``signoff run --early`` on both levels in CI
   * - R6
     - low
     - Writer and reader of the LLR queue address the same SRAM in one
       cycle.
     - A one-word write holding register, reads first.
     - run ``backpressure``, with an assertion in the LLR queue that no
       SRAM gets two accesses in a cycle
   * - R7
     - high
     - Pin registers on every top input leave ``ahb_hreadyout`` unable to
       tell a read from an IDLE, and a registered ``llr_ready`` halves the
       LLR rate.
     - Two-entry skid buffers on every valid and ready pair. The AHB
       address phase is decoded into the registered data-phase outputs.
     - runs ``ahb`` and ``backpressure``; port budgets in timing
   * - R8
     - low
     - An idle loader's gated clock never sees the descriptor, so the
       channel never starts.
     - Pin registers, handshake state and gate enables use the free clock.
       A gate opens on busy or on an incoming valid.
     - run ``idle_abort``; gate-level runs
   * - R9
     - low
     - 64-symbol bursts at the full rate arrive every 72 cycles, while a
       channel needs about 304.
     - The 8-cycle gap holds from 80 symbols up, and below that the
       interval is ``(3L + 112) / 4`` cycles.
     - run ``short``
   * - R10
     - medium
     - Stage C3 with the 8PSK slice, phase error, gain shift and
       integrator add needs about 6.8 ns against 5.9 ns.
     - C3 ends at the registered phase error, C0 does the filter update
       and the phase accumulate as carry-save sums, and the gains are
       shifts.
     - placed timing at the slow corner with each stage's worst path in
       the run record
   * - R11
     - medium
     - The planned outline reaches 52% before any clock tree, repair or
       hold cell.
     - The outline allows 15% growth of the cell area and is derived again
       from the first synthesis.
     - the floorplan check on the placed and the routed partition
   * - R12
     - medium
     - SRAM input hold of 0.85 to 1.1 ns at the slow corner needs about
       320 delay cells a partition.
     - The SRAM clock pins are fed about 0.5 ns ahead of their registers.
       Delay cells close the rest.
     - hold at both corners after the clock tree, with the count of hold
       cells at SRAM pins in the run record
   * - S1
     - high
     - Two back-to-back pushes into a queue of 7: the second push's
       response is decided from a full flag that does not yet count the
       first, so it gets OKAY and is lost. A read right after a write to
       the same register returns the old value.
     - A push in its data phase counts as queued. A read in the data phase
       of a write to the same register returns the written value.
     - run ``ahb``
   * - S2
     - high
     - Current that passes between TopMetal2 straps through a partition's
       TopMetal1 straps is in neither level's IR or EM analysis.
     - A flat IR and EM run of the top with all four partition grids,
       fed only at the five taps a rail, holds every segment to 42% of its
       limit and the total drop to 1.6%.
     - ``make flat-ir-em`` (at peak power on layout 11c, see U1 and the
       README)
   * - S3
     - high
     - One domain's asynchronous reset clears crossing logic that the
       running domain samples at an arbitrary time, so steering can see a
       descriptor that the order queue never records.
     - In the running domain the crossing logic is cleared synchronously
       from the synchronized foreign reset, and incoming pointers pass one
       more stage than that reset.
     - runs ``reset_core`` and ``reset_ahb``; the sign-off crossing check
   * - S4
     - high
     - A burst whose ``smp_last`` disagrees with its descriptor leaves
       steering and the loader with different ends, which hangs the bank or
       misframes every later burst.
     - ``smp_last`` ends the burst in both. A mismatch aborts the burst,
       which sends one abort transfer in order, so the merge frees its
       order entry.
     - run ``idle_abort`` (early and late ``smp_last``)
   * - S5
     - medium
     - Loop gains in the core are lost on a core reset while the AHB side
       still reads them back, and a gain write during a burst acts in an
       unpredictable cycle.
     - The gains are taken with each descriptor at its push and held by
       the channel for both passes of that burst.
     - runs ``mixed`` (gains per burst) and ``reset_core``
   * - S6
     - high
     - While the top's chains shift, the reset pipeline register ahead of
       each partition carries scan data and clears the partitions' chains.
     - A ``test_mode`` mux between that register and each partition's
       ``rst_core_n`` pin selects the raw reset pin.
     - scan shift simulation of the assembled top netlist (with the first
       full pass)

Changes from later runs
-----------------------

Runs after the plan was fixed showed T1 and T3 below, and the plan was
changed to remove them. An independent reading of T1's first change found
T2, and an independent reading of the supply taps and grid after T3 found
T4 to T7, none of which breaks a limit. They are listed with the same
columns.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - medium
     - The top's reset reached each partition through two plain registers
       and the partition's own reset register, so a channel ran unreset
       for three cycles after the top entered reset. From a random start
       the channel's datapath issued a symbol in the cycle of a pass start
       before any reset had acted, and every gate-level run of the top
       failed on the datapath's assertion.
     - The partition pins are driven by a four-stage reset synchronizer of
       the top, which ``rst_core_n`` clears at once, and each partition
       takes its pin straight to its registers' clears.
     - sign-off gate-level runs of the top (``gatesim``); runs
       ``reset_core`` and ``bist``; scan shift simulation of both levels
   * - T2
     - high
     - Found in an independent reading of T1's first form, in which the
       channel's BIST registers had no reset. After power-up or a scan
       test the collar's gated stage can hold ``A_BIST_EN`` at 1 while its
       clock stays off, so every burst of that channel reads and writes
       through the BIST port until the next BIST run. A reset asserted
       just before an edge in mid-March can also drop ``A_BIST_EN`` and
       ``A_BIST_MEN`` at the SRAMs in one cycle.
     - The BIST port's enables are cleared by the channel's reset at once,
       in the pin registers and the collar. ``A_BIST_EN`` is registered on
       the free-running clock from a register that samples the reset, so
       it falls two cycles after the enables and is 0 through every
       reset.
     - runs ``bist`` and ``reset_core``. The guard assertions at the SRAM
       wrappers are disabled during reset, so the order inside a reset is
       not checked by any run.
   * - T3
     - high
     - The taps stood over the partition stack, where the top's IR
       analysis has no upright path because the partitions do not conduct
       in it. The current ran along one TopMetal2 strap to the west column
       and down its 4 um straps, and the drop reached 2.36% on VDD and
       2.42% on VSS against the top's 1.1%.
     - The taps stand over the west column (two north pairs, one south)
       and under the east column (south), with one north pair in the
       middle, and the west column's TopMetal1 straps are 16 um wide.
       Taps are arranged so that no gap of a crossed strap turns the
       current into the Metal1 rails.
     - sign-off ``ir`` of the top; ``make em-bdm_bank``; ``make ir-split``
   * - T4
     - medium
     - The east channel's rows beside ``u_ch2`` and ``u_ch3`` take VDD
       only from an 8 um TopMetal1 strap at x 2,812.7 um that the grid
       generator adds on its own, since the 4 um VDD strap of the
       channel is cut beside every partition. A grid built only from
       the script's own straps would leave those rails open.
     - From layout 11 on, the east channel's two TopMetal1 straps lie
       wholly inside the channel and run its full height, so the grid
       script's own straps feed every row there and the generator adds
       none.
     - sign-off ``grid`` of the top; ``make flat-ir-em``
   * - T5
     - low
     - T3's text held that no gap of a crossed strap turns current into
       the Metal1 rails. At the south-east pair the VSS tap's gap takes
       away the via from the VDD TopMetal2 strap to the VDD TopMetal1
       strap at x 3,202.5 um, and the rails that feed that strap carry
       19% of their limit.
     - From layout 11 on, the south-east VSS tap stands at x 3,170 um,
       and its gap clears both VDD TopMetal1 straps.
     - ``make flat-ir-em``
   * - T6
     - low
     - The flat run fed each rail over its whole tap pins, which left the
       taps' own resistance out (about 0.07% of drop at the busiest tap).
     - Each tap is fed at a 10 um square on the die edge, and the rest
       of its pin is wire. The flat drop on VDD rose from 1.21% to
       1.25%.
     - ``make flat-ir-em``
   * - T7
     - low
     - The middle north pair reaches no partition and carried under 4 mA
       of each rail's 82 mA in the flat run of layout 10a (whole-run
       mean), so four taps feed each rail and the south-west one takes a
       third. TopMetal2 covered about 17.5% of the die with 10 um straps,
       under the kit's minimum density of 25%.
     - The tap currents and the TopMetal2 density are given in the
       floorplan document for the chip's integration. With the 16 um
       straps of layout 11c TopMetal2 covers about 29%.
     - none (documents only)

Reading of the signed-off layouts
---------------------------------

A reading of layouts 09a and 10a after both levels had passed sign-off
found the cases U1 to U7. They were closed by the layouts of run 11 (see
``runs/11_outline_peak_power.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - U1
     - high
     - Peak power was taken as the workload's mean over the whole run
       (98.67 mW). The channels fill one by one at the start and drain at
       the end, so the steady state draws about 1.33 times that (131.0 mW
       on layout 10a). At that power the flat drop on VDD was 1.667%
       against 1.6%, and the top's own drop 1.05% against its 1.1%.
     - The workload prints the window of whole burst intervals in which
       all four channels hold bursts and LLRs stream (``FIGURE
       peak_from_ns``, ``peak_to_ns``), and both levels' power analysis
       is limited to it. The TopMetal2 straps were widened from 10 to 16
       um. On layout 11c the flat drop is 1.171% on VDD and 1.220% on VSS
       and the top's 0.933% at peak power (``make signoff`` on 47a91af).
     - sign-off ``power`` and ``ir`` of both levels; ``make ir-split``,
       ``make em-bdm_channel``, ``make em-bdm_bank``, ``make flat-ir-em``,
       ``make power-reports``
   * - U2
     - medium
     - The routed partition filled 48.3% of its core against the
       specified 52%, because the outline allowed 15% of growth where
       about 4% was used. The floorplan check held 52% as a ceiling.
     - The outline is derived from the routed cell area (2,560.32 x 510.30
       um), the die again from it (3,373.44 x 2,249.10 um), and the check
       holds the routed partition to 51.5 to 52.5%. It fails on layout 09a
       at 48.32%.
     - ``make floorplan-final-bdm_channel``; sign-off ``goals`` of both
       levels
   * - U3
     - medium
     - Both pass-2 errors at 8PSK 20 dB with 4 taps were the burst's first
       symbol at a timing offset of -0.5 sample. Its window reached two
       samples ahead of the burst, which were zero, so half of its
       interpolant was lost.
     - The sequencer pushes a prediction of the sample just ahead of the
       burst (start fill). Three changes were tried, and the one that fits
       the partition's outline was taken (:doc:`model`).
     - ``python3 model/check_performance.py``; the testbench with the
       cases written again; sign-off ``bench`` and ``mutants``
   * - U4
     - medium
     - The top's clock tree was balanced against the partition view's
       latest register, so the top's registers sat 0.39 ns later than the
       partitions' on average and the skew over both levels was 0.877 ns
       at slow.
     - The trunk is balanced against the mean clock latency of the
       partition's port registers, measured on the routed partition and
       written beside its views. Skew over both levels on layout 11c:
       0.370 ns at slow and 0.092 ns at fast, with hold across the
       hierarchy +0.062 ns at fast (``make signoff`` on 47a91af, with the
       sign-off extraction).
     - ``make flat-timing``
   * - U5
     - low
     - The RTL check's ``[[retimed]]`` entry took in the whole datapath
       (``u_datapath.*``) with a reason that did not hold: no register was
       moved or merged. The check names the bits of two ascending stage
       arrays in reverse, so it paired stage k with stage 9 - k.
     - The entry names only ``u_datapath.stage_valid`` and
       ``u_datapath.stage_dir``, with that reason. The check fails on 564
       registers without the entry.
     - sign-off ``rtl`` of the partition
   * - U6
     - low
     - The top's configuration set ``extra_rules = false`` under a comment
       about runs of over 10,000 cells, while the top's DRC ran the extra
       rules, as its header said.
     - The setting is gone, and the header says what runs.
     - sign-off ``drc`` of the top (its note)
   * - U7
     - low
     - The equivalence targets and the tool list of the CI script named a
       tool outside ``tools/``. Cells of the top's east
       channel ended on the keep-out's edge, and their wells reached
       0.24 um into it.
     - The targets are named ``equivalence-LEVEL``, and the tool list
       stands in ``tools/check_tools.sh``. The top's placement blockage
       reaches two sites west and one row south of the keep-out.
     - ``make handoff-check`` (keep-out in the GDS)

Release 1.1 plan
----------------

The plan for release 1.1 (peak power, the middle north taps and the
partition's extra DRC rules) was read against the requirements and release
1.0 once more, across normal operation, mode changes and the budgets. The
findings are V1 to V5.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - V1
     - high
     - Moving taps over the stack for an even share brings back case T3.
       The top's own analysis does not conduct through the partitions, so
       a tap over the stack must reach the columns along TopMetal2, and the
       drop was 2.36% against 1.1% when it was tried. The taps were also
       handed to the chip at their 1.0 positions.
     - The ten tap positions stay. The middle north pair (VDD at x 1,465
       um, VSS at 1,505 um) also joins the TopMetal2 straps over ``u_ch3``
       through a 16 um TopMetal2 link from its margin strap
       (``flow/scripts/supply_taps.tcl``).
     - sign-off ``ir`` of the top and ``make flat-ir-em`` before and after,
       with each tap's current (``runs/15_north_taps.rst``); release 1.1's
       ``make signoff`` run, where the pair carries 15.94 and 14.95 mA
       (``runs/19_release_1_1.rst``)
   * - V2
     - high
     - The partition's power run measures ``u_ch0`` over 7 burst
       intervals, 1.75 of its 4-interval rotations, so its load and pass
       phases count 2/7 and its idle phase 1/7. The bank counts four
       partitions at that figure, so a saving in one phase is weighted
       wrongly against the target.
     - Peak power is measured over four burst intervals from
       ``peak_from_ns`` (15,321 to 30,210 ns) at both levels, and release
       1.0 was measured again on that window: partition 26.56 mW, the
       top's own cells 16.16 mW, bank 122.38 mW.
     - sign-off ``power`` of both levels on layout 11c and on the 1.1
       layouts (``runs/14_power_baseline.rst``), and the whole runs of
       release 1.1's ``make signoff`` (bank 101.93 mW,
       ``runs/19_release_1_1.rst``)
   * - V3
     - medium
     - SRAM enables, the estimator's gate and the datapath's phase gating
       were already in 1.0, so about 13.6 mW of SRAM power cannot move,
       and 15% of the bank is about 17% of the rest.
     - The SRAMs are left as they are. The measurement table (each unit's
       power, the top's power by clock, each register group's clock,
       change and enable duty) came before any change.
     - ``make power-table`` and the tables in :doc:`power`
   * - V4
     - medium
     - Removing about 1,263 enable multiplexers takes the routed partition
       to about 50.6%, and deriving the outline and die again would move
       the keep-out, pins and taps that the chip already has.
     - The die, keep-out, pins and taps stay. The partition keeps its 133
       rows and becomes 63.36 um narrower (2,496.96 um), and the stack
       moves east by as much, so the east channel and the partitions' east
       edges stay and the west column grows. The gated partition routes at
       52.05% (layout 16) and 51.99% (layout 17). The bank's signal pins
       are placed from release 1.0's LEF view.
     - ``make floorplan-final-bdm_channel``, the die-area goals of both
       levels, and the top's LEF view and hand-off LEF compared with
       release 1.0's (same size, pins and obstructions,
       ``runs/17_clock_slew.rst``, ``runs/19_release_1_1.rst``)
   * - V5
     - medium
     - Both levels caught 27 of 30 mutants against a bar of 26, and the
       bench is locked. Logic with no effect on the function, such as
       operand isolation or a hold multiplexer kept beside a gate, gives
       mutants that no test can catch.
     - Every gate takes the place of its group's hold multiplexer, so a
       stuck enable changes the function, and no logic was added for power
       alone. The partition's new checks are a new bench run on a division
       case (``tests/cases/division``). The locked files are unchanged.
     - ``signoff run --only mutants`` on the first gated RTL of each level
       and on the final RTL (``runs/16_clock_gates.rst``)

Release 1.2 plan
----------------

The plan for release 1.2 (spare cells in the base layers of both levels,
and a metal-only ECO on them that refuses narrow and unaligned AHB writes)
was read against the requirements, release 1.1 and the sign-off command's
notes on ECOs, across normal operation, limits and mode changes, and the
budgets. The findings are W1 to W4. The same reading worked the new ERROR
through the existing address-phase decision and found it sound in the
cases that :doc:`interface` lists among the back-to-back accesses, and in
the first transfer after either reset. The locked bench and the
four-state bench drive word transfers only.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - W1
     - high
     - Release 1.1 reads neither ``ahb_haddr[1:0]`` nor ``ahb_hsize``, so
       the port buffering steps give those five pins no buffer. The pins
       (Metal2, x 2,780.64 to 2,791.20 um) lie about 165 um from the AHB
       registers. After the ECO each pin would drive a spare gate
       directly. The electrical check wants a buffer behind every
       switching port, the cluster beside the registers has two buffers
       for five ports, and about 39 um2 of pin wire on an OR2 input gives
       an antenna ratio of about 216 against 200.
     - In the base, every input port that the logic does not read gets
       an input buffer beside its pin, with its output open. The ECO
       connects only the outputs of those buffers.
     - sign-off ``electrical`` and the DRC deck's antenna rules on the ECO
       top (``signoff run signoff/bdm_bank_eco.toml``)
   * - W2
     - high
     - A spare flip-flop marked dont-touch stops the clock tree builder
       (ODB-0370). A spare flip-flop on no chain, with its scan enable
       tied, fails the scan enable and chain count checks at both routed
       levels. With a flip-flop in each, 30 clusters take 1.46% of the
       partition's cell area and raise layout 17's 51.99% to 52.52%.
     - The spare flip-flop is left unmarked, as an ordinary sink of the
       ungated tree and a link of a chain, with its data input tied.
       Clusters stand at about 250 um in three rows of the partition, for
       about 1.5% of the cell area and about 52.4% utilization. Outside
       51.5 to 52.5% the rule of V4 applies, and the partition's width and
       the stack move.
     - ``make floorplan-final-bdm_channel`` on the base, ``make
       scan-bdm_channel`` and ``make scan-bdm_bank``, and the whole
       sign-off runs of the base
   * - W3
     - medium
     - The router moves neighbouring nets and the clock trunks when it
       runs on the routed top, whatever their wire type or dont-touch. The
       top routes signals up to TopMetal1, so long nets of the east column
       on Metal5 and TopMetal1 beside the changed nets would be routed
       again. The ``[frozen]`` hold on Metal5 and above would then fail,
       and the list of changed masks would be wrong.
     - The changed nets are routed in a session opened from the base's
       DEF, with every other net held as a special net and Metal4 as the
       top routing layer. Their wiring is merged into the patched DEF, and
       the database, GDS and views are written from that DEF.
     - sign-off ``frozen`` of the ECO configuration (held layers,
       placement, base layers, clock tree) and its ``nets_rerouted``
       figure
   * - W4
     - low
     - ``ahb_regs`` has no ``ahb_hsize`` port and ``bdm_bank`` leaves its
       ``ahb_hsize`` pin open, so a patch to ``ahb_regs`` alone cannot
       read it. The top's configuration still lists ``ahb_hsize`` and
       ``ahb_haddr[1:0]`` as inputs that may stay unread.
     - The patch in ``eco/`` also connects the pin in ``bdm_bank``. The
       ECO configuration no longer lists those inputs as unread.
     - sign-off ``equiv``, ``rtl`` and ``structure`` of the ECO
       configuration
