.. ============================================================================
.. c1-patch.rst
.. Size of the C1 change before the build
.. ============================================================================

Run c1-patch: the C1 change sized on C0's netlist
=================================================

Revision C1 is a metal-only change on C0's routed database, so the change
had to be sized and mapped onto the spare cells before the stage was
written. ``make c1_patch_compare`` (the rules of run b1-patch, now one
definition in ``tools/b1_compare.mk`` used by both revisions, output in
``build/c1/compare/``) compares C0's routed netlist ``build/c0/eco/final.v``
(sha256 ``b7924ad842e86007``, 45,109 instances without fillers) with the
synthesis of C1's patched RTL ``build/c1/synth/linosa_sce.v`` (sha256
``16b9a3bc40636c80``, 26,306 cells). The run used 4 threads and took 50 s.

1. Method
---------

The method is run b1-patch's, section 1: functional mode with scan_en at 0,
registers paired by name, every register's data input and every clock-gate
enable compared as a point of its own, a sweep that lists the points that
differ and a proof that every other point is equal. C1 adds no register.

This comparison checks a register's data input also while its clock gate is
closed, which sign-off's equivalence check does not. B1's hand patch loads
core_rdata[31:0] from the ESCAPES select only in CORE_DECODE, where B1's
synthesis loads it in every state, so those 32 points differ between any
routed netlist from B1 on and a fresh synthesis. The same comparison of C0's
netlist with C0's own synthesis was run to separate them. It listed exactly
those 32 points and proved the rest equal.

2. Changed registers and enables
--------------------------------

The sweep listed 39 points, and the proof found every other point equal. The
seven points that C1 adds to C0's own 32 are listed below.

======================================  ======  ======================================
Register or enable                      Points  Change
======================================  ======  ======================================
``u_reg_port.state[1]``                 1       needs-core decode
``u_reg_port.core_req``                 1       needs-core decode
``u_reg_port.reg_ack``                  1       needs-core decode
``u_reg_port.reset_error``              1       needs-core decode
``u_reg_port.u_gate_rdata`` enable      1       needs-core decode
``u_reg_port.reg_rdata[0]``             1       ID bit 0, 1 to 0
``u_reg_port.reg_rdata[1]``             1       ID bit 1, 0 to 1
======================================  ======  ======================================

The request gate ``u_reg_port.u_gate_request`` is not among them, because
the request to the core already requires the core-running level. A full
regraft of the 39 cones would remove and add 623 instances.

3. Mapping onto the spares
--------------------------

The five decode points share one net in C0's netlist, the output of
``u_reg_port._0517_`` (OA332x1), whose fan-in reaches only addr_seen,
wdata_seen and we_seen. It drives three gates (``u_reg_port._0520_``,
``_0541_`` and ``_0895_``), and every path from the decode to the five
points passes through them. The change gates that net with the read and
the core-running level, which the port holds as complements (QN):

.. code-block:: text

   needs_core' = needs_core AND NAND(we_seen QN, core_running QN)

This takes one NAND2 and one AND2 spare. The netlist of C0 with that edit
and the two ID tie moves was proved equal to C1's synthesis, with scan_en
at 0 (equivalence check in strict mode, clock gates as enables, EQUIVALENT).
The complementary reading, an OR of the net with the AND of both
complements, was proved NOT-EQUIVALENT, which settled the net's polarity.

The unused spares of those functions nearest the three gates are listed
below. The change fits in group 14 at the register port, and groups 10 and 4
are 30 um away.

=====  ==========  ==============  ========
Group  Cell        Place (um)      From aim
=====  ==========  ==============  ========
14     u_nand_1    75.2, 87.8      1.0 um
14     u_and       75.3, 88.6      2.0 um
14     u_nand_0    76.0, 88.6      2.7 um
10     u_nand_1    47.5, 84.5      29.9 um
10     u_and       47.9, 83.4      30.6 um
4      u_nand_0    80.3, 61.3      31.1 um
=====  ==========  ==============  ========

The ID bits need no spare. Each moves from one tie cell of its pair to the
other.

4. Not checked
--------------

The comparison of C0 against its own synthesis stands for the claim that
the 32 core_rdata points come from B1's hand patch and not from C1. Timing
of the change was not estimated here, because the decode runs at cfg_clk
with 5 ns of period. Run c1-eco gives the routed figures.
