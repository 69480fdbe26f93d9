top-07: detailed routing within the reserve, an ECO on extracted wires, and the first GDS
==========================================================================================

The placement, tree and routed stage's global route are those of top-06, rebuilt from the same
inputs with the same figures (-31.6 ps at SS after the tree on global routes, 7,063 hold cells).

Detailed routing
----------------

After repair in the routed stage the global route exceeds the adjusted capacity by 185 tracks on
176 edges, at x = 52 to 55 um and at the column's corners, at most 5 tracks on one edge (110 edges
by 1, 26 by 2, 6 by 3, one by 5, as the report groups them). The router found free physical tracks
on every one of them. The adjustments hold back about 5.7 tracks on a horizontal gcell edge there
and 9.1 on a vertical one, so this overflow eats only the reserve. The stage now routes in detail
while no edge is more than 5 tracks over its adjusted capacity, and stops as before beyond that.

The router converged at once, with 4,408, 1,785, 1,454, 888, 598, 72, 53 and 0 violations in its
first eight iterations, in 222 s on four threads: 1,093,562 um of wire and 563,411 vias, no
antenna violation.

=========================================== ========= ========= ========= ========= =============== ========
Stage (extracted wires, the flow's timing)  Setup WNS Setup TNS Hold WNS  Hold WNS  Hold cells      Slew
                                            SS (ps)   SS (ps)   SS (ps)   FF (ps)   (share of area) misses
=========================================== ========= ========= ========= ========= =============== ========
Routed                                      -3.2      -3.2      +5.8      +6.1      10,991 (11.2%)  53
ECO, first round, filled                    +11.3     0         +0.1      -0.1      11,421 (11.7%)  9
ECO, second round, filled (final)           +11.5     0         +9.0      +4.9      11,487 (11.7%)  5
=========================================== ========= ========= ========= ========= =============== ========

The sign-off's own slack and limits on the routed layout gave setup -5.8 ps at SS (1 of 19,972
endpoints), hold +4.6 ps at the worse corner, and 38 slew misses at SS and 2 at TT. On the final
layout they pass: no setup or hold miss in either mode and corner, and no slew miss.

On the routed layout the one setup miss is wb_valid into the enable of column write gate 1, and
the slew misses are single long wires behind BUFx2, BUFx3 and INVx1 cells (at most 372.8 ps
against 320 at SS in the sign-off's timing, and two of them over 320 at TT).

ECO
---

A new stage between routing and fill mends these on extracted wires, in two rounds, the second
starting from the first's database:

- Each driver behind a slew or load miss takes the smallest cell of its kind and threshold voltage
  with twice its drive, for up to three rounds of timing (57 drivers in the first round, 5 in the
  second).
- A column write gate whose enable misses setup gets a BUFx2 ahead of its clock pin. Only gate 1
  missed (-3.2 ps), and it now meets with more than 11.5 ps, the worst gate being gate 3.
- Setup is repaired by sizing, then hold with the usual 5 ps margin. The delayed gate's input
  registers then need hold cells against wb_data: 430 in the first round, 66 in the second.
- Every net on a new, resized or moved cell loses its wires and is routed again (1,928 nets in the
  first round, 414 in the second). Both routes ended with no violation, after 14 and 24 iterations.

The first round's own timing read hold +3.0 ps at SS and +3.4 at FF, while a fresh extraction of
its database read +0.1 and -0.1 ps. The second round starts from such a fresh extraction, and its
figures above are the final stage's, also fresh.

Three trials were not kept:

- A whole repair of the limits on the routed database counted 1,129 slew misses, buffered 5,130
  nets with 5,372 buffers and resized 4,416 cells, which would have routed 13,659 nets again.
- Delaying every gate with less than 10 ps at its enable took gates 1 and 3, and 758 hold cells
  (12.0% of the area) instead of 430.
- Aiming the stronger drivers 10% under the slew limit took 122 drivers, crowded the column's
  corner at (45, 96) um, and the router still had about 60 violations at its 21st iteration. It
  was stopped.

Final layout
------------

The final stage fills the rows, writes the database, DEF and netlist, and the GDS is the DEF merged
with the kit's cells and the slice's own GDS (the macro register files have no layout). The
router's check on the filled layout finds no violation and no antenna violation. Cells 53,164
(6,253 um2), 11,487 of them hold cells (732.1 um2, 11.7%), utilization 53.7%.

.. image:: ../doc/images/routed_top.png
   :width: 60%

Sign-off
--------

The first whole sign-off of the final layout ran on four jobs. Its DRC deck had checked 11 of the
die's 185 windows after 22 minutes, which puts a whole deck at several hours, so that run was
stopped and the other checks ran again without DRC (``build/signoff-top/nodrc``), with the slice
chains' scan inputs listed as a static crossing in functional mode. Of the checks that reported:

- Passed: lock, design, bench (15 items), coverage, mutants (93% of all, 90% of control), gatesim
  (24 items), size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
  parasitics, corners, electrical, and slack (setup +6.6 ps at SS, hold +4.3 ps at FF and +13.8 ps
  at SS in the functional mode). Not applicable: rebuilt, frozen, antenna.
- lvs, open::

    fail shorts: 1 shorts: VDD to VSS to _01575_ to _01625_ (the database has no metal on M4 at 1.380 163.590 um)

  The GDS has the M4 of a VSS via stack from M5 down to M2 at the core's west edge, among the M4
  pins, and the database has no M4 there. The cause is not found yet.
- ir, open::

    fail drop/VDD: 2.7023 % (at most 1.8), 18.9 mV at _23125_ (43.902, 94.77)
    fail drop/VSS: 2.8824 % (at most 1.8), 20.2 mV at rebuffer8258 (43.929, 95.04)

  Both sit at the column's east edge beside the corner of slice 1, where the hold and repair
  buffers crowd between the crossing strip and the west pair's spine stages.

- clocks fails on clock-pin slew at the typical corner, on 3 of the top's 8,801 register clock
  pins, behind a spine-3 branch of the tree::

    fail slew/func/TT: 68.773 ps (at most 60), u_spine3.rd_valid_q$_DFF_P_/CLK; 3 of 8801 pins over

- sdc, constrained, exceptions, levels (the slice's PASS on the same GDS and RTL) and goals pass.

The verdict without DRC was ``SIGNOFF FAIL vrf: 25 passed; failed: clocks; open: ir, lvs, record;
not run: drc``. The slew miss is now listed as open too. Not judged: drc.
