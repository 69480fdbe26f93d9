top-08: a grid for the bumps, the rail stacks on tracks, and the port budgets' reference in the flow
======================================================================================================

Top-07's sign-off left the IR drop, one LVS short, the clock-pin slew at spine 3 and, outside the
command, the hold cells at 11.7% of the standard-cell area. This run found the cause of each from
top-07's own layout and reports, changed the grid, the constraints and the flow for them, and
judged each change at placement or at the routed stage's global route before routing.

What top-07 showed
------------------

- **DRC and LVS.** The stopped DRC deck had left markers for 11 windows. Read against the stock
  rules, the only others were M4.W.3, M4.S.1 and M4.AUX.3, about 50 of each in every window, all on
  the M4 landing pads of the via stacks from the M2 rails to the M5 straps. Without ``-ongrid``
  those pads sit on the rail's own line, between two M4 tracks. The LVS short at (1.380, 163.590)
  um is the same pad: it sits at y = 163.620 um and its lower edge meets the upper edge of a west
  pin's M4 wire on the track at 163.596 um. The slice places its stacks on the M3 and M4 tracks and
  has neither.
- **IR drop.** The sign-off's current file put the drop in the column's M5 straps: each 0.12 um
  strap (about 3.9 ohm/um) carried 0.6 to 0.7 mA for up to 5.4 um from its M6 crossing, with M6
  straps 10.8 um apart, and every M2 rail reached a via stack only every 10.8 um.
- **Hold cells.** Of the 11,487 hold cells, 3,944 sat behind output buffers, 3,440 at the input
  registers, 2,364 at the spine registers' data inputs and 1,349 on scan inputs. Sign-off read an
  output path with one hold cell at +61 ps of hold slack at FF, and an input path at +27.5 ps: the
  flow padded them for budgets that sign-off does not ask. The SDC's port budgets count from the
  register nearest the mean clock arrival, which the SDC picks from the timing it reads. The flow
  read it before any wires were estimated, and with both corners loaded one register must serve
  both: the best one sat 18 ps ahead of the mean at FF and 42 ps ahead at SS, while sign-off, one
  corner a session, takes a register at each corner's own mean.

Grid trials
-----------

The drop was estimated at placement with the flow's own solver, the per-instance power of top-07's
sign-off, the kit's resistances and the bumps as feed points (one point a bump, 50 um apart for
each rail, as the plan states), VDD / VSS in %:

============================================================ ============= =============
Grid (M5 pitch, M6 pitch, M8 and M9 pitch, in um)            top-07's      own
                                                             placement     placement
============================================================ ============= =============
10.8, 10.8, 5.4                                              3.57 / 4.03   3.31 / 3.47
10.8, 5.4, 5.4                                               2.99 / 3.49   --
5.4, 10.8, 5.4                                               1.98 / 2.35   1.70 / 2.02
5.4, 5.4, 5.4                                                1.57 / 1.96   1.50 / 1.78
5.4 and 9 more M5 straps in the column, 10.8, 5.4            --            1.27 / 1.65
============================================================ ============= =============

The same estimate read top-07's placement at 3.15% on VDD fed over every M9 strap, where the
sign-off read 2.70% on the routed layout, so it reads about 15% high. M5 straps 2.7 um apart
everywhere (with M6 at 5.4) left the placement's global route 318 tracks over on 283 edges,
against 64, and placed WNS at -41.0 ps, so they were not kept. The M8 and M9 straps cannot be
wider than 2 um.

Constraints and flow
--------------------

- Inputs take the specification's least outside delay, 2% of the period, for hold (the SDC had 0).
- Each stage reads the SDC again once wires are estimated or extracted.
- In the flow's two-corner sessions the reference register was first taken nearest the fast
  corner's mean, which cut the tree stage's hold cells from 8,794 to 5,662 on the same
  placement. But that register's place against the slow corner's mean moved from session to
  session (57 ps ahead of it in one ECO round), and hold repair chased it, so the flow went back to
  the SDC helper's register, nearest both means, which on the final tree sits within 2.1 ps of both.
- The free spine registers' chains start with a buffer, never a delay cell (top-07's clock-pin
  slew).

The new SDC changed the synthesized netlist slightly (18,048 cells against 18,046), and with it
the placement: the column's cells now fill the column's whole height (HPWL 963,500 um against
923,500 um), on every grid tried.

Routed-stage global route
-------------------------

================================= ========= ========= ========= =============== ===========
Grid, placement                   Setup WNS Hold WNS  Hold WNS  Hold cells      Over the
                                  SS (ps)   SS (ps)   FF (ps)   (share of area) reserve
================================= ========= ========= ========= =============== ===========
M5 5.4, M6 5.4, two-corner ref    -47.9     +22.0     +8.0      13,100 (13.7%)  204 edges, 6
M5 5.4, M6 5.4, fast-corner ref   -47.2     +27.5     +6.7      13,502 (14.3%)  183 edges, 6
M5 5.4, M6 10.8, fast-corner ref  -15.1     +17.1     +8.1      9,424 (9.7%)    73 edges, 6
same, 9 more M5 straps in column  -39.4     +18.1     +7.4      8,571 (8.7%)    97 edges, 5
M5 5.4, M6 10.8, helper's ref,    -21.3     +12.3     +7.1      7,596 (7.7%)    217 edges, 6
rail ends fed (final)
================================= ========= ========= ========= =============== ===========

With M6 at 5.4 um the placement gave a register tree of 365 to 453 ps (88 ps of skew, against 318
to 354 ps in top-07), slices 1 and 2's return groups came 4 and 13 ps after their port registers
at FF, and the spine registers' data inputs took 5,513 hold cells. With M6 at 10.8 um the tree
stage balanced every return group 4 to 15 ps ahead of its port registers at both corners.

The worst edge, 6 tracks over in three of the four, is the gcell that straddles slice 1's
north-west corner, where the slice's obstruction takes 6 of its 28 tracks; the route check lets
that one edge through. The router then finished with no violation.

A trial not kept: a chain of two delay cells ahead of each of the four output gates, tuned to the
other registers' mean, cut the tree stage's hold cells from 8,794 to 6,182, but spread the
column's clock over 88 ps at SS and left setup at -69.5 ps there.

The first whole sign-off with DRC
---------------------------------

The layout of the third row above went through both ECO rounds and to GDS, and the whole sign-off
ran on it (``build/signoff/vrf``, first run). Its DRC deck read 185 of the die's 924 windows in about
half an hour on twelve workers and found one rule beyond the stock blocks' set::

    fail rule/M4.W.3: 1203 of 'M4 vertical width may not be an even integer multiple of its minimum
    width' at (49.48, 292.72) in vrf, (49.36, 292.72) in vrf, (46.78, 292.72) in vrf and 1200 more

Every one of them lies on an SRAM's M4 supply bar inside a slice (``make check-sram-markers``): the
via landings from the slice's M5 straps are 0.096 um tall, as the bars are. At the slice's own
sign-off the SRAMs are black boxes drawn as their pins, and a marker inside a pin is the
abstract's own; at the top the slice is drawn from its GDS, in which the SRAMs have no layout, and
sign-off does not attribute these markers. The row stays open with its reason starting 'tool:',
and the own check stands in. The M4 markers at the top's own via stacks of top-07 are gone.

The same run passed lvs (the short is gone; only its pending row failed), and found:

- ir: 2.62% on VSS at (43.9, 95.0) um, and a bump point that lay on no wire of VDD (a strap that the
  grid cuts 0.4 um from the notch);
- slack: setup -1.1 ps at SS on ``wb_valid`` into gate 0's enable, where the ECO read +2.6 ps;
- electrical: one slew of 323 ps against 320 ps at SS, which the ECO read under 320 ps;
- clocks: the slew row of top-07 no longer fails, so only its pending row failed.

The flow's own drop solver, given the sign-off's per-instance power and the same feed points, read
2.61% there: the column's rows that end beside slice 1's corner reached their last via stack 5 um
short of their end, where repair buffers crowd. With short straps at every such rail end it read
1.94%, and 1.63% with the VSS bumps in the same columns as the VDD ones (VDD 1.68%).

Rail-end feeds and the final layout
-----------------------------------

Built at the power-grid stage, the rail-end feeds moved the placer's result: the register tree
came out with 62 ps of skew (against 31 ps), and setup after the tree was -108.9 ps. The grid is
therefore built again, with the feeds, at the end of the placement stage, once the cells stand;
the placement is then that of the third row above (placed WNS +25.6 ps).

The ECO's first round now also removes hold cells that extraction shows are not needed: from each
chain of hold cells, those whose delay the chain's endpoint can spare at both corners, keeping the
hold margin and 2 ps more, with chains that meet at one endpoint sharing its budget. The second
round's fresh extraction repairs any path that then misses. The drivers aim at 310 ps of slew, and
column gates are delayed below 6 ps of enable slack.

=========================================== ========= ========= ========= ========= ===============
Stage (the flow's timing)                   Setup WNS Setup TNS Hold WNS  Hold WNS  Hold cells
                                            SS (ps)   SS (ps)   SS (ps)   FF (ps)   (share of area)
=========================================== ========= ========= ========= ========= ===============
Tree, repaired on global routes             -27.9     -73.7     +8.4      +5.3      5,023 (5.3%)
Routed stage, global route after repair     -21.3     -43.0     +12.3     +7.1      7,596 (7.7%)
Routed, extracted                           -4.9      -4.9      -3.0      +6.4      7,596 (7.7%)
ECO round 1 (5,970 hold cells removed,      +10.3     0         -2.6      +3.7      2,182 (2.4%)
61 drivers, gates 0 and 1 delayed)
ECO round 2, final                          +10.3     0         +5.3      +4.3      2,242 (2.4%)
=========================================== ========= ========= ========= ========= ===============

The router ended with no violation after the routed stage and after each ECO round. Own checks on
the final layout: hold cells 2.5% of the standard-cell area without fill (2,242 cells, 141.3 of
5,587.8 um2), SLVT 1.1% of cells, channel 11.232 um. Hold repair also resized 1,375 of the 3,991
port buffers to delay cells of no more area than a BUFx2; counted as hold cells at full area they
would bring the share to 4.2%.

Sign-off of the final layout
----------------------------

The whole sign-off of the final layout ran twice on the same GDS. The first run failed only on
two pending rows that no longer fail (the clock-pin slew and the record row), which then left ``signoff/pending``; the second run,
with ``--record``, is the one recorded in ``runs/signoff.csv``, with the verdict ``SIGNOFF OPEN vrf
(not signed off): 27 passed; open: ir, drc``. Both read:

- Passed: lock, design, bench (15 items), coverage, mutants, gatesim (24 items), size, equiv, rtl,
  structure, crossings, placement, macros, grid, routing, power, parasitics, corners, electrical
  (no slew miss), slack (setup +11.6 ps at SS, hold +4.6 ps), clocks (clock-pin slew within 60 ps
  at TT), lvs, sdc, constrained, exceptions, levels and goals.
- ir, open::

    fail drop/VSS: 2.0027 % (at most 1.8), 14 mV at u_slice3 (223.344, 47.817)

  VDD passes at 1.72% (12.1 mV at the column's corner beside slice 1). On VSS, slice 3's pins read
  14.0 mV, slice 1's 10.2, slice 2's 9.2 and slice 0's 7.4: the VSS bumps' rows at y = 50 and 100
  um leave slice 3's north-east quarter, beside the notch, with the farthest bump, and the column's
  corner beside slice 0 reads 12.9 mV (1.84%).
- drc, open under its tool row: the same 1,203 markers of M4.W.3 on the SRAMs' supply bars, and
  ``make check-sram-markers`` holds every one of them to the bars; 203,224 markers lie in 11 rules
  that stock blocks break too. The deck read 185 of the die's 924 windows.

The flow's own solver does not reproduce the drop at the slices' pins (it reads 10.1 mV at slice
3's, against the sign-off's 14.0), so a grid change for it can only be judged by the sign-off's
own run on a routed layout. One such trial (more M5 straps across the column and M7 straps
between the others over the whole die, added once the cells stand) is recorded below.
