top-13: hold margin in the ECO and an output buffer, the closed top
======================================================================

Top-12's only flat miss was hold at an input, -0.2 ps at SS, where the ECO's own extraction read
+5.0 ps. Top-09's sign-off had read hold 3 ps worse than the ECO as well (+1.2 against +4.2 ps).
The ECO now repairs hold with 10 ps of margin (``eco_hold_margin``), and recovers hold cells only
where that much stays. Top-13 is top-12's layout from the routed stage on, with that margin.

Its first sign-off then failed one electrical item: ``scan_out[12]`` met a register's logic with no
buffer between. The scan chain ends are rewired after placement onto the column registers' own
outputs, and repair had buffered fifteen of the sixteen. A stage after the ECO (``ports.tcl``) now
gives every output that meets logic a port buffer beside its pin. The buffer takes the port's net
and the logic moves to a net of its own; the first version did it the other way round, and the
port's old net kept the port's name, so that the routed netlist and its parasitics disagreed on
six names (the flat run stopped on them).

Flow
----

=========================================== ========= ========= ========= ===============
Stage (the flow's timing)                   Setup WNS Hold WNS  Hold WNS  Hold cells
                                            SS (ps)   SS (ps)   FF (ps)   (share of area)
=========================================== ========= ========= ========= ===============
Tree and routed stage (as top-12)           +2.1      +4.4      +5.2      7,485 (7.6%)
ECO round 1 (5,597 hold cells removed,      +25.4     +6.6      +2.7      2,620 (2.9%)
chains set again, gates 0 and 1 delayed)
ECO round 2 (13 drivers)                    +25.4     +10.0     +9.8      2,806 (3.1%)
Output buffer, final                        +25.4     +10.1     +9.9      2,806 (3.1%)
=========================================== ========= ========= ========= ===============

The ECO's first detailed route took 50 iterations and about 28 minutes, and ended clean, as did
the second round and the output buffer's route.

Own checks on the final layout: hold cells 3.2% of the standard-cell area (2,806 cells, 180.7 of
5,715.7 um2), SLVT 1.2% of cells, channel 11.232 um, floorplan PASS; all 56 scan chains of the
final netlists shift (``make scan-top``).

Flat timing and clock report
----------------------------

========================================== =============== =============== ===============
figure                                     top-09, flat-03 top-12          top-13
========================================== =============== =============== ===============
setup WNS, SS (func)                       -4.0 ps         +16.3 ps        +15.4 ps 
hold WNS (func)                            +4.7 ps (FF)    -0.2 ps (SS)    +3.4 ps (SS)
shift mode                                 met             met             met      
clock budgets met                          83 of 88        88 of 88        88 of 88   
skew across both levels, SS                97.9 ps         66.2 ps         65.9 ps   
skew across both levels, FF                66.8 ps         48.4 ps         48.4 ps   
latest sink, SS                            481.7 ps        450.3 ps        450.0 ps  
========================================== =============== =============== ===============

Sign-off
--------

The whole sign-off of the final layout, with ``--record`` (``runs/signoff.csv``), read ``SIGNOFF
OPEN vrf (not signed off): 28 passed; open: drc``:

- slack passes: setup +24.0 ps at SS (``wb_valid`` into ``gen_write_input[3]``'s gate), hold
  +9.4 ps at FF and +10.0 ps at SS, against +8.6 and +1.2 ps on top-09.
- clocks passes: port skew 35.9 ps at SS, 30.6 ps at TT and 27.4 ps at FF against 47.15 ps, over
  4,327 port registers (top-09: 50.3 ps at SS, failed). Its pending row is gone.
- electrical passes, with the output buffer of ``scan_out[12]``.
- ir passes: VDD 1.41%, VSS 1.61% against 1.8%, from the bump points.
- goals pass, ``die_area_um2`` among them (91,536 um2 against 91,600).
- drc stays open under its tool row, now 1,099 markers of M4.W.3, all on the SRAMs' M4 supply
  bars (``make check-sram-markers`` passes). The deck read 185 of the top's 924 windows. Every
  other check passes.

::

    OPEN  drc          3 of 4 items passed, 4114 s
            fail rule/M4.W.3: 1099 of 'M4 vertical width may not be an even integer multiple of
            its minimum width' ... [open: tool: ...]
    SIGNOFF OPEN vrf (not signed off): 28 passed; open: drc; not applicable: frozen, antenna,
    rebuilt, faults, record

The release run of the same layout (``--release --seed 1``, its own folder) read ``SIGNOFF FAIL vrf
(not signed off): 29 passed; failed: drc``: at a release the open tool row fails, with 240 markers
of M4.W.3 in that draw's windows, all on the SRAMs' supply bars as well
(``scripts/check_sram_pin_markers.py`` on its markers passes). Its other 29 checks pass, the
top's mutants among them.

DRC coverage
------------

The deck reads about a fifth of the die's 924 windows in each run, drawn by the seed. It cuts the
die into 28 columns and 33 rows of 9.990 x 9.916 um, and 65 of those windows lie inside the notch
and hold no layout, so 859 hold some. Nine draws were read on top-13's final layout: the whole
sign-off's default draw, the release run's seed 1, and seeds 2 to 8 of the drc check alone
(``signoff run signoff/vrf.toml --only drc --seed N``, each in a folder of its own; seeds 3 and 4
ran side by side at 4 jobs each in 80 minutes, seeds 5 to 8 four side by side at 3 jobs each in
about 90 minutes). The windows and every rule that the deck marked (``scripts/drc_windows.py``;
only M4.W.3 is judged, the others are rules that stock blocks break too):

=================== ======= =========== ============ ============================================
draw                windows not before  union        markers
=================== ======= =========== ============ ============================================
default (sign-off)  180     180         180 (19.5%)  M4.W.3 1,099; stock rules 315,240
seed 1 (release)    183     84          264 (28.6%)  M4.W.3 240; stock rules 323,288
seed 2 (drc alone)  184     45          309 (33.4%)  M4.W.3 556; stock rules 324,380
seed 3 (drc alone)  180     33          342 (37.0%)  M4.W.3 80; stock rules 316,144
seed 4 (drc alone)  183     26          368 (39.8%)  M4.W.3 182; stock rules 325,123
seed 5 (drc alone)  183     34          402 (43.5%)  M4.W.3 689; stock rules 319,467
seed 6 (drc alone)  182     23          425 (46.0%)  M4.W.3 482; stock rules 321,014
seed 7 (drc alone)  184     19          444 (48.1%)  M4.W.3 601; stock rules 323,627
seed 8 (drc alone)  183     23          467 (50.5%)  M4.W.3 594; stock rules 319,720
=================== ======= =========== ============ ============================================

The union's share is of all 924 windows. Each draw has 185 windows; the ones not counted here
lie inside the notch and hold no wire, only the notch's outline and at most one row-end cell
beside it, so they read nothing. The stock rules are GATE.S.1, LIG.S.4-5, M1.S.2, M4.S.5,
M5.S.5, V0.S.1 and the via rules V2.M3.AUX.2 to V7.M8.AUX.2, the same eleven in every draw. Every
M4.W.3 marker of the nine draws lies on an SRAM's supply bar (``scripts/check_sram_pin_markers.py``
passes on each draw's markers), and no other judged rule is marked.

The draws fall again and again on the same windows, so each new seed adds fewer: the nine
together read 467 of the 859 windows that hold layout (54.4%). Read (``#``), unread (``.``) and
notch (blank) windows, west on the left, row 32 (north) on top (``drc_windows.py`` lists them by
column and row)::

    32 ##.####.#.#...##...#.#...#..
    31 ####...#...#...#..#.........
    30 #####...#.....#....###......
    29 #####..#.###..###.......#.#.
    28 #####.##.#...........####...
    27 ######.#.....###......#.....
    26 #####........#.#..#...#..##.
    25 #####.....###.....#......#..
    24 ######..#.#.##.##...........
    23 ###########.#...##########.#
    22 ######################.
    21 ######################.
    20 ###########.#.#########
    19 #############.#..##.#..
    18 ############..#.#.##...
    17 ######.##...###.#.#....
    16 #.####..#.#.#.#.......#
    15 ###.#####...#...###....
    14 ###########...#.##.#...
    13 #################.###..
    12 ###############.#######
    11 #############.#########
    10 ######################.
     9 ###########....#######......
     8 #####.#..#..#...#...........
     7 #####.#..#########..#..#....
     6 #####..###.#......#...#...##
     5 ##.##.........##.#..##..##.#
     4 #####.#.........##.#.....##.
     3 ####..........#......#......
     2 ####......#...........##....
     1 #.##...#...#.#..#.#..####...
     0 .#..........................

The west column and the spine's bands beside the slices' pin fields are read almost whole; the
slices' SRAM rows are read least. A first count of the first five draws took the windows as
10 um squares from the origin and named a few windows by the wrong row or column (376 in the
union); the script now places each clip by its narrow wires against the deck's own grid.

The slice's own draws
~~~~~~~~~~~~~~~~~~~~~

The first five draws of the slice's drc check alone (``signoff run signoff/vrf_slice.toml --only
drc``, default and seeds 1 to 4) on slice-06's layout, which the top places four times, read 76
of its 120 windows of 9.216 x 9.531 um (63.3%): 36, then 17, 15, 5 and 3 new. Every draw passed,
with only the nine stock rules marked (23,561 to 24,860 markers a draw). The unread windows lie
along the slice's east edge and in its SRAM rows on the north side::

     9 ......##....
     8 .#..#..##...
     7 .##.####.##.
     6 ###.##.###..
     5 .##########.
     4 ##########..
     3 .#########..
     2 ##########..
     1 #########...
     0 #.#####.....
