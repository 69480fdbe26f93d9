top-04: routability-driven placement, clock groups at both corners, and the port reference
==========================================================================================

These runs used the slice's abstract of top-03 (107.136 x 84.51 um) and its clock report (245.8 ps
at SS, 139.3 ps at FF), and a new synthesis of the top (18,050 cells, 8,801 registers). Timing is
at SS and FF on placement or global-route estimates, in the flow's mode.

Overflow at the stage regions
-----------------------------

Summed over tiles, the overflow of top-03 stood at x = 54 to 55 um, the west edge of the west
pair's stage regions, in horizontal edges at y 85 to 115 and 190 to 220. Placement packed the
stage registers there at a density of 0.66 to 0.74 in the first 4 um, against 0.35 for the region
as a whole, and their pin access took the M2 tracks that the arriving wires need.

- A density limit of 50% over the stage regions stopped the legalizer (DPL-0036): the regions'
  own cells could not leave them.
- Routability-driven global placement spreads the stage cells and halved the overflow on the
  same floorplan. It is kept.
- The port buffers' loop put the loads of the clock port (the four slices among them) into the
  region of spine stage 3. The clock port is now left out; this alone moved the overflow within
  the noise of placement.

============================= ============ ============= ===========
Placement                     Placed WNS   Overflow      Global
                              (SS, ps)     (tracks,      route WNS
                                           edges)
============================= ============ ============= ===========
top-03                        +76.6        155, 152      +60.5
clock port fix                +30.1        201, 191      +27.8
stage regions at 50%          DPL-0036     --            --
routability-driven            -44.6        105, 104      +32.9
routability, new netlist      -37.2        129, 125      +30.7
============================= ============ ============= ===========

The placed misses are scan_en into u_slice2/scan_en and scan_out[15], which the flow times at the
functional period; sign-off holds scan_en by case analysis in func and times shift at 10 ns.

Clock groups
------------

The slice's insertion shrinks by 43% from SS to FF, the top's RVT buffers by more, so a delay
tuned at SS alone left the forward groups early at FF. Each clock gate of a spine group (read,
write and return) now has a chain of two delay cells ahead of it, and the free forward registers
one, each cell chosen from R, L and SL buffers and delay cells for the least of its misses at
both corners. An SL cell keeps more of its delay at FF than an R cell (three BUFx4 in the root
chain: 39 ps apart at SS, 12 ps at FF). The register tree now waits for the return groups with 25
ps in hand for their chains.

Cell delay alone cannot give the 30 ps between the forward and return groups at both corners:
their difference would need a share of 1.05 from SS to FF, and cells keep 0.45 to 0.65. The chains
settle near +20/-17 ps at SS and +8/-9 ps at FF. After the tree and repair (placement estimates;
forward and return are the groups' mean offsets from the port registers, spread in brackets)::

    slow slice 0 port registers 480.1 forward 497.2 (489.0 to 500.5, +17.1) return 461.8 (459.8 to 464.2, -18.4) window 40.7 ps
    slow slice 3 port registers 471.1 forward 495.1 (491.4 to 501.3, +24.0) return 455.5 (453.6 to 457.4, -15.6) window 47.7 ps
    fast slice 3 port registers 271.7 forward 275.8 (263.8 to 279.0, +4.1) return 256.0 (254.4 to 257.8, -15.7) window 24.6 ps

========= ======= ========= ======== ========= ======== ======== ========= ======== ========= ========
Slice     Corner  Forward   Forward  Return    Return   Window   Forward   Forward  Return    Window
                  offset    spread   offset    spread   (ps)     offset    spread   offset    (ps)
                  top-04    top-04   top-04    top-04   top-04   top-03    top-03   top-03    top-03
========= ======= ========= ======== ========= ======== ======== ========= ======== ========= ========
0         SS      +17.1     11.5     -18.4     4.4      40.7     +15.2     18.1     -28.6     60.6
1         SS      +18.5     10.9     -19.4     4.6      49.2     +15.2     18.6     -16.6     49.3
2         SS      +20.9     12.3     -14.3     2.4      47.6     +17.4     11.1     -24.1     48.9
3         SS      +24.0     9.9      -15.6     3.8      47.7     +8.3      24.5     -26.2     54.7
0         FF      +8.7      10.8     -6.0      5.1      20.1     -2.4      8.0      -23.2     28.3
1         FF      +9.6      8.4      -8.1      5.7      23.6     +3.5      11.2     -11.8     24.8
2         FF      +9.1      8.8      -8.9      2.8      21.8     +8.6      10.1     -13.1     27.5
3         FF      +4.1      15.2     -15.7     3.4      24.6     -9.2      17.3     -23.5     30.2
========= ======= ========= ======== ========= ======== ======== ========= ======== ========= ========

Every window is within 50 ps and every group within 20 ps at both corners. The forward groups sit
+17 to +24 ps at SS and +4 to +10 ps at FF, the return groups -14 to -19 and -6 to -16.

Port reference and the column's input gates
-------------------------------------------

The SDC of top-03 was read once, right after the register tree and before the slice trunk and the
root delays. Its port reference was therefore a register chosen on a tree 114 ps earlier than the
final one. Read again on the finished tree of top-03, the gating miss fell from -35.5 to +4.1 ps,
while outputs missed by 30 and 48 ps and hold at the write data inputs by 22 ps, which sign-off,
reading the SDC afresh, would have found. The flow now reads the SDC again before repair.

On the new tree the gates of the column's write data, whose enables come from wb_valid through
about 100 ps of logic, missed by 67 ps at SS. Their clock arrives about 100 ps ahead of their
registers. Two fixes were tried:

- Delay cells ahead of each missing gate until it met with 15 ps. The gates' 2,176 registers moved
  later with them, the mean arrival and the port reference followed, and after four rounds the
  gates still missed by 13 and 23 ps while hold at the data inputs missed by 103 ps after repair,
  with 8,061 hold cells (11.8% of the cell area). Not kept.
- The plain gate ICGx5 (SL) in place of ICGx8DC, which repair had picked: its enable setup at SS is
  36 to 41 ps against 59 to 73. Kept for every column gate, which keeps it through repair.

======================= ============ ============ ============ ============ ==============
After the tree, repair  Setup WNS    Setup TNS    Hold WNS     Hold WNS     Hold cells
                        SS (ps)      SS (ps)      SS (ps)      FF (ps)      (share of area)
======================= ============ ============ ============ ============ ==============
top-03                  -35.5        -135.1       +9.6         +6.4         4,341 (5.6%)
top-04, DC gates        -66.7        -142.1       +9.1         +6.0         5,549 (6.5%)
gates delayed           +0.8         0            -102.7       -55.1        8,061 (11.8%)
top-04, plain gates     -39.1        -71.2        +19.0        +6.0         5,658 (6.8%)
======================= ============ ============ ============ ============ ==============

The first two rows differ in their port reference as well as in the tree. What is left is the
gates of slices 0 and 1 (-39.1 and -27.0 ps), whose enable wires run about 60 um from the control
band, and scan_out[13] (-5.1 ps) from a spine 3 register at the end of its chain.

Global route after the tree
---------------------------

The routed stage's global route left 90 tracks over on 88 edges (all with free tracks), with setup
-62.4 ps and hold -32.3 ps at SS (-41.0 at FF) on global routes. Repair there brought setup to
-52.9 ps and hold to +24.8 ps at SS and +7.4 ps at FF, but it took 8,191 more hold cells: 13,849
in all, 1,021 um2 or 15.8% of the cell area of 6,462 um2, over the 10% limit. Those cells raised
the overflow to 507 tracks on 470 edges, nearly all at x = 52 to 55 um beside the west pair's stage
regions. The router went on into detailed routing, since it does
not stop on overflow, and the run was stopped there. Detailed routing, fill, the GDS and the top's
sign-off have not run.
