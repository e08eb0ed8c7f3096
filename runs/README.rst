Runs
====

Each layout run that decided something has a record in this folder, with
its worst paths, the diagnosis and the change that followed. The table
lists every run in order. Slacks are at the slow corner
(slow_1p08V_125C), in ns, with ideal clocks and wires estimated from the
placement unless the stage says otherwise. Hold is judged only after the
clock tree, and the DRC count only after detailed routing. A dash means
that the run did not measure the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level and stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - made by
   * - 01
     - partition, 6 taps, detailed placement
     - +0.40 (global), +0.52
     - 0
     - -
     - 1
     - -
     - 47.8%, 35,235 cells
     - flow of commit 94740ef on the 6-tap netlist
   * - 02
     - top, detailed placement
     - -4.00
     - -127.34
     - -
     - 105 tracks on 85 edges
     - -
     - 72.7% with partitions
     - flow of commit 94740ef, 6-tap views
   * - 03
     - top, detailed placement
     - +0.52
     - 0
     - -
     - -
     - -
     - 234 cells in the channels
     - RTL of commit 25a4001, 6-tap views
   * - 04a
     - partition, 4 taps, global placement
     - +0.207
     - 0
     - -
     - -
     - -
     - 48.0%
     - ``make place-bdm_channel``, platform Liberty in the flow
   * - 04b
     - partition, 4 taps, global placement
     - +0.385
     - 0
     - -
     - -
     - -
     - 48.2%, 466,729 um2 of cells
     - ``make place-bdm_channel``
   * - 04c
     - partition, 4 taps, detailed placement
     - +0.365
     - 0
     - -
     - 1 (trial)
     - -
     - 48.2%
     - ``make views-placed-bdm_channel``
   * - 05a
     - top on routed partition views, detailed placement
     - -1.36
     - -23.63
     - -
     - -
     - -
     - -
     - ``make place-bdm_bank`` before the views targets were split
   * - 05b
     - top, channels blocked, detailed placement
     - -6.04
     - -8.02
     - -
     - -
     - -
     - -
     - ``make place-bdm_bank`` without ``legalize.tcl``
   * - 05c
     - top, legalized after global placement, density sweep
     - -0.41 to +1.31
     - -
     - -
     - -
     - -
     - -
     - ``make place-bdm_bank PLACE_DENSITY=...``
   * - 05d
     - top, final floorplan, detailed placement
     - +0.507
     - 0
     - -
     - -
     - -
     - 71.9% with partitions, 166,477 um2 of cells
     - ``make place-bdm_bank``
   * - 06
     - partition, 4 taps, routed
     - -0.15 (extracted)
     - -0.16
     - +0.085
     - 2
     - 0
     - 48.9%, 476,148 um2 of cells
     - ``make final-bdm_channel``
   * - 07
     - partition, SRAM clocks and repair after the tree, routed
     - +0.19 (extracted), +0.461 (sign-off)
     - 0
     - +0.080 (sign-off)
     - 5 tracks, all with free tracks
     - 0
     - 48%, 662,702 um2 with the SRAMs
     - ``make final-bdm_channel``, RTL of a371dc2 with the flow that adds
       ``flow/scripts/cts_repair.tcl``
   * - 08a
     - top on the routed partition, trunk and diodes, routed
     - +0.83 (extracted), +1.016 (sign-off)
     - 0
     - -0.007 (sign-off, removal in shift)
     - 67 tracks, all with free tracks
     - 0
     - 72%, 5,894,782 um2 with partitions and SRAMs
     - flow of ``make final-bdm_bank``, RTL of a371dc2
   * - 08b
     - top, as 08a, routed
     - +0.54 (extracted), +0.690 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 9 tracks, all with free tracks
     - 0
     - 72%, 5,896,635 um2 with partitions and SRAMs
     - flow of ``make final-bdm_bank``, RTL of d2dd829

   * - 09a
     - partition, reset from the top, routed
     - +0.472 (sign-off)
     - 0
     - +0.066 (sign-off)
     - 1 track, with free tracks
     - 0, DRC clean
     - 47.9%, 468,797 um2 of cells
     - flow of ``make final-bdm_channel``, commit 783abe6; SIGNOFF PASS
   * - 09b
     - top on the partition of 09a, trunk from a pin buffer, routed
     - +0.63 (flow, extracted)
     - 0
     - -
     - 5 tracks, with free tracks
     - 0
     - 72%
     - flow of ``make final-bdm_bank``, commit 1bfcc54; sign-off ir failed at 2.42%
   * - 09c
     - top, taps over the west column and the east column, routed
     - +0.95 (flow, extracted)
     - 0
     - -
     - 5,539 tracks over the adjusted capacity, all with free tracks
     - 0
     - 72%
     - flow of ``make final-bdm_bank``, commit 947a082; sign-off antenna failed on one net
   * - 09d
     - top, rail via stacks four cuts wide, routed
     - +1.35 (flow, extracted), +0.944 (sign-off)
     - 0
     - +0.063 (sign-off)
     - 1 track, with free tracks
     - 0, clean on every deck but the unfinished latch-up deck
     - 72%
     - flow of ``make final-bdm_bank``, commit e2ef5fe
   * - 10a
     - top synthesized against the routed channel's view, as a clean
       make builds it, routed
     - +0.907 (sign-off)
     - 0
     - +0.076 (sign-off)
     - 1 track, with free tracks
     - 0, DRC clean on every deck, extra rules included
     - 72%
     - flow of ``make final-bdm_bank``, commit dbe6165; SIGNOFF PASS
   * - 11a
     - partition and top at the outline for 52%, peak-power window, routed
     - partition +0.192, top +0.72 (flow, extracted); flat +0.024
     - 0
     - partition +0.076 (sign-off)
     - -
     - 0 (partition)
     - partition 51.66%
     - ``make final-bdm_channel final-bdm_bank``, commit f67cce5; partition SIGNOFF PASS
   * - 11b
     - start fill in the RTL, routed
     - partition +0.222 (sign-off), top +0.45 (flow); flat -0.088
     - 0
     - partition +0.084 (sign-off)
     - -
     - 0 (partition)
     - partition 52.23%
     - commit 3bad8a2; partition SIGNOFF PASS, flat timing failed in ``u_ch2``
   * - 11c
     - sizing pass after the tree, keep-out halo, routed, clean checkout
     - partition +0.329, top +1.020 (sign-off); flat +0.270
     - 0
     - partition +0.082, top +0.087 (sign-off)
     - -
     - 0
     - partition 52.41%
     - ``make signoff`` from a clean checkout of 47a91af; both levels SIGNOFF PASS, ``--release`` SIGNOFF PASS on both levels
   * - 15
     - top of 11c with links from the middle north taps to the straps over ``u_ch3``, routed
     - top +1.022 (sign-off)
     - 0
     - top +0.088 (sign-off)
     - -
     - 0 router markers
     - -
     - ``make final-bdm_bank`` with the partition held, and the checks of ``15_north_taps.rst``
   * - 16
     - register clock gates, partition 63.36 um narrower, stack moved east, top cells west of 160.32 um in global placement, routed
     - partition +0.642, top +0.552 (sign-off ``--only``)
     - 0
     - partition +0.080, top +0.001 (sign-off ``--only``)
     - -
     - 0 router markers
     - partition 52.05%
     - ``make final-bdm_bank``, the checks of ``16_clock_gates.rst``; bank 104.49 mW in the four-interval window
   * - 17
     - layout 16 with the clock slew limited to 0.18 ns while the trees are built, the bank's pins held at release 1.0's places, descriptor queue and AHB registers guided beside the AHB pins, routed
     - partition +0.479, top +0.529 (sign-off ``--only``)
     - 0
     - partition +0.090, top +0.067 (sign-off ``--only``)
     - -
     - 0 router markers
     - partition 51.99%
     - ``make final-bdm_bank`` of 185be91, the checks of ``17_clock_slew.rst``; bank 101.94 mW in the four-interval window
   * - 1.1
     - layout 17 built again by ``make signoff`` from a clean checkout, both levels to GDS and signed off (release 1.1)
     - partition +0.479, top +0.529, flat +0.238 (sign-off extraction)
     - 0
     - partition +0.090, top +0.067, flat +0.052 (fast)
     - -
     - 0 (sign-off DRC with the extra rules, both levels)
     - partition 51.99%
     - ``make signoff SIGNOFF_FLAGS=--record`` on commit 3ef59ef (``19_release_1_1.rst``); both levels SIGNOFF PASS, bank 101.93 mW; ``--release`` SIGNOFF PASS on both levels, the top's on the same layouts built again from commit 0745430

   * - 1.2 base
     - layout 17's RTL with 27 spare clusters in the partition, 5 at the top and buffers on the top's unread inputs; partition 14.40 um wider, stack moved west
     - partition +0.465, top +0.521, flat +0.171 (sign-off extraction)
     - 0
     - partition +0.048, top +0.074, flat +0.062 (fast)
     - -
     - 0 (partition's sign-off DRC with the extra rules)
     - partition 52.23%
     - ``make signoff-bdm_channel`` and ``signoff-bdm_bank`` with ``--record``, the own checks (``20_release_1_2_base.rst``); bank 103.48 mW
   * - 1.2 ECO
     - the base's routed top with the narrow-write refusal on 12 spares, 33 nets rerouted on Metal1 to Metal4
     - top +0.520 (sign-off), flat +0.171 (flow's extraction of the top)
     - 0
     - top +0.074, flat +0.065 (fast)
     - -
     - 0 (sign-off DRC with the extra rules)
     - -
     - ``make eco-layout``, ``make signoff-eco SIGNOFF_FLAGS=--record`` (SIGNOFF PASS), the ECO's own checks (``21_eco_narrow_writes.rst``)
   * - 1.3
     - release 1.2's base partition; the top laid out again from its RTL, with the narrow-write refusal and the two reset races mended
     - partition +0.465, top +0.500, flat +0.171 (sign-off extraction)
     - 0
     - partition +0.048, top +0.083, flat +0.065 (fast)
     - -
     - 0 (sign-off DRC with the extra rules, both levels)
     - partition 52.23%
     - ``make signoff-bdm_channel`` and ``signoff-bdm_bank`` with ``--record`` (SIGNOFF PASS), the own checks and benches (``22_reset_races.rst``); bank 103.47 mW
   * - 1.4
     - release 1.2's base partition; the top laid out again from its RTL, with the read pointer's clear under ``hresetn`` moved one edge earlier
     - partition +0.465, top +0.912, flat +0.171 (sign-off extraction)
     - 0
     - partition +0.048, top +0.074, flat +0.065 (fast)
     - -
     - 0 (sign-off DRC with the extra rules, both levels)
     - partition 52.23%
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of b1d2cc4 (``23_short_hresetn.rst``); bank 103.26 mW

``signoff.csv`` holds the main figures of the last whole sign-off run of
each level. It is written by ``signoff run signoff/LEVEL.toml --record``,
and each later run's ``record`` check holds its figures within 2% of it.

Records:

* ``01_partition_6tap.rst``, run 01
* ``02_top_first.rst``, run 02
* ``03_top_registered_interfaces.rst``, run 03
* ``04_partition_4tap_outline.rst``, runs 04a to 04c
* ``05_top_channel_blockages.rst``, runs 05a to 05d
* ``06_partition_routed.rst``, run 06
* ``07_partition_clock_tree.rst``, run 07
* ``08_top_routed.rst``, runs 08a and 08b
* ``09_reset_and_partition_signoff.rst``, runs 09a to 09d
* ``10_clean_top_and_flat_supply.rst``, run 10a, the flat supply run and the top's whole sign-off
* ``11_outline_peak_power.rst``, runs 11a to 11c, the outline at 52%, peak power, the start fill and the clock balance
* ``12_handoff_views.rst``, the hand-off views and their read-back
* ``13_bist_run.rst``, the memory BIST run on both final netlists
* ``14_power_baseline.rst``, release 1.0's power by unit, clock and register group in the four-interval window
* ``15_north_taps.rst``, run 15, the links from the middle north supply taps to the straps over ``u_ch3``
* ``16_clock_gates.rst``, layout 16, the register clock gates, the narrower partition and the top's placement with the wider west column
* ``17_clock_slew.rst``, layout 17, the clock slew limit for the tree builder
* ``18_clock_skew.rst``, the clock skew of layout 17 against release 1.0, by level and clock branch
* ``19_release_1_1.rst``, the ``make signoff`` run of release 1.1, its power report's tap count, the release comparison and the release runs
* ``20_release_1_2_base.rst``, the base of release 1.2: spare clusters, the wider partition, its sign-off and the clock skew
* ``21_eco_narrow_writes.rst``, the metal-only ECO of release 1.2 on the base's spares, its routing, frozen figures and checks
* ``22_reset_races.rst``, release 1.3: the two reset races at the top, their benches, and the top laid out again
* ``23_short_hresetn.rst``, release 1.4: an ``hresetn`` shorter than a ``clk_core`` cycle, the bench's short-pulse trials, the top laid out again and ``make signoff`` from a clean checkout
