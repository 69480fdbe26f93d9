rel-1.1b: release 1.1 from a fresh clone, whole, and the release runs of both tops
===================================================================================

Release 1.1 is now commit c790485, the first commit that carries eco-01's recorded figures for
``vrf_eco`` in ``runs/signoff.csv`` (rel-1.1 built 487ca55, which lacked them, and stopped at that
record check). This run cloned c790485 into a new folder, linked its ``build/`` to an empty folder,
and ran ``make -j2 signoff`` and then ``make handoff`` with a clean environment (``env -i`` with
only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, ``TERM`` and an empty ``HOME``), on the
15-core machine of the other runs. Nothing was started by hand inside the clone while ``make
signoff`` ran: every step below is its own.

After it ended, the same clone was moved to commit c1ef782 (which adds two own checks and the
depth-2 and depth-3 builds of the patched bench, and changes no layout script, RTL, patch or
sign-off configuration) and ``make check-eco-chains sim-eco-depth2 sim-eco-depth3`` ran there
with the same environment, on the clone's own build.

The release runs (``--release``) and three more DRC draws of release 1.1's top were made on the
working build, each with its own ``--out``, while the clone ran; the working build's layouts are
those of the clone, file for file (below).

Times
-----

=================================================== ========== ===============================
step                                                start      time
=================================================== ========== ===============================
slice: synthesis to GDS, abstract, views            21:46:35   2 min
slice: whole sign-off (beside the top's flow)       21:48:45   27 min
top: synthesis to the routed stage                  21:48:45   16 min
top: ECO rounds, output buffers, GDS                22:04:36   36 min
release 1.1: patched copy, synthesis, patch, GDS    22:40:44   1.5 min
both tops' whole sign-offs, side by side            22:42:12   60 min (vrf), 65 min (vrf_eco)
own checks of both tops, the ECO's bench            23:47:21   35.5 min
``make -j2 signoff``, whole                         21:46:35   2 h 36 min (9,382 s), exit 0
``make handoff``                                    00:22:57   19 s, exit 0
=================================================== ========== ===============================

Verdicts
--------

- ``vrf_slice``: ``SIGNOFF PASS vrf_slice: 28 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults``. No locked copy of the specification stands beside the clone, so the
  lock check reads N/A on every level here (it passes in the working tree: ``signoff lock``,
  ``LOCK PASS``).
- ``vrf`` (release 1.0's top): ``SIGNOFF OPEN vrf (not signed off): 28 passed; open: drc; not
  applicable: lock, frozen, antenna, rebuilt, faults``; record 20 of 20.
- ``vrf_eco`` (release 1.1's top): ``SIGNOFF OPEN vrf_eco (not signed off): 30 passed; open: drc;
  not applicable: lock, antenna, rebuilt``. frozen 6 of 6, equiv 6 of 6, goals 20 of 20, faults
  9 of 9 and record 20 of 20 pass; the one open item is the DRC tool row
  ``vrf_eco:drc:rule/M4.W.3`` (1,099 markers, every one on the SRAMs' supply bars by ``make
  check-sram-markers``).
- Every figure of the three reports equals the working build's (eco-01 for ``vrf_eco``, top-13's
  layout for ``vrf``) to the last digit, except the time of the RTL simulation: setup +24.5 ps at
  SS, hold +9.4 ps at FF, port skew 35.9 ps, drop 1.61%, power 166.39 mW, 54 cells added, 16
  removed, 0 resized or moved, 150 nets rerouted, mutants 93.3% and control 95%.

Own checks (``make signoff``'s last two steps, in the clone)
------------------------------------------------------------

- Release 1.0: floorplan and targets PASS on both levels (hold cells 2.5% and 3.2%, SLVT 3.6% and
  1.2%), SRAM markers PASS, check-selftest 36 passed, flat-selftest 18, check-power-view 4, all 10
  chains of the slice and 56 of the top shift, x after reset passes, the Murphi models find no
  error at depths 2 to 4, flat timing +15.4 / +3.4 ps at func SS (hold +6.4 ps at FF), 88 of 88
  clock budgets.
- Release 1.1: floorplan PASS (longest chain 556), targets PASS (hold cells 3.2%, 2,807 cells;
  SLVT 1.2%), SRAM markers PASS, all 56 chains shift, flat timing +17.1 / +3.7 ps at func SS (hold
  +6.4 ps at FF, shift +3,411.2 ps), 88 of 88 clock budgets, 14 of 14 bench runs pass in each
  simulator, x after reset passes, the patch's four bad cases behave.
- ``make handoff``: 31 files in the manifest, ``check_handoff: PASS``.
- On c1ef782 in the same clone: ``check-eco-chains`` PASS (chain 12 from 552 to 556 flops, still
  ending at its column register; every other flop in release 1.0's stitched order), and
  ``sim-eco-depth2`` and ``sim-eco-depth3`` each pass release 1.0's twelve tests on the patched
  RTL.

Against the working build
-------------------------

The clone rebuilt every layout file for file: the slice's final DEF, netlist, abstract and timing
views; release 1.0's synthesized netlist, placed chain file, final DEF and netlist; release 1.1's
synthesized netlist, patch list, final DEF, netlist and chain file are byte for byte those of the
working build, and the three GDS are equal by KLayout's layout comparison.

Release runs (working build)
----------------------------

- ``vrf_slice --release`` (rel-1.1, the same slice layout): ``SIGNOFF PASS vrf_slice: 29 passed``.
- ``vrf --release`` (``--out build/signoff-release/vrf``, 21:47 to about 22:45): ``SIGNOFF FAIL vrf
  (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults``.
  The one failure is the open tool row (rule M4.W.3, 1,099 markers, all on the SRAMs' bars by
  ``make check-sram-markers CHECK_TOP_SIGNOFF=build/signoff-release/vrf``); a release run allows
  nothing open, so release 1.0's top cannot pass one while that row stands.
- ``vrf_eco --release`` (``--out build/signoff-release/vrf_eco``): the first attempt, started at 21:55, was stopped at 22:01 by
  a memory guard of the session's own (it stops this run when less than 4 GB are free, to keep the
  clone alive); started again at 23:41, it read ``SIGNOFF FAIL vrf_eco (not signed off): 31
  passed; failed: drc; not applicable: antenna, rebuilt``. lock, frozen, equiv, mutants (93.3%,
  control 95%), goals 20 of 20, faults 9 of 9 and record 20 of 20 pass; the one failure is the
  same tool row (1,099 markers of M4.W.3, all on the SRAMs' bars by ``make check-sram-markers
  CHECK_TOP_DIR=build/vrf_eco CHECK_TOP_SIGNOFF=build/signoff-release/vrf_eco``).

DRC of the change
-----------------

``make eco-drc-windows`` lists the DRC windows that the ECO changed: 27 of the die's 924 hold an
added cell (21 windows), renewed fill or decap, or an end point or via of a rewired net (134
nets whose wiring differs from release 1.0's DEF). The sign-off reads a draw of about 185 windows
in each run, drawn by its seed; the same seed draws the same windows as on release 1.0's layout
(the markers of each draw below equal top-13's). Three more draws of the DRC check alone
(``signoff run signoff/vrf_eco.toml --only drc --seed N -j 3``, each in its own folder under
``build/signoff-drc``, side by side, 97 minutes):

=================== ================ ============ ==========================================
draw                changed windows  union        markers
=================== ================ ============ ==========================================
default (sign-off)  4                4 of 27      M4.W.3 1,099; stock rules 315,280
release run         4 (the same)     4 of 27      M4.W.3 1,099
seed 1 (drc alone)  9                10 of 27     M4.W.3 240
seed 2 (drc alone)  7                12 of 27     M4.W.3 556
seed 3 (drc alone)  9                13 of 27     M4.W.3 80
=================== ================ ============ ==========================================

Each draw's M4.W.3 markers all lie on the SRAMs' supply bars (``make check-sram-markers`` on each
folder passes), and no other judged rule is marked: the 13 changed windows that were read are
clean. The 14 not read are (column, row) 1,15 2,16 3,15 4,16 6,16 6,17 7,15 7,16 7,17 8,16 8,17
9,16 9,17 10,17, in the west column and the spine's band north of the middle; there the ECO's
wiring has only the router's own check (0 violations in eco-01).

Seeds 4 to 8 of the DRC check alone were then started side by side on the same layout (01:38,
-j 3 each) to read more of those windows, and were stopped at 02:44 with about half of their
windows read, since they would not have ended before this record had to land; they are not
counted, and their verdicts were not reached. By the map of the nine draws on release 1.0's
layout (top-13, DRC coverage), seeds 4 to 8 draw seven of the 14 unread windows (1,15 2,16 4,16
7,15 7,17 8,16 8,17); the other seven (3,15 6,16 6,17 7,16 9,16 9,17 10,17) no draw of the nine
reads.

CI
--

``.ci/run`` on a clean clone of c1ef782 (``CI=true``, an empty ``HOME``, its ``build/`` an empty
folder), beside the DRC draws: ``ci: 18 passed, 0 failed`` in 1,121 s; ``check-eco-chains-selftest``
(15 cases) and ``eco-drc-windows-selftest`` (4 cases) among them.
