flat-01: both levels timed flat, and the clock at every instance
================================================================

The routed top of top-07 (after its ECO) and the routed slice of slice-06 were read together,
with the slice netlist linked under each of the four instances and each level's own extracted
parasitics (the slice's read with ``-path`` for every instance). ``make flat-timing clock-report``
ran all six sessions in 12 minutes on four threads.

Timing
------

::

    flat timing func SS: setup WNS -7.3 TNS -7.3 (1 violating), hold WNS 13.8 TNS 0.0 (0 violating)
    flat timing func FF: setup WNS 134.9 TNS 0.0 (0 violating), hold WNS 4.3 TNS 0.0 (0 violating)
    flat timing shift SS: setup WNS 3432.1 TNS 0.0 (0 violating), hold WNS 13.8 TNS 0.0 (0 violating)
    flat timing shift FF: setup WNS 3700.3 TNS 0.0 (0 violating), hold WNS 4.3 TNS 0.0 (0 violating)

No path across a slice boundary misses: setup has at least 230 ps there. The one miss is the
input ``wb_valid`` into the enable of a column write clock gate. Read flat, the port budgets count
from the register nearest the mean arrival over both levels (409.8 ps), while the top alone
averages 399.9 ps, so every port path reads about 10 ps worse than in the top's own sign-off,
where the same path meets.

Clock
-----

Insertion from each slice's clock pin is 160.2 to 160.7 ps (budget 200 ps), the SRAM clock pins run
29.6 ps ahead of the registers, skew inside a slice is 37 ps and across both levels 89.8 ps at SS,
and the latest sink is 448.9 ps from the clock port. Of 88 budgets, 82 are met. The six misses are
the spine offsets::

    u_slice0 SS  return spine ahead of the port registers     26.3 ps   MISSED (target 15, within 10.0)
    u_slice1 SS  forward spine spread                         20.2 ps   MISSED (limit 20)
    u_slice2 SS  forward spine after the port registers       28.5 ps   MISSED (target 15, within 10.0)
    u_slice3 SS  forward spine after the port registers       35.2 ps   MISSED (target 15, within 10.0)
    u_slice0 FF  forward spine after the port registers        0.6 ps   MISSED (target 15, within 10.0)
    u_slice1 FF  forward spine after the port registers        1.8 ps   MISSED (target 15, within 10.0)

The forward groups are balanced with delay cells, which keep only 0.45 to 0.65 of their delay from
SS to FF, so no one chain holds +15 ps at both corners (runs/top-05.rst and runs/top-06.rst).
Hold still meets across every boundary, at 25 ps or more at FF, because the forward groups are
never earlier than the port registers.

Not checked here: coupling between the top's wires over a slice and the slice's own wires, and a
second RC corner (the kit has one set of rules).
