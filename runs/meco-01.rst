meco-01: release 1.2, the table lock in metal alone
====================================================

Release 1.2 locks a protected warp's allocation (the interface note, Table lock). The RTL change
is ``eco/table_lock/rtl.patch``, applied after release 1.1's patches to a copy in
``build/vrf_meco/src``; ``make meco-synth`` synthesizes it with the slice with spares as its black
box. The layout change is made on release 1.2's base top (``build/vrf_spare``, run spare-01) by
rewiring spare cells only.

The plan
--------

``scripts/meco_plan.py`` reads connection dumps of the base top and of the synthesized netlist
and gives every net its signature under random words on the registers, ports and slice outputs.
``eco/table_lock/lock.txt`` names the registers of the lock's terms by their RTL names. The net
that carries the packet's issue (``request_valid_q`` and the packet bit) is found by its
signature: it is one net with three loads, all in the table's next-state logic, so the enable
enters there and the lookups follow without change. The terms were found in the polarities the
base has: both warp bits inverted (warp bit 1 also true), the four protect bits inverted (the
registers' QN), code bit 1 in both. The enable is built as

- two AO22 select the inverted protect bit by warp bit 0, for warps 0 and 1 and for warps 2 and 3;
- an AOI22 selects between them by warp bit 1, which gives the protect bit of the packet's warp;
- a NAND2 with inverted code bit 1 gives "not locked", and an AND2 with the packet's issue gives
  the enable;
- an inverter makes warp bit 0, which the base has only inverted.

Six spares are claimed: the inverter from cluster 29 beside the request register, the other five
from cluster 30 at (63, 172) um, nearest the three loads. On fresh random words every one of the
13,294 sinks of the rewired base equals the synthesized netlist's. ``make meco-plan-selftest``
shows the check failing on bad lock files: two protect bits swapped (73 sinks differ), three
protect registers, a misnamed term, and an issue term that no net carries.

The rewire
----------

``flow/meco/rewire.tcl`` moves each claimed spare's inputs from its cluster's tie nets to the
plan's nets, connects its output, moves the three loads to the enable, and routes the 18 changed
nets again, globally and in detail. It stops if any cell was added, removed, moved, turned or
resized. The router's check after the route: 0 violations, 0 antenna violations.

============================== ============ ============
figure (router's timing, ps)   base         release 1.2
============================== ============ ============
SS setup                       +24.4        +14.3
SS hold                        +10.1        +10.1
FF setup                       +166.8       +166.8
FF hold                        +9.9         +9.9
============================== ============ ============

The router's worst setup path after the rewire runs from ``request_q[26]`` (code bit 1) to the
enable of ``u_spine3``'s read gate. The NAND2 hangs on that register's QN net, whose slew rose to
96 ps, and the path lost 10 ps. Tapping the buffered copy of the same bit would have cost less;
the plan takes the first net of each signature and was not changed, since the path still meets.
The sign-off's own timing, which reads the clock gate's check differently, gives +24.5 ps.

Sign-off
--------

``vrf_meco``: SIGNOFF OPEN, 30 passed, open drc alone (``vrf_meco:drc:rule/M4.W.3``, the 1,099
markers on the SRAMs' supply bars; ``make check-sram-markers`` on its layout passes), recorded in
``signoff.csv``.

- frozen against ``vrf_spare``'s final DEF, ports, pins, pin order, outline and base layers: 0
  cells added, removed, resized or moved, 18 nets rerouted (goal at most 60).
- equiv: the routed netlist equals release 1.2's synthesis, spares and spare flops included.
- faults: each of the six planted faults fails the bench (``lock_wrong_warp``,
  ``lock_base_only``, ``lock_count_only``, ``room_unlocked``, ``lock_one_late``,
  ``lock_blocks_reset``).
- goals: setup +24.5 ps at SS and hold +9.4 ps at FF in mode func, shift met, port skew 35.8 ps,
  IR drop 1.61%, die 91,536 um2, every one of release 1.1's figures met.
- mutants 93.3%, control mutants 95%; bench 14 of 14 with the lock's cases in the protect test.

``vrf_spare``, the base: SIGNOFF OPEN, 29 passed, open drc alone (``vrf_spare:drc:rule/M4.W.3``),
1,125 cells added, 0 removed, resized or moved, 253 nets rerouted, setup +24.5 ps at SS, hold +9.4
ps at FF, port skew 35.8 ps, IR drop 1.61%.

Own checks
----------

======================================== ====================== ======================
check                                    vrf_spare              vrf_meco
======================================== ====================== ======================
flat setup, func SS                      +17.1 ps               +15.6 ps
flat hold, func SS / FF                  +3.9 / +6.4 ps         +2.4 / +6.4 ps
clock budgets                            88 of 88               88 of 88
skew across both levels, SS              65.9 ps                65.9 ps
scan shift, 56 chains, traced            pass                   pass
spare check                              pass, 0 claimed        pass, 6 claimed
floorplan, targets (SLVT, hold cells)    pass (3.2%, 3.1%)      pass (3.2%, 3.1%)
SRAM markers                             1,099 on the bars      1,099 on the bars
four-state reset                         pass (release 1.1 RTL) pass (release 1.2 RTL)
======================================== ====================== ======================

DRC coverage
------------

The sign-off's default draw read 180 of the top's 924 windows (19.5%) on both tops; five more of
its clips fall in the notch and hold no wire. The rewire changed 8 windows (3,16 to 6,17); the
draw read 2 of them, and the other 6 rest on the router's own check (0 violations). No further
draw of the tops was run.
