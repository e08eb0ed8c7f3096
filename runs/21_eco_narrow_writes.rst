Release 1.2 ECO: narrow and unaligned writes refused on spare cells
==================================================================

The ECO wires the refusal of narrow and unaligned AHB-Lite writes
(``eco/1_rtl_narrow_writes.patch``) onto spare cells of the base's routed
top (``20_release_1_2_base.rst``), with ``make eco-layout``. The patched
RTL is synthesized by ``make eco-synth`` for the sign-off's ``equiv``
check. All figures below come from the ECO layout of the scripts of commit f2bae12 on
the base of that record (ECO DEF SHA-256 ``0b076850``).

The change in gates
-------------------

The patched ``ahb_regs`` differs from the base in five registers' next
state: the write decodes, ``error_first_q``, ``hresp_q``, ``hreadyout_q``
and ``PUSH_ERROR`` in ``irq_status_q[3]``. In the base netlist every write
decode reads one net, the address phase's write access. Gating that net
with the word decode makes a refused write act on every register as an
idle address phase does; the ERROR response and ``PUSH_ERROR`` are then
added where the registers take them. ``scripts/eco_map.tcl`` finds the
nets by query (the one net that the plain write decodes share, the push
decode's address match, each register's D net) and uses these spares:

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - inputs
   * - ``spare_ahb_nor2``
     - size bits 2 and 0 both 0
     - ``ahb_hsize[2]``, ``ahb_hsize[0]`` from their unread-input buffers
   * - ``spare_ahb_oai21``, B1 tied high
     - offset 0
     - ``ahb_haddr[1]``, ``ahb_haddr[0]``
   * - ``spare_descriptor_and2``
     - both of the above
     -
   * - ``spare_ahb_nand2``, ``spare_ahb_inv0``
     - word write
     - ``ahb_hsize[1]``
   * - ``spare_ahb_mux2``, A0 tied low
     - write access of a word write, to the five readers of the write access
     - write access, word write
   * - ``spare_ahb_xor2``
     - refused write (write access and not a word write)
     - write access, gated access
   * - ``spare_ahb_or2``
     - ``error_first_q`` set
     - its D net, refused write
   * - ``spare_descriptor_or2``
     - ``hresp_q`` set
     - its D net, refused write
   * - ``spare_descriptor_mux2``, A1 tied low
     - ``hreadyout_q`` pulled low through its NAND gate
     - the NAND's free input, refused write
   * - ``spare_ahb_aoi21``, ``spare_ahb_inv1``
     - ``PUSH_ERROR`` set on a refused push
     - refused write, push address match, its D net

Twelve spares of the AHB and descriptor clusters are used and 30 nets
change. Three choices follow from the base's wiring:

* The net from ``hreadyout_q``'s NAND gate to its register runs on
  Metal5, so the change enters at the gate's other input. The register
  holds HREADYOUT inverted (it resets to 1 on a reset-to-0 cell), so that
  input is forced low. The first mapping forced it high; the ``equiv``
  check found ``hreadyout_q`` different from the patched synthesis, and
  the polarity was corrected.
* The AHB cluster's AND gate has a via stack of reset net ``net3403``
  over its output, which reaches Metal5 and cannot be routed again, so the
  descriptor cluster's AND gate is used.
* Held Metal2 wires cover some spare pins that the base left free, so the
  changed nets may use Metal1 as well.

Routing the changed nets
------------------------

The changed nets were routed in a session opened from the patched DEF
(``scripts/eco_route.tcl``), with every other net turned into a special
net whose shapes are its wiring (``scripts/eco_nets.py hold``) and Metal4
as the top layer. Three held nets that the router met with a short were
released and routed again in a second round, since their wiring stayed
below Metal5:

.. code-block:: text

   eco route: round 1
   eco nets: 7590 nets held as special nets, 30 left to route
   eco nets: 3 held nets released to route again (ahb_hsize[1] ahb_hwdata[19] net2371)
   eco route: round 2
   eco nets: 7587 nets held as special nets, 33 left to route
   eco nets: 0 held nets released to route again ()
   eco nets: 33 nets spliced, on Metal1 Metal2 Metal3 Metal4
   eco nets: PASS

The router's last report names none of the 33 nets. Its other markers lie
on held nets and come from the held shapes (off-grid centres and 1 nm
slivers of the special rectangles), not from the spliced DEF. The routed
nets were spliced into the patched DEF, and the flow wrote the database,
netlist, parasitics and GDS from it.

Frozen figures and masks
------------------------

The ECO configuration's ``frozen`` check compares the ECO layout with the
base's routed top:

.. code-block:: text

   PASS  frozen       12 of 12 items passed
   placement, base_layers, pins, pin_order, outline, clock_tree: 0 changes
   layer/Metal5, layer/TopMetal1, layer/TopMetal2, layer/Via4, layer/TopVia1, layer/TopVia2: 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 33

The old and new wiring of the 33 nets lies on Metal1 to Metal4 with Via1
to Via3, so these seven masks change and every other mask stays.

Checks on the ECO
-----------------

The ECO top's whole sign-off run (``make signoff-eco
SIGNOFF_FLAGS=--record``, which also wrote its row of ``runs/signoff.csv``)
gave SIGNOFF PASS:

.. code-block:: text

   PASS  equiv        6 of 6 items passed         (ECO netlist against the patched RTL's synthesis)
   PASS  rtl          6 of 6 items passed         (ECO netlist against the patched RTL)
   PASS  frozen       12 of 12 items passed
   PASS  structure    7 of 7 items passed         (ahb_hsize and ahb_haddr[1:0] no longer allowed unread)
   PASS  faults       1 of 1 items passed         (the narrow-write bench fails on release 1.1's RTL)
   PASS  goals        5 of 5 items passed         (cells added, removed and moved 0)
   PASS  ir           2 of 2 items passed         (VDD 0.612%, VSS 0.640%, limit 1.1%)
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 3440 s
   figures: ... power_mw=103.48 setup_slack_ns=0.52034 hold_slack_ns=0.073822 ...
   SIGNOFF PASS bdm_bank_eco: 32 passed; not applicable: rebuilt, record

Before it, every group but ``drc`` had passed in ``--only`` runs on the
same layout.

The project's own checks on the ECO layout:

.. code-block:: text

   eco-bench: PASS                                     (make eco-bench, patched RTL)
   eco-bench-netlist: PASS                             (the new bench on the ECO netlist at gate level)
   SCAN PASS 11 chains, 13892 flops, longest 1518      (make eco-scan)
   BENCH PASS                                          (make eco-bist, memory BIST on the ECO netlist)
   INFO  spares in use: 12                             (make eco-spares)
   eco paths: slow max worst slack 6.306 ns over 5 ports
   eco paths: fast min worst slack 0.396 ns over 5 ports
   flat bdm_bank func slow: PASS setup 0.171 ns, hold 0.184 ns
   flat bdm_bank func fast: PASS setup 4.218 ns, hold 0.065 ns
   flat ir: VDD worst drop 9.30 mV (0.775%), VSS 9.41 mV (0.784%), limit 1.60%: PASS
   EM PASS bdm_bank-flat: worst 19.30% of the LEF limit in 431562 segments (allowed 42%)
   lef compare: PASS bdm_bank size 3373.44 BY 2249.1, 210 pins (208 signal), 7 obstruction shapes, equal in size, pins and obstructions

``make eco-paths`` and the flat timing of the ECO used the flow's own
extraction of the ECO top (the ``--only`` run's extraction is older than
the ECO layout's files, though the layout is the same, DEF SHA-256
``0b076850``), so their skew (0.985 ns at slow, 0.415 ns at fast) is not
comparable with the base's figures on the sign-off extraction. The flat
supply run took the power of the ``--only`` run. The new input paths have
more than 6 ns of setup at slow and +0.40 ns of hold at fast; the worst of
them end at ``hreadyout_q`` for setup and at ``write_gains_q`` for hold.
No antenna or hold miss needed a spare diode or delay cell.

``make eco-handoff`` then wrote the hand-off views of release 1.2 from the
ECO top (12 files of the top with their manifest) and ``make
eco-handoff-check`` read them back, both passing. Still open for the ECO:
``make signoff`` from a clean checkout with the ECO, and the release runs.

