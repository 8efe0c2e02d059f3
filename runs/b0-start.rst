.. ============================================================================
.. b0-start.rst
.. Starting figures for the B0 ECO on the A0 layout
.. ============================================================================

Run b0-start: the A0 layout against the B0 limits
=================================================

``make b0_start`` was run on the layout and the parasitics of run release-3.
It times the routed A0 design at the B0 stepping's hold uncertainty (10 ps
instead of 5 ps) and lists the data nets over the B0 transition limit
(90 ps instead of 120 ps) at SS.

Results
-------

The table gives the figures that the ECO starts from.

=====================================  ===========  ===========
Figure                                 SS           FF
=====================================  ===========  ===========
Data nets over 90 ps                   58           not judged
Worst data-net transition (ps)         117.2        not judged
Hold WNS at 10 ps uncertainty (ps)     +25.3        +2.9
Hold TNS (ps)                          0            0
Failing hold endpoints                 0            0
=====================================  ===========  ===========

The worst nets are single-load repair buffers (BUFx2 to BUFx4) driving 40 to
46 um of wire, and a few AO221 and OA21 outputs::

   117.2   1   46.0   rebuffer6563/Y (BUFx4_ASAP7_75t_R)    net6563
   114.9   1   43.4   rebuffer6571/Y (BUFx3_ASAP7_75t_R)    net6571
   110.6   1   41.8   rebuffer14719/Y (BUFx3_ASAP7_75t_R)   net14719
   108.7   1   27.1   _5499_/Y (AO221x2_ASAP7_75t_L)        _3953_

The ten worst hold endpoints at both corners are register-port inputs into
their first flip-flops (reg_wdata and reg_addr), with 25 ps of slack at SS
and 3 ps at FF. No SRAM input, scan path or internal register is among them.

What follows
------------

The B0 ECO has 58 nets to fix by upsizing or splitting, about 0.2% of the
instances, against the 5% that the ECO may touch, and no hold endpoint fails
at 10 ps yet. The ECO script itself has not been written.
