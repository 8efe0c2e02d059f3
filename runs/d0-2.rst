.. ============================================================================
.. d0-2.rst
.. D0 with a 200 um macro tap reach
.. ============================================================================

Run d0-2: macro taps within 200 um
==================================

Run d0-1's settings with the macro taps' reach raised to 200 um
(MACRO_TAP_REACH, a new setting of the tree stage), still at two taps a
tree net, ``make d0_layout THREADS=4 PNR_DIR=build/d0-t2/pnr``. Only the
flow's own figures were read, since the run decided against itself.

The taps took tree nets up to 173 um away. After the tree stage's repairs
the leads spread from 0.9 to 108.7 ps: the long tap wires were estimated at
placement and came out slower, and the nets that the first macros took were
full, at two taps, for the later ones. The slowest clock pin edge was
83.8 ps, at the input of ``u_out_buffer.g_pair[1].u_high``'s gate, at the
end of a 173 um tap wire. Global route read -12.6 ps of setup before its
repair, and the route stage ended at +23.7 ps.

The worst setup path by the route stage's timer ran into the output
buffers' read path, whose macro clock came late.

The table sets the run against C1 (release 1.4) and run d0-1.

==============================  ==============  ==============  ==============
Figure                          C1              d0-1            d0-2
==============================  ==============  ==============  ==============
Setup at the route stage        n/a             +1.6 ps         +23.7 ps
Macro clock leads               55.0 to 96.9    1.2 to 91.3     0.9 to 108.7
Slowest clock pin edge          58.0 ps         51.1 ps         83.8 ps
==============================  ==============  ==============  ==============

Decision: a reach of 100 um with no bound on the macro taps of one net
(run d0-3).
