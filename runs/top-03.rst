top-03: crossing strip at the column's edge, and the first clock tree
======================================================================

These runs used the slice's own views (abstract of the routed slice, 107.136 x 84.51 um) and the
floorplan of top-02. Timing is setup at the slow corner in the flow's mode, on placement or global
route estimates.

Cause of the overflow
---------------------

Counted on the guides of the top-02 route, about 5,000 nets cross the column's east edge inside
the spine band, and every horizontal layer there was at its adjusted capacity (per 5.7 um of
height, at x = 46.2 um)::

    y 96.9   M2 98  M4 96  M6 57   44.0 wires per um
    y 182.4  M2 97  M4 98  M6 56   44.0 wires per um

The cells made it worse. The 12 um beside the edge held 6,514 cells, 3,188 of them buffers that
placement put on the long wires from the column to the spine, and their pins took M2 and M3
tracks exactly where the crossing wires run. The spine stages' regions reached 3 um into the
column, so the west pair's stage registers sat at the column's corners. The worst gcell columns
were the M5 strap pair at 44.6 um (270 of 735 horizontal tracks of overflow), whose via stacks
take M4, and the corners at y 80 to 100 and 200 to 220 (574 tracks).

Fixes
-----

- A strip of 8 um centred on the column's east edge, within the spine band, is held to 20% cell
  density by a partial placement blockage. It stops 3 um short of the slices' corners, where
  rows end in fixed end caps that may not lie under it. The strip then held 2,985 cells.
- The spine stages' regions start 8 um east of the column instead of overlapping it.
- Global routes keep 10% of M4 and M6 in hand instead of 25%. These layers carry the straight
  crossing wires, and in the thinned strip they need little room for pin access. M2 and M3 keep
  25%.

Deeper regions for the west pair's stages (half the spine height), meant to spread their
crossing over more height, made it far worse: the stage cells spread, the wires grew by 20%, and
the regions' east edges overflowed as well. That change was taken back.

============================== ========== =========== ============= ======= ========== ==========
Run                            Strip      Region      M4, M6        Placed  Overflow   Global
                               density    clearance   adjustment    WNS     (tracks,   route WNS
                                          (um)                              edges)
============================== ========== =========== ============= ======= ========== ==========
top-02                         none       -3          0.25          +22.8   848, 804   -36.5
west regions half the spine    20%        4           0.25          -363.0  5359, 4816 -394.8
strip                          20%        4           0.25          +30.7   282, 277   -5.6
strip                          20%        4           0.15          +30.7   130, 126   -24.9
strip                          20%        4           0.10          +30.7   57, 53     -6.2
strip, kept                    20%        8           0.10          +76.6   155, 152   +60.5
============================== ========== =========== ============= ======= ========== ==========

The three runs at a clearance of 4 um share one placement, so they show the adjustment alone.
What is left sits at the west and inner edges of the west pair's stage regions, where placement
packs the stage registers against the region's boundary:

.. image:: ../doc/images/congestion_top.png
   :width: 45%

.. image:: ../doc/images/congestion_top_strip.png
   :width: 45%

The overflow is not cleared, so the top was not routed in detail.

Clock tree
----------

The tree is built in flow/top/cts.tcl. The slices' clock pins are taken off the clock before the
tree builder runs, which builds one tree for the column and the spine stages, gated branches
included, with a skew bound of 20 ps. The slices then get a trunk of their own along the spine's
centre line: a root buffer beside the clock pin, a tap at the clock pins of each pair, a relay
for the east pair, and a driver beside each slice's pin. Each slice's port registers see the
clock at the pin's arrival plus the slice's own insertion (245.8 ps at SS, 139.3 ps at FF, from
the slice's clock report).

The east pair's pins cannot be reached early enough for a register tree of about 400 ps, so the
register tree waits behind delay buffers at its root until the latest slice meets its target.
The drivers are then sized, and a pair that stays early waits behind buffers at its tap. The
forward registers get a delay buffer ahead of each of their two clock gates and one ahead of
their three free registers.

In the first run the hand-placed root and delay buffers were moved 48 um out of the column by
legalization, because the legalizer keeps cells of no group out of every region, and the column
is all regions. The trunk got shorter after tuning, and every slice came early by 20 to 30 ps
(slow corner, placement estimates)::

    slow slice 0 pin 243.4 port registers 489.2 forward 538.2 (+49.1) return 494.6 (+5.4) window 76.2 ps
    slow slice 2 pin 251.1 port registers 496.9 forward 563.1 (+66.2) return 522.3 (+25.4) window 80.2 ps
    fast slice 0 pin 130.8 port registers 270.1 forward 283.8 (+13.7) return 263.9 (-6.2) window 31.7 ps

The clock cells now join the region they lie in and are legalized before each measurement. With
that, the tree came out as below (placement estimates; port registers are the slice pin's arrival
plus the slice's insertion; forward and return are the spine groups' mean, range and offset from
the port registers; the window spans both groups and the port registers)::

    slow slice 0 pin 202.7 port registers 448.5 forward 463.7 (461.0 to 479.1, +15.2) return 419.9 (418.5 to 420.9, -28.6) window 60.6 ps
    slow slice 1 pin 206.2 port registers 452.0 forward 467.2 (464.8 to 483.4, +15.2) return 435.4 (434.1 to 436.3, -16.6) window 49.3 ps
    slow slice 2 pin 225.9 port registers 471.7 forward 489.1 (484.1 to 495.2, +17.4) return 447.5 (446.2 to 448.6, -24.1) window 48.9 ps
    slow slice 3 pin 225.9 port registers 471.7 forward 480.0 (472.5 to 497.0, +8.3) return 445.5 (442.3 to 447.7, -26.2) window 54.7 ps
    slow column mean 425.4 min 412.5 max 446.1 spread 33.6 ps
    fast slice 0 pin 113.5 port registers 252.8 forward 250.4 (247.8 to 255.8, -2.4) return 229.6 (227.5 to 231.1, -23.2) window 28.3 ps
    fast slice 1 pin 115.8 port registers 255.1 forward 258.6 (255.5 to 266.7, +3.5) return 243.3 (241.9 to 245.0, -11.8) window 24.8 ps
    fast slice 2 pin 132.6 port registers 271.9 forward 280.5 (274.5 to 284.6, +8.6) return 258.8 (257.2 to 260.2, -13.1) window 27.5 ps
    fast slice 3 pin 132.7 port registers 272.0 forward 262.7 (257.6 to 274.9, -9.2) return 248.5 (244.7 to 251.2, -23.5) window 30.2 ps

============================== ========= ========= ========= =========
After the tree, after repair   slice 0   slice 1   slice 2   slice 3
============================== ========= ========= ========= =========
Forward spread, SS (ps)        18.1      18.6      11.1      24.5
Return spread, SS (ps)         2.4       2.2       2.4       5.4
Window, SS (ps)                60.6      49.3      48.9      54.7
Window, FF (ps)                28.3      24.8      27.5      30.2
============================== ========= ========= ========= =========

Against the plan, the return registers come 17 to 29 ps ahead of the port registers at SS instead
of 15, so the window misses 50 ps at slices 0 and 3. The forward registers are 8 to 17 ps behind
at SS, as planned, but only -9 to +9 ps at FF, since the slice's insertion shrinks by 43% from SS
to FF and the top's short delay branches less. Slice 3's forward group spreads 24.5 ps, over the
20 ps aim, because its three free registers sit 16 ps after its gated ones.

Timing after the tree and repair (placement estimates): setup WNS -35.5 ps and TNS -135.1 ps at
SS, from wb_valid into the enable of the column's input clock gates, whose clock arrives ahead of
their registers by the gated branch's own insertion, so the port's share of the period is 150 ps
short there. Setup WNS +121.2 ps at FF. Hold WNS +9.6 ps at SS and +6.4 ps at FF, after 4,341
hold cells (323 um2, 5.6% of the top's standard-cell area of 5,815 um2).

Not run
-------

Global route after the tree, detailed route, fill, the GDS merge and the top's sign-off did not
run: the overflow above is not cleared, and the rule is no detailed route with overflow. The
scripts for those stages (flow/top/route.tcl, flow/top/final.tcl and the make targets top-routed
and top-final) are written but have not run.
