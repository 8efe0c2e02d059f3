.. ============================================================================
.. rtl-freeze.rst
.. RTL freeze and the frozen outline
.. ============================================================================

RTL freeze
==========

The RTL is frozen at commit 67c6894. The runs after it changed only the
layout scripts, the bench and the documents, and run release-3 signed the
frozen RTL off at the A0 limits.

The outline was derived from the freeze netlist by the specification's
definition of utilization: standard-cell area with scan flip-flops and taps,
plus the macro area, over the core, at 48%. The table gives the result of
run release-3.

========================  =================
Figure                    Value
========================  =================
Die width                 449.55 um
Die height                89.91 um
Die area                  40,419 um2
Core                      447.39 x 87.75 um
Aspect ratio (die)        5.00
Utilization at floorplan  48.1%
Utilization at sign-off   50.6%
========================  =================

From the freeze on, an RTL change needs a reason from a report, a review or a
failing test, and is recorded here with that reason. None has been made.
