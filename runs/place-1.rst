.. ============================================================================
.. place-1.rst
.. First placement of the full netlist
.. ============================================================================

Run place-1: floorplan and global placement
===========================================

The netlist of synth-1 (commit c4b7aa5) was floorplanned, scan-swapped,
placed, stitched and detail-placed by the CI flow on a clean checkout.

Results
-------

The figures below come from ``build/pnr/logs/1_floorplan.log`` and
``build/pnr/reports/2_place.rpt`` of that run.

==========================  ================================
Item                        Result
==========================  ================================
Die                         446.85 x 89.37 um (5.00:1)
Utilization (cells, taps,   48.02%
macros over the core)
Setup WNS at SS, ideal      -74.1 ps
clocks
Setup TNS at SS             -6.62 ns
Global route overflow       0 (trial route)
==========================  ================================

Failing paths
-------------

The worst paths were control logic, not wires::

   Startpoint: u_string_ctrl.u_len_path.read_pointer[2]
   Endpoint:   u_string_ctrl.u_len_path.wide_read[2]
          -74.1   slack (VIOLATED)
   Startpoint: g_lookup[1].u_lookup.u_table.u_macro
   Endpoint:   g_lookup[1].u_lookup.match[5]
          -52.9   slack (VIOLATED)

The macro path is expected to gain about 60 ps from the early SRAM clock
at the clock tree. The length-path read pointer decodes a 256-entry
address into the wide read register in one stage.

The congestion map showed the crowding on lookup pair 1 (offsets 2 and 3),
where the placer put the core-side register logic that gathers eight
128-bit read-back buses.

Fix that followed
-----------------

The read-pointer and scanner paths were restructured in the RTL, and the
read-back buses were replaced by one chain along the strip (run route-1 and
later).
