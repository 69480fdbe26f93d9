slice-03: first routed slice
============================

The first route of the second RTL closed its signals but failed the router's final check
with 2,008 faults, all between the rails and the macros::

    Violations left: 1000 Metal Spacing on M1, 1000 Metal Spacing on M2, 8 Lef58EolKeepOut on M2.
      12 at ( 8.36 51.83 ) - ( 8.37 53.20 ): pins or wires hemmed in by obstructions or supply wires

An earlier route on the first RTL had also left nine M4 spacing faults at the pins on the
south edge, and rails half outside the die, because the core filled the die.

Cause and fix
-------------

The rows and their rails reached the macro edges (halo 0), against the macros' M1 to M3
obstruction. The rows and rails now stop 0.54 um from every macro. The die gets 2.16 um
below the rows, a multiple of the M4 pitch and the row height, so that the pins' access
wires have room and the macros stay on the M4 grid of their pins, and 0.27 um above them.

The global route still overflowed, on 8 and then 14 edges, all on M4 in the logic south of
the banks; slice-04 follows that.

========================= ========= ========
Figure                    Before    After
========================= ========= ========
Router faults             2,008     0
Global-route overflow     8         14
Setup WNS, slow, routed   +39.7     +36.4
========================= ========= ========
