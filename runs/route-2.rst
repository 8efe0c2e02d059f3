.. ============================================================================
.. route-2.rst
.. Routed layout with crosstalk-free repair timing
.. ============================================================================

Run route-2: timing met at sign-off
===================================

The clock-tree, route and finish scripts of commit 9ed067b were run from the
floorplan on a netlist synthesized from the RTL as it stood between commits
4846f68 and ee91c1d (control paths partly restructured, read-back chain in).
Sign-off was run for slack, electrical, clocks, routing, placement and grid.

Cause and fix
-------------

In route-1 the router's repair timed estimated wires with crosstalk and read
-648 ps where the same database read -75 ps without it. Repair built chains
of small buffers against that figure (the window bus to lookup unit 4 went
through ten). Placement, clock-tree and global-route repair now time the
tables without crosstalk, and crosstalk is timed again only after detailed
routing. The M6 straps went from a 5.4 um to a 10.8 um pitch, and the
read-back buses were replaced by one chain along the strip.

Before and after
----------------

The table compares the two routed runs at sign-off.

==============================  ===========  ===========
Figure                          route-1      route-2
==============================  ===========  ===========
Setup WNS, func, SS (ps)        -79.7        +44.6
Hold WNS, FF (ps)               +8.1         +5.6
Router markers                  52           0
Clock-pin slew, TT (ps)         96.2         37.3
Port-register skew (ps)         39.2         39.2
Hold-buffer area (% of cells)   3.73         0.46
Electrical pins over limit, SS  2,244        1,706
==============================  ===========  ===========

Lines from ``report.json``::

   setup_slack_func_SS_ns   0.0446
   hold_slack_func_FF_ns    0.0056
   router_violations        0
   placed_cells             35933
   cell_area_um2            5281.0
   utilisation_pct          50.75
   die_width_um             449.55
   die_height_um            89.91

What failed or was not checked
------------------------------

Electrical still failed. The scan_en tree was resized by later repairs that
see no slew on a net held by case analysis (worst 380 ps), and m_len_valid
and s_str_tready had no port buffer behind their reset gates. DRC, LVS,
power, IR and the function group were not run on this layout.
