spare-01: spare cells in the slice and in release 1.2's base top
=================================================================

Release 1.2 puts spare cells into both levels' routed databases without moving a cell (the plan,
Spare cells). ``make slice-spare`` starts from release 1.0's final slice (``build/vrf_slice``,
read only) and writes ``build/vrf_slice_spare``; ``make top-spare`` starts from release 1.1's
final top (``build/vrf_eco``, read only), reads the slice with spares, and writes
``build/vrf_spare``. Both run ``flow/spare/insert.tcl`` and ``flow/spare/final.tcl``.

The stage
---------

The clusters are planned on a hexagonal lattice of 18 um disks, measured where the legalizer put
them, and topped up in further rounds. The first version planned on a square grid of 24 um (slice)
and 26 um (top) at each square's mean cell. The top then needed 91 clusters, 140 um2 against the
2% budget of 118 um2, and after legalization 309 of its cells lay beyond 20 um, up to 27.2 um: the
legalizer had moved whole clusters out of the full west column, by up to 29.8 um. The lattice and
the measured rounds gave:

=============================== ================ ================
figure                          slice            top
=============================== ================ ================
clusters, first round           17               62
clusters added in round 2       0                4
spare cells                     259 (4 flops)    1,125 (3 flops)
area added                      24 um2           101 um2 (1.7%)
nets routed again (stage)       45               143
router violations after route   0                0
farthest logic cell             17.90 um         17.94 um
=============================== ================ ================

Timing of the stage, before and after (``report_stage``, extracted wires, ps):

=============== ================== ==================
corner          slice              top
=============== ================== ==================
SS setup        +41.0 / +41.0      +24.5 / +24.4
SS hold         +23.3 / +23.4      +10.1 / +10.1
FF hold         +6.9 / +6.9        +9.9 / +9.9
=============== ================== ==================

The slice's register clock spread went from 9.4 to 10.0 ps at SS and from 10.3 to 12.1 ps at FF,
with the latest register 0.7 ps later: the four spare flops sit on the root-gated leaves. At the
top the three spare flops sit on trunk leaves 22, 26 and 32 of the west column, next to the
decoder's and the response error registers.

Sign-off
--------

``vrf_slice_spare``: SIGNOFF PASS, 29 checks passed, recorded in ``signoff.csv``. Utilization
52.89% (release 1.0: 52.66%), 259 cells added, 0 removed, resized or moved, 58 nets rerouted,
setup +59.3 ps at SS, hold +6.4 ps at FF, IR drop 0.29%, DRC 0 on the default draw of 36 of the
120 windows, equivalence with release 1.0's synthesis proved with the spare flops in the chains,
mutants 90.0%, control 75.0%.

The early trial of the equivalence check on both levels (``--only equiv,frozen``) passed before
the whole runs: the spares, spare flops among them, stand in neither synthesis, and the proof
holds with ``scan_en`` at 0.

Own checks
----------

On the slice with spares: the spare check passed (17 clusters, every logic cell within 17.9 um),
and the scan shift of the final netlist passed on all 10 chains (chains 2 and 4 hold the spare
flops, 561 and 563 flops) with the swapped-inputs copy failing on chains 1 and 6. On the base top:
floorplan and targets passed (SLVT 3.2%, hold cells 3.1% of the cell area), the spare check passed
(66 clusters, 17.94 um), and the scan shift of every top chain passed.

What release 1.1's change would have found
------------------------------------------

``make spare-serving`` matches each of the 54 cells that release 1.1's ECO added with the nearest
free spare of its function in the base top, within 40 um. 52 are served, 25 of them within 20 um,
mean 23.0 um: all 33 gates (15 within 20 um), 3 of the 4 protect registers, and 16 of the 17
repair buffers. One buffer and one flop are short. The cells of that change spread over some 40
um around the decoder, where the lattice keeps about four clusters, so one cluster's single
AO21, AO221, AO32 and NOR2 served only the nearest two or three of release 1.1's eight AO21 and
seven NOR2. The repair's BUFx5 and BUFx6f would have had only BUFx2 and HB1xp67. The plan was not
revised for this: the table lock, the change that release 1.2 makes, needed six cells and found
them in two clusters.
