Partition with 4 taps on the derived outline
============================================

With ``INTERP_TAPS`` at 4 the partition synthesizes to 29,022 cells
(391,694 um2). The outline was derived again from the area after the
floorplan step, 451,695 um2, grown by 15%: 139 rows, 2,635.68 x 532.98
um. Run 11 replaced this outline. The partition was then placed with ``make
place-bdm_channel`` (global placement) and ``make views-placed-bdm_channel``
(detailed placement and the views for the top). The carrier loop stages are
reported by the flow's own hook after each placement step.

The first run timed the layout with the flow platform's copy of the
standard-cell Liberty, while the export check of ``make place-bdm_channel``
reads the kit's, as synthesis and sign-off do. The two disagreed by 0.28 ns
on the same placement, on the same worst path:

.. code-block:: text

   platform copy: u_datapath.u_nco_rotator.z_q[12]$_DFF_P_/D  6.68  6.20  0.49 (MET)
   kit:           u_datapath.u_nco_rotator.z_q[12]$_DFF_P_/D  6.68  6.48  0.21 (MET)

The platform's file is revision 0.1.3 and the kit's 0.1.4. Both partition
and top now take the kit's views, so that the repair at the floorplan sees
the timing that sign-off will see. It sized up the rotator path, which
moved the worst path into the slicer.

.. list-table::
   :header-rows: 1

   * - figure
     - platform Liberty
     - kit Liberty
   * - worst slack at global placement (export check)
     - +0.207 ns
     - +0.385 ns
   * - worst slack after detailed placement
     - not taken
     - +0.365 ns
   * - TNS at both steps
     - 0
     - 0
   * - cells after the floorplan step
     - 451,695 um2
     - 451,793 um2
   * - utilization at global placement
     - 48.0%
     - 48.2%

Carrier loop stages with the kit's Liberty, slow corner:

.. list-table::
   :header-rows: 1

   * - stage
     - worst endpoint after detailed placement
     - global placement (ns)
     - detailed placement (ns)
   * - C0, loop filter
     - ``u_loop_filter.phase[1][19]``
     - +0.697
     - +0.694
   * - C1, sine and cosine table
     - ``u_nco_rotator.sine[10]``
     - +0.930
     - +0.979
   * - C2, rotator
     - ``u_nco_rotator.z_q[12]``
     - +0.595
     - +0.592
   * - C3, slicer and phase error
     - ``u_soft_demapper.phase_error[10]``
     - +0.385
     - +0.365

C3 is the partition's worst path. It runs from the rotator output through
the 8PSK slicer and the phase error, about 50 cells deep:

.. code-block:: text

   0.374 v u_datapath.u_nco_rotator.z_q[0]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
   ...
   5.959 ^ _40993_/Y (sg13g2_a21oi_2)
   0.365   slack (MET)

A trial global route of the detailed placement (the flow's layer
adjustments, congestion allowed) used 19.3% of the resources, with an
overflow of 1 on one vertical Metal2 edge and 1.72 m of wire. The tightest
area is at 91% of what detailed routing can fill.

Note that the new outline is 43 um2 short of the formula for 451,793 um2
(0.003%), which the 15% growth allowance covers many times over. The
outline was kept. ``make early-bdm_channel`` passed (lock, sdc,
constrained, exceptions) and ``make floorplan-check-bdm_channel`` passed
every check. Hold is not judged before the clock tree.
