.. ============================================================================
.. d0-4.rst
.. D0 with a transition margin on global routes
.. ============================================================================

Run d0-4: repair on global routes 20% under the limit
=====================================================

Run d0-3's layout with the route stage's repair on global routes holding
transition 20% under the limit (a trial setting of flow/route.tcl, since
taken out), ``make d0_layout THREADS=8``, and sign-off in full but for the
checks after the timing ones.

The repair added buffers over the whole layout: the route stage ended at
+6.7 ps, and its last repair kept one round with 11 pins at or over its
guarded limit. Sign-off's setup fell to +15.9 ps at SS, on
``g_lookup[3].u_lookup.follow_e4[5]`` to ``match[5]``, and its electrical
check still failed on three pins: ``load_slew27325/A`` at 115.9 ps, on a
scan_en buffer net, and ``u_reg_port._0762_/C2`` at 101.7 ps, on a data net.

===============================  ==================  ==================  ==================
Figure                           C1 (release 1.4)    d0-3                d0-4
===============================  ==================  ==================  ==================
Setup WNS at SS                  +33.5 ps            +40.5 ps            +15.9 ps
Hold WNS at FF (10 ps)           +6.6 ps             +10.8 ps            +10.8 ps
Pins over 90 ps at SS            0                   8, at most 102.3    3, at most 115.9
===============================  ==================  ==================  ==================

Decision: the margin cost 25 ps of setup and moved the misses to other
nets, so it was taken out, and the last violations are left to a scripted
ECO on d0-3's routed layout (run d0-5).
