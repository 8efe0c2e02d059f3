.. ============================================================================
.. d360-nodt.rst
.. The spare tie check on a placement without dont_touch
.. ============================================================================

Run d360-nodt: the spare tie check on a placement without the dont_touch
========================================================================

``make spare_ties_probe THREADS=4`` was run at the commit of run d360-1's
sign-off. It builds the derivative's floorplan and placement again in a
folder of its own, ``build/d360-nodt/pnr``, with ``SPARE_DONT_TOUCH=0``:
flow/spares.tcl then places and fixes the spare groups and ID tie pairs as
usual but leaves their cells and nets free of dont_touch. It then runs the
project's check ``spare_ties`` on the placed DEF, and passes only if that
check fails with its own verdict.

1. Result
---------

The check failed with 80 faults, and the probe passed. Its summary lines
read as follows::

   spare_ties: 36 spare groups and 8 ID pairs in the netlist, 36 and 8 in the layout
   spare_ties: 0 of 8 ID pairs stand side by side in one row with their netlist loads
   spare_ties: 0 of 36 groups keep their netlist tie alone, holding 0 of 894 spare inputs (scan input, scan enable and clock left out)
   spare_ties: 894 spare inputs held by a tie other than their group's own
   FAIL spare_ties: 80 faults, such as ID bit 0: 1 loads of u_reg_port.g_id[0].u_id_bit.u_low in the netlist are off its net, such as u_reg_port._0756_/B3
   PASS spare_ties_probe: the spare tie check failed on build/d360-nodt/pnr/2_place.def, as it must

2. What the repairs did
-----------------------

The tie-fanout repair ahead of global placement left the groups' ties in
place in both runs, because the cells are fixed, and inserted 88 TIELO and
6 TIEHI cells for the rest of the netlist. The place stage's later repairs
then took every spare input off its group's tie: each group ended with 15
or 16 tie cells, named after the loads that they serve, and every ID bit
lost one or two of its loads to a new tie. The placed DEF holds 683 tie
cells, against 138 in run d360-1, whose spare cells and nets are under
dont_touch. The ID tie cells still abut, so a check of their places alone
would have passed; the check also holds each tie to its netlist loads.

On run d360-1's routed layout the same check passes: 8 of 8 ID pairs side
by side with their loads, and 36 of 36 groups on their own tie, holding all
894 spare inputs.
