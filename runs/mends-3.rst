.. ============================================================================
.. mends-3.rst
.. Layouts of the RTL with counted zero-length strings
.. ============================================================================

Run mends-3: every level on the RTL with counted zero-length strings
====================================================================

The RTL that counts zero-length strings (run port-defects, section 4) added
about 1,000 registers to string control: the 32-place store of zero-length
counts, the head's count and the length credit, less the spare-end counters
that it replaced. Synthesis grew from 25,918 to 26,713 cells on A0. Every
level was laid out again, A0 by the whole flow, B0, B1, C0 and C1 by their
scripted ECOs on the new routed databases, and the grade, the derivative and
D0 by their own runs.

First pass
----------

The first ``make signoff SIGNOFF_ARGS=--record`` on commit 8285c89 signed
off A0, the grade and the derivative, and failed the rest. The faults were:

=====================================  ==========================================
Level and check                        Reading
=====================================  ==========================================
A0 to C1, own clock check              73.8 ps at the input of a leaf buffer of
                                       the jump chain's E6 gate, 60.6 ps at a
                                       trunk buffer (limit 60)
B0 to C1, sign-off transition          93.0 ps at a scan enable buffer
                                       (limit 90)
B0, B1 and C0, own ECO share base      A0's, B0's and B1's instance counts had
                                       changed
Derivative, own clock check            64.8 ps at an output buffer macro's pin
D0, sign-off clocks and transition     port skew 68.4 ps (limit 41.6), leaf
                                       buffer inputs up to 111.7 ps
=====================================  ==========================================

Causes and changes
------------------

The jump chain's E6 gate was left by the tree builder with two leaf buffers
80 um apart, and at its largest size it drove the far one at 73.8 ps. The
clock-net repair had moved that buffer towards the gate in each round, which
only lengthened the buffer's own net. Moving the gate to the middle of its
two loads was tried and gave 76.6 ps. The repair now splits, once per
driver, a wire of more than 30 um from a gate to a leaf buffer, or from any
driver to a macro pin, with a BUFx12f half-way (flow/clock.tcl). On A0 the
gate's net then reads 57.2 ps at sign-off. The repeater is added on placement
estimates, because the timer refuses a net whose extracted parasitics lack a
pin.

Sign-off read the trunk net behind clkbuf_1_0_0 at 60.6 ps where the flow's
extraction read 54.4 ps. A0 now holds the nets of the tree's top three
levels 6 ps under the repair's aim (CLOCK_TRUNK_MARGIN in flow/a0.mk). An aim
of 53 ps for every net was tried first, and it moved register sinks of five
gate nets without bringing them under it.

B0's repair held data nets 10% under 90 ps, and sign-off read a scan enable
buffer that the flow had read under 81 ps at 93.0 ps. At 20% the repair
added 256 buffers in one pass and left a BUFx2 at 124.5 ps. At 15% it passes
(flow/eco.tcl).

D0's tree, built to 50 ps at the leaves, came out about 70 ps later at the
port registers than its estimate, with trunk nets at 66 to 82 ps. Built to
40 ps as on the grade and the derivative, it meets the clock-net limit. Its
port skew repair moved five taps onto one leaf net, whose registers then came
out 45 ps late, so the repair now feeds at most two port taps from one tree
net (flow/d0.mk). D0's port skew still ends at 42.8 ps at SS against 41.6 ps,
at the m_code output registers, 43 ps after the mean of the port registers.
Two further trials did not mend it: a port lead of 4 ps left a port register
group with no tree net within reach of its tap, and a port skew aim of 8 ps
gave 42.8 ps again.

Result
------

The second ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, at commit
467d981, gave the verdicts below. Setup is at SS and hold at the worst
corner, both from sign-off; the clock check is the project's own.

======  =================  =========  ==============  ===============================
Level   Sign-off           Setup      Hold            Own clock check
======  =================  =========  ==============  ===============================
A0      PASS, 27 passed    +21.2 ps   +9.4 ps (5)     FAIL: port skew 50.7 ps,
                                                      clock pins 57.3 ps
B0      PASS, 28 passed    +20.7 ps   +10.1 ps (10)   FAIL: port skew 50.8 ps
B1      PASS, 28 passed    +22.9 ps   +10.1 ps (10)   FAIL: port skew 50.8 ps
C0      PASS, 28 passed    +24.7 ps   +9.9 ps (10)    FAIL: port skew 50.8 ps
C1      PASS, 28 passed    +24.7 ps   +9.9 ps (10)    FAIL: port skew 50.8 ps
5600    PASS, 28 passed    +9.9 ps    +13.4 ps (10)   PASS: 56.1 ps, skew 31.7 ps
360     PASS, 28 passed    +30.2 ps   +13.7 ps (10)   PASS: 59.1 ps, skew 37.6 ps
D0      FAIL (clocks)      +0.2 ps    +14.1 ps (10)   FAIL: port skew 45.4 ps
======  =================  =========  ==============  ===============================

The own check's port skew on A0 to C1 is set by the register that drives
s_str_tready, 50.7 ps from the mean of the 436 port registers of core_clk,
where sign-off's port skew reads 38.0 ps and passes. The two checks count
port registers apart, and the cause on this layout was not found in the
session. The trunk margin that took the trunk pin from 60.6 to under 57.3 ps
changed the tree's arrivals, and the layout before it read 34.5 ps by the
own check. Bench, coverage and mutants pass on every level (93% of all
mutants and 95% of control ones on A0, with mutants 9, 28 and 104
surviving). B0 was proved equivalent to A0, and B1, C0, C1, the derivative
and D0 each to its patched synthesis and RTL. Sign-off's ECO shares are B0's 1.31%
of A0's 45,851 instances and B1's 1.08% of B0's 46,128, and the base counts in the configurations were
renewed for A0, B0 and B1.

No release run was made of these layouts, because they do not pass.
