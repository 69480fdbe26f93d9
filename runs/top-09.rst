top-09: more straps for the drop at the slices' pins and the column's corners
==============================================================================

Top-08's whole sign-off left the VSS drop open: 2.00% at slice 3's supply pins and 1.84% at the
column's corner beside slice 0, against the top's 1.8%. The flow's own solver, given the same
power and feed points, read the column to within 0.01% but only 10.1 mV at slice 3's pins where
the sign-off read 14.0 mV, so a change for the slices' pins could be judged only by the sign-off's
own drop analysis on a routed layout.

Change
------

Two strap sets join the grid at the end of the placement stage, where the rail-end feeds are
added, so that the placement stays that of top-08 (placed WNS +25.6 ps):

- nine more M5 straps across the column, between the others (2.7 um apart there), for the
  column's corners;
- an M7 strap pair between each pair of the others over the whole die (5.4 um apart), so that
  each slice's M6 supply pins are fed from twice as many M7 straps.

The M7 straps also take vertical tracks in the spine and the column. The ECO's setup repair now
also buffers what sizing leaves, after a scan output's wire across the spine (spine 3's last chain
register to the west edge) missed by 8.9 ps with sizing alone.

Flow
----

=========================================== ========= ========= ========= ========= ===============
Stage (the flow's timing)                   Setup WNS Setup TNS Hold WNS  Hold WNS  Hold cells
                                            SS (ps)   SS (ps)   SS (ps)   FF (ps)   (share of area)
=========================================== ========= ========= ========= ========= ===============
Tree, repaired on global routes             -64.2     -174.4    +9.2      +5.4      5,111 (5.4%)
Routed stage, global route after repair     -24.8     -69.6     +18.6     +5.5      9,998 (9.7%)
Routed, extracted                           -9.5      -20.4     +3.1      +3.0      9,998 (9.7%)
ECO round 1 (8,239 hold cells removed,      +1.0      0         +14.4     +4.7      2,308 (2.5%)
74 drivers, gates 0 and 1 delayed)
ECO round 2, final (10 drivers, gate 3)     -0.1      -0.1      +4.2      +4.9      2,700 (2.9%)
=========================================== ========= ========= ========= ========= ===============

The routed stage's global route went over its reserve on 154 edges, 6 tracks at most (the same
gcell at slice 1's corner); the router ended with no violation after the routed stage and after
each ECO round, the first taking 31 iterations. The tree stage read setup 36 ps worse than
top-08's on the same placement, on the M7 straps' global routes, and the ECO closed it.

A first pass of the same layout with the ECO's sizing alone ended at -8.7 ps in the flow's timing;
its sign-off drop analysis alone (``--only power,ir``) already passed both rails, worst 1.63%.

Own checks on the final layout: hold cells 3.0% of the standard-cell area without fill (2,700
cells, 170.3 of 5,620.4 um2), SLVT 1.1% of cells, channel 11.232 um, floorplan PASS.

Sign-off
--------

The whole sign-off of the final layout, with ``--record`` (``runs/signoff.csv``), read ``SIGNOFF
FAIL vrf (not signed off): 27 passed; failed: clocks; open: drc``:

- ir passes on both rails: VSS 1.63% (11.4 mV at (69.1, 227.9) um, in the spine beside slice 0),
  VDD 1.38%, from the bump points. Its pending row is gone.
- slack passes: setup +8.6 ps at SS, hold +1.2 ps. lvs, electrical, routing, power, sdc,
  constrained, exceptions, levels and goals pass too.
- drc stays open under its tool row: the same 1,203 markers of M4.W.3 on the SRAMs' supply bars
  (``make check-sram-markers`` passes).
- clocks fails on port skew at SS::

    fail port_skew/func/SS/clk: 0.050268 ns (at most 0.04715), u_spine3.wr_data_q[502]$_DFF_P_/CLK
    at 0.4786, mean 0.4283; 3 of 4335 port registers over

  The three are spine 3's forward registers that end scan chains at ``scan_out``; the M7 straps
  moved spine 3's tree, and its forward group now runs 50 ps after the mean at SS, 3.1 ps over the
  bound. It stands in ``signoff/pending``, so that the next run reads OPEN unless it is closed.

Flat timing of this layout (flat-03, functional mode): setup -4.0 ps at SS on ``wb_valid`` into
gate 1's enable, read against both levels' mean arrival, where the top's own sign-off meets it;
hold +4.7 ps at FF; shift mode meets at both corners. The clock report meets 83 of its 88 budgets:
the forward group of u_slice3 sits 27.2 ps after its port registers at SS, and the four forward
groups -1.9 to +2.2 ps at FF; skew across both levels is 97.9 ps at SS (limit 100) and 66.8 ps at
FF, and the latest sink 481.7 ps from the clock port. All 56 scan chains of the final netlists
shift (``make scan-top``).

Top-08's layout, whose sign-off read OPEN with the drop open, is no longer what the flow builds;
its figures stand in its own record.
