flat-02: both levels timed flat, and the clock at every instance, on top-08
===========================================================================

The final top of top-08 (after its ECO) and the routed slice of slice-06 were read together, as in
flat-01: the slice netlist linked under each of the four instances, each level's own extracted
parasitics, the slice's read with ``-path`` for every instance (``make flat-timing
clock-report``).

Timing
------

::

    flat timing func SS: setup WNS 2.4 TNS 0.0 (0 violating), hold WNS 13.2 TNS 0.0 (0 violating)
    flat timing func FF: setup WNS 141.3 TNS 0.0 (0 violating), hold WNS 4.6 TNS 0.0 (0 violating)
    flat timing shift SS: setup WNS 3418.1 TNS 0.0 (0 violating), hold WNS 15.1 TNS 0.0 (0 violating)
    flat timing shift FF: setup WNS 3689.2 TNS 0.0 (0 violating), hold WNS 4.6 TNS 0.0 (0 violating)

Every path meets in both modes at both corners. The port path that missed by 7.3 ps in flat-01
(``wb_valid`` into a column gate's enable) now meets: the ECO delays gates below 6 ps of enable
slack, and gates 0 and 1 were delayed.

Clock
-----

Insertion from each slice's clock pin is 162.1 to 162.3 ps at SS (budget 200 ps), the SRAM clock
pins run 29.6 ps ahead of the registers, skew inside a slice is 37.2 ps, the latest sink is 465.5
ps from the clock port (limit 595 ps), and skew across both levels is 81.6 ps at SS and 56.0 ps at
FF (limit 100 ps). Of 88 budgets, 80 are met; the eight misses are the spine offsets::

    instance   corner  forward after   return ahead   (target 15 ps, within 10)
    u_slice0   SS        6.0             25.7 MISSED
    u_slice1   SS       12.4             29.6 MISSED
    u_slice2   SS       22.6             10.2
    u_slice3   SS       29.8 MISSED       2.6 MISSED
    u_slice0   FF       -2.0 MISSED      15.4
    u_slice1   FF       -3.6 MISSED      21.8
    u_slice2   FF        2.6 MISSED      12.3
    u_slice3   FF        4.1 MISSED      11.5

The tree stage balanced the groups on global routes (run top-08: forward +17 to +25 ps and return
-7 to -15 ps at SS). On extracted wires the west pair's clock pins arrive 4 to 5 ps later and the
east pair's 14 to 15 ps earlier at SS than the tree stage read, and the groups drift as above. The forward groups sit 2 to 4 ps before the port registers at FF on slices 0 and
1, yet hold across every boundary meets, at 4.6 ps or more at FF.

Not checked here: coupling between the top's wires over a slice and the slice's own wires, and a
second RC corner (the kit has one set of rules).
