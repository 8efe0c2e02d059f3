.. ============================================================================
.. runs.rst
.. Table of layout runs of linosa_sce
.. ============================================================================

Runs
====

Each row is one run of the flow. Slack is setup at SS in func mode and hold
at the worst corner. Figures of routed runs are sign-off's, on extracted
parasitics. Earlier stages give the flow's own timer with ideal clocks
before the clock tree. A record of each run that decided something is
linked from the first column.

========================  ========  =========  ========  ========  =========  ========  =======  ===========
Run                       Commit    Stage      WNS (ps)  TNS (ns)  Hold (ps)  Overflow  Markers  Cells (um2)
========================  ========  =========  ========  ========  =========  ========  =======  ===========
`synth-1 <synth-1.rst>`_  c4b7aa5   synthesis  +10 est.  0         n/a        n/a       n/a      3,256
`place-1 <place-1.rst>`_  c4b7aa5   placement  -74.1     -6.62     n/a        0         n/a      n/a
`route-1 <route-1.rst>`_  4846f68   routed     -79.7     -0.164    +8.1       0         52       n/a
`route-2 <route-2.rst>`_  see note  routed     +44.6     0         +5.6       0         0        5,281
========================  ========  =========  ========  ========  =========  ========  =======  ===========

route-2 used the RTL as it stood between commits 4846f68 and ee91c1d and the
layout scripts of commit 9ed067b. DRC and LVS were not run on route-1 or
route-2.
