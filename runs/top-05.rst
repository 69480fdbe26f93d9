top-05: the larger slice, and the clock balanced on global routes
==================================================================

The slice was rebuilt larger during these runs: its abstract is now 110.592 x 95.31 um (pin
field 3.024 to 52.938 um), and its clock report gives 179.7 ps of register insertion at SS and
118.8 ps at FF, where it was 245.8 and 139.3. The top was rebuilt from synthesis on the new views:
die 279.72 x 327.24 um, spine 134.46 um, west column 45.14 um, channel 11.23 um. Placed WNS was
+58.6 ps and the placement's global route left 80 tracks over on 76 edges (+52.2 ps).

Placement estimates against global routes
-----------------------------------------

On the clock tree of top-04, a global route moved the register tree far more than the slices' pins
(mean arrivals, ps)::

    placement slow slice 0 pin 234.0 return 461.7 forward 497.1
    groute    slow slice 0 pin 245.0 return 505.2 forward 537.9
    placement fast slice 0 pin 129.6 return 263.0 forward 277.8
    groute    fast slice 0 pin 138.1 return 291.4 forward 304.9

The return registers, balanced 18 ps ahead of the slice's port registers, came 14 ps after them,
and on global routes hold missed at 1,751 of them by up to 64 ps at SS and at 1,991 by up to 43
ps at FF. At FF it also missed by up to 28 ps at 1,886 write data and mask input registers. Repair
there took 8,191 hold cells (15.8% of the cell area, top-04).

The tree stage now routes globally as soon as the slices' trunk stands, and balances, repairs and
reports on those routes, routing each change incrementally. The routed stage also opened its
incremental route only after repair, so repair's changes went unrouted until detailed routing;
it now opens it first, and it stops before detailed routing while any edge is over capacity,
since the router itself goes on.

Column delay, not kept
----------------------

The forward groups sit about 85 ps after the column at SS, so the short paths from the column's
write data registers into them need hold cells, which placement puts at x = 52 to 55 um beside the
west pair's stage regions, where the overflow is. A delay cell at each register-tree net feeding
the column, chosen so that the column's mean met the slices' port registers, was tried twice. The
column's mean came to 541.5 ps against a target of 485.5 and spread over 90 ps, and hold cells
rose to 8,540 (10.1%), against 6,551 without it. The step was removed.

Clock groups
------------

With the new slice, the port registers' share at FF is 0.66 of SS (0.57 before), and the chains
can no longer bring the forward groups to +15 ps at FF while keeping them near +15 at SS. The free
forward registers now get two cells as well, which brought slice 1's forward spread from 52 to
20 ps. After the tree and repair, on global routes:

========= ======= ========= ======== ========= ======== ========
Slice     Corner  Forward   Forward  Return    Return   Window
                  offset    spread   offset    spread   (ps)
========= ======= ========= ======== ========= ======== ========
0         SS      +25.7     7.3      -16.5     8.0      49.4
1         SS      +29.3     20.2     -9.8      14.8     57.8
2         SS      +21.4     11.8     -16.8     9.8      52.2
3         SS      +35.7     8.9      -10.2     12.6     55.8
0         FF      +4.9      9.8      -15.1     8.8      28.3
1         FF      -2.3      18.8     -28.2     15.5     39.2
2         FF      +0.4      10.2     -19.4     10.2     28.8
3         FF      -1.8      11.3     -22.3     12.8     30.8
========= ======= ========= ======== ========= ======== ========

Three windows miss 50 ps at SS, and slice 1's forward spread at SS is just over 20 ps. Slice 3's
port registers end 25.8 ps after their target, because the east pair shares one tap and slice 2
took the driver.

Timing and route
----------------

======================================= ========= ========= ========= ========= =============== ===========
Stage (new slice)                       Setup WNS Setup TNS Hold WNS  Hold WNS  Hold cells      Overflow
                                        SS (ps)   SS (ps)   SS (ps)   FF (ps)   (share of area) (tracks,
                                                                                                edges)
======================================= ========= ========= ========= ========= =============== ===========
Tree, repaired on global routes         -40.8     -202.3    +9.2      +5.3      6,551 (7.1%)    434, 402
Routed stage, global route              -38.8     -171.5    +0.7      -15.6     6,551 (7.1%)    73, 69
Routed stage, after repair              -37.0     -204.8    +17.5     +6.8      11,895 (11.8%)  121, 116
======================================= ========= ========= ========= ========= =============== ===========

The tree stage's own figure of 434 tracks comes from its incremental route after repair; a fresh
route of the same database gave 73. On that fresh route only 95 endpoints miss hold at FF, 90 of
them rsp_data outputs, 4 forward registers and wb_error (-15.6 ps at worst), yet repair there added
5,344 hold cells. Two trials did not help and were not kept:

- Hold repair without margin in the routed stage: 5,057 cells were still added (11,608 in all,
  11.6%), and 136 tracks on 129 edges overflowed after repair.
- The crossing strip widened east up to the stage regions, to keep the cells it pushes out from
  packing the 4 um gap before the regions: the strip then covered a column of tap cells, which a
  partial blockage may not (DPL-0033), and placement failed.

Every setup miss is wb_valid into the enables of the four column gates of the write data (-27.0
to -37.0 ps). Hold repair on global routes went over the 10% limit. The routed stage stopped at its
overflow check (97 edges in its report), so detailed routing, fill, the GDS and the top's sign-off
did not run.
