slice-04: global-route overflow and the routed slice
====================================================

Global routing overflowed by one track on 8 to 14 edges, all on M4, and all in the gcell
columns of the M5 straps in the logic south of the banks::

    violation type: Horizontal congestion
        comment: capacity:22 usage:23 congestion:1
        bbox = (37.6200, 15.3900) - (38.1900, 15.9600) on Layer -

Cause and fix
-------------

The via stacks from the M2 rails to the M5 straps took two horizontal M4 tracks each, since
they sat between tracks. Placing them on the M3 and M4 tracks gave M4 2% more capacity.
The rest came from placement: cells now swell where routes would fill four fifths of the
tracks. A lower density target (0.50) was tried and rejected, since it lengthened the wires
and raised the overflow to 43 edges.

=================================== ======== ========= ========= ==========
Figure                              Stacks   On tracks 0.9 swell 0.8 swell
=================================== ======== ========= ========= ==========
Global-route overflow (edges)       14       10        2         0
Setup WNS, slow, routed             +36.4    +33.5     +41.8     +55.0
Hold cells, share of cell area      --       --        7.1%      6.6%
=================================== ======== ========= ========= ==========

The routed slice
----------------

The last run reached fill, GDS and the timing views. At the slow corner the registers get the
clock 245.8 ps after the slice's clock pin, within 9.0 ps, and the SRAM clock pins 29.7 ps
ahead of them (20.6 ps at the fast corner). The register insertion is over the plan's 200 ps.

::

    routed: slow setup WNS 55.0 TNS 0.0 hold WNS 11.8
    routed: fast setup WNS 255.1 TNS 0.0 hold WNS 8.0
    routed: cells 20895 flops 5617 cell area 3337 um2 macros 2247 um2 core 8794 um2 utilization 0.635
    routed: hold cells 3638 area 219.3 um2, 6.6% of cell area

Not yet checked: the sign-off decks (DRC, LVS), IR drop, and timing on the sign-off
extraction.
