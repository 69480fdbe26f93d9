Release notes
=============

Release 1.2
-----------

Release 1.2 puts spare cells into both levels and, on the top's spares, locks a protected warp's
allocation in metal alone (the interface note, Table lock; the plan, Spare cells). The slice with
spares, ``vrf_slice_spare``, is release 1.0's final slice with 17 clusters (259 cells, 4 of them
scan flops) in free sites; the base top, ``vrf_spare``, is release 1.1's final top with that slice
and 66 clusters of its own (1,125 cells, 3 scan flops, 1.7% of the standard-cell area); release
1.2's top, ``vrf_meco``, rewires six of those spares into the lock's enable and moves three loads
onto it. The change stands in ``eco/table_lock/`` as patches applied after release 1.1's, to a
copy of its own; releases 1.0 and 1.1 are never written by it. Its figures come from runs
spare-01 (``runs/spare-01.rst``) and meco-01 (``runs/meco-01.rst``); the fresh-clone run of
release 1.2 is rel-1.2 (``runs/rel-1.2.rst``).

Status
~~~~~~

- ``vrf_slice_spare`` is signed off: SIGNOFF PASS, 29 checks passed, and its release run
  (``--release``) SIGNOFF PASS (rel-1.2). Utilization 52.89% against 53%, setup
  +59.3 ps at SS, hold +6.4 ps at FF, IR drop 0.29%; 0 start cells removed, resized or moved.
- ``vrf_spare`` is not signed off: SIGNOFF OPEN, 29 passed, open drc alone, under its own row
  ``vrf_spare:drc:rule/M4.W.3`` (the same 1,099 markers on the SRAMs' supply bars; ``make
  check-sram-markers`` on its layout passes). Frozen passes against release 1.1's final DEF:
  1,125 cells added, 0 removed, resized or moved, 253 nets rerouted. Setup +24.5 ps at SS, hold
  +9.4 ps at FF, port skew 35.8 ps, IR drop 1.61%.
- ``vrf_meco`` (release 1.2's top) is not signed off: SIGNOFF OPEN, 30 passed, open drc alone
  (``vrf_meco:drc:rule/M4.W.3``). Frozen passes against ``vrf_spare``'s final DEF with its base
  layers kept: 0 cells added, removed, resized or moved, 18 nets rerouted. equiv proves the routed
  netlist equal to release 1.2's synthesis; each of the six planted faults of the lock fails the
  bench. Every figure of release 1.1 is still met (goals): setup +24.5 ps at SS, hold +9.4 ps at
  FF, port skew 35.8 ps, IR drop 1.61%, die 91,536 um2.
- Own checks on both new tops pass (meco-01): floorplan, targets, SRAM markers, the scan shift of
  all 56 chains traced from each database with the spare flops in their chains, four-state
  reset, flat timing (``vrf_meco``: setup +15.6 ps and hold +2.4 ps at SS, hold +6.4 ps at FF),
  88 of 88 clock budgets, and the spare check (every logic cell within 17.94 um of a cluster, 6
  spares claimed). The flat timing and clock budget checks fail on any negative WNS or missed
  budget, and passed so on both new tops with the same figures (rel-1.2b, ``runs/rel-1.2b.rst``).

Views
~~~~~

``make handoff`` builds release 1.2's package: the slice with spares and ``vrf_meco``'s top, with a
spare map of each level (each spare's place, kind and ties, ``scripts/spare_map.py``) and a
picture of the top's spares. The integration note, Metal-only changes, says which layers such a
change may touch and how a spare is claimed.

Open items
~~~~~~~~~~

- ``vrf_spare:drc:rule/M4.W.3`` and ``vrf_meco:drc:rule/M4.W.3``, as release 1.0's row below.
  ``vrf_meco``'s release run reads FAIL on that row alone, 31 passed (rel-1.2b); ``vrf_spare``'s
  was not run.
- DRC coverage: the sign-off's default draw read 180 of each new top's 924 windows (19.5%); no
  further draw of the tops was run. The rewire changed 8 windows, of which the draw read 2; the
  other 6 rest on the router's own check (0 violations). The slice with spares was read on its
  default draw, 36 of 120 windows; further draws were run on a build that was lost with its
  machine and are not recorded.
- The lock's NAND2 hangs on the unbuffered QN net of code bit 1, and the router's setup at SS went
  from +24.4 to +14.3 ps on that path (meco-01); the sign-off reads +24.5 ps.
- Release 1.1's change would have found 52 of its 54 cells among the base top's spares within 40
  um; one buffer and one flop near the decoder are short (spare-01).
- Release 1.1's open items stand (above).

Release 1.1
-----------

Release 1.1 adds write protect per warp to the top (configuration code 3; the interface note,
Write protect). It is a functional ECO on release 1.0's routed top: the change stands in
``eco/`` as patches to a copy of the RTL, model and bench, and ``make eco`` puts the logic that
differs into release 1.0's final database (``flow/eco/``, run eco-01). The slice is release
1.0's. Release 1.1 is built from commit c790485: ``make signoff`` on a fresh clone of it with an
empty ``build/`` gave every verdict and figure below again (run rel-1.1b, ``runs/rel-1.1b.rst``).
Its figures come from run eco-01 (``runs/eco-01.rst``) and, for the flat reading, from run
flat-04 (``runs/flat-04.rst``); rel-1.1b equals them to the last digit. Release 1.0 stays
buildable from its own commit, 9e3cc7d, and from this one (``build/vrf`` is never written by the
ECO).

Status
~~~~~~

- ``vrf_eco`` (release 1.1's top) is not signed off. Its whole sign-off reads SIGNOFF OPEN with
  30 checks passed and one open: drc, under the row ``vrf_eco:drc:rule/M4.W.3``, the same 1,099
  markers on the SRAMs' supply bars as release 1.0 (``make check-sram-markers`` on its layout
  passes). It is recorded in ``runs/signoff.csv``. The fresh clone of c790485 (rel-1.1b) read
  the same: ``SIGNOFF OPEN vrf_eco (not signed off): 30 passed; open: drc``, with ``make
  signoff`` ending with exit 0 after 2 h 36 min and every own check of both tops passing.
- The frozen check passes against release 1.0's final DEF (ports, pins, pin order, outline,
  placement): 54 cells added, 16 removed (release 1.0's count lookup, listed under ``except``
  with the reason), none resized or moved, 150 nets rerouted. Each figure is held by a goal.
- The ECO's netlist is proved equal to the synthesized netlist of the patched RTL (equiv) and to
  the patched RTL (rtl). The bench passes with the protect test, and each of the nine planted
  faults of the change fails it (faults).
- Release 1.0's figures still hold (goals): setup +24.5 ps at SS (release 1.0: +24.0 ps) and
  hold +9.4 ps at FF (+10.0 ps at SS) in mode func, shift met at SS and FF, port skew 35.9 ps at
  SS against 47.15 ps, drop 1.61% against 1.8%, die 91,536 um2 against 91,600. Mutants caught
  93.3%, control mutants 95%, lines and branches covered 100%. The own checks on its layout: floorplan, hold cells 3.2%, SLVT
  1.2%, all 56 scan chains shift (chain 12 now 556 flops), four-state reset on the patched RTL.
  The shift takes its chain lengths from the ECO's own database, so ``make check-eco-chains``
  holds those chains to release 1.0's stitched chains and the patch list: the four protect
  registers stand just ahead of chain 12's end, every other flop in its order (rel-1.1b).
- Flat timing of both levels on release 1.1's layout, each net across a slice pin read whole:
  setup +17.1 ps and hold +3.7 ps at SS, hold +6.4 ps at FF, shift met; all 88 clock budgets
  met, skew across both levels 65.9 ps at SS and 47.9 ps at FF, latest sink 450.1 ps.

Views
~~~~~

``make handoff`` builds release 1.1's package: release 1.0's slice views, and release 1.1's top
(GDS, DEF, routed netlist, the patched RTL's synthesized netlist, SPEF as ``vrf_eco``'s sign-off
reads them, and the flat reports of its layout). The manifest names the layout that each view came
from.

Open items
~~~~~~~~~~

- ``vrf_eco:drc:rule/M4.W.3``, as release 1.0's row below. A release allows nothing open, so
  release 1.1's top cannot pass a release run while it stands: its release run (``--release``,
  rel-1.1b) read ``SIGNOFF FAIL vrf_eco: 31 passed; failed: drc``, every other check passing,
  and release 1.0's top's release run on the same session read ``SIGNOFF FAIL vrf: 29 passed;
  failed: drc``. The slice's release run reads SIGNOFF PASS (rel-1.1).
- DRC of the change: the ECO changed 27 of the die's 924 DRC windows (``make eco-drc-windows``).
  The default draw and seeds 1 to 3 of the DRC check together read 13 of them, all clean but
  the M4.W.3 markers on the SRAMs' bars (rel-1.1b); the other 14 have been checked by the
  router's own DRC alone (0 violations in eco-01).
- An earlier fresh-clone run, of 487ca55 (rel-1.1), stopped at ``vrf_eco``'s record check, since
  that commit lacked eco-01's recorded row; rel-1.1b, of c790485, carries it and ran whole.
- Release 1.0's other open items stand (below), except the flat reading of nets that leave a
  slice, which is closed (run flat-04).
- The patched bench changes the stimulus of the config and random tests (a protect packet in
  four sets its bit, and the random test releases every warp after each phase), so their cycle
  counts differ from release 1.0's. The protect test needs a merge depth of 4 or more and refuses
  a smaller one; the depth-2 and depth-3 builds of the patched copy (``make sim-eco-depth2
  sim-eco-depth3``) pass release 1.0's twelve tests, so write protect itself is not tested with a
  merge buffer under 4 entries.

Release 1.0
-----------

Release 1.0 of Schwabach-RF is the vec4 register file ``vrf`` with its four placed copies of the
hardened slice ``vrf_slice``, built from commit 9e3cc7d. Its figures come from run ``rel-1.0``
(``runs/rel-1.0.rst``): ``make signoff`` on a fresh clone of that commit with an empty ``build/``,
followed by ``make handoff`` and the release runs of the sign-off on both levels, all on that
clone's build.

Status
~~~~~~

- ``vrf_slice`` is signed off: SIGNOFF PASS on its whole sign-off (28 passed) and on its release
  run (29 passed; the slice's control mutants caught by the design's own bench, 14 of 20, are at
  the bar).
- ``vrf`` is not signed off. Its whole sign-off reads SIGNOFF OPEN with 29 checks passed and one
  open: drc, under the pending row of the M4.W.3 markers on the SRAMs' supply bars, which the
  sign-off cannot attribute at the top (the project's own ``make check-sram-markers`` holds every
  marker to those bars, and passes). Its release run, which allows nothing open, reads
  ``SIGNOFF FAIL vrf (not signed off): 29 passed; failed: drc``, on that row alone.
- Timing and clock, across both levels on the extracted layouts: flat setup +15.4 ps and hold
  +3.4 ps at SS, hold +6.4 ps at FF, shift met at both corners; all 88 clock budgets met, skew
  across both levels 65.9 ps at SS and 48.4 ps at FF (limit 100 ps), latest sink 450.0 ps (limit
  595 ps). The top's own sign-off reads setup +24.0 ps and hold +9.4 ps, port skew 35.9 ps at SS
  against 47.15 ps.
- Area: both outline goals hold (top 91,536 um2 against 91,600; slice 10,541 um2 against 10,550).
- Every figure here came out of rel-1.0 equal to those of top-13 and slice-06 in the README, on
  layouts equal file for file.

Views
~~~~~

``make handoff`` collects the views in ``build/handoff/`` and ``make check-handoff`` checks that
each listed view is there, not empty and with the checksum of its manifest. The list and each
file's contents are in the integration notes, Hand-off package; in short:

- GDS: ``vrf/vrf.gds`` with the four slices merged in, and ``vrf_slice/vrf_slice.gds``. The SRAMs
  (``fakeregfile_128x64``) are abstracts of the ASAP7 kit without layout, so both leave their
  cells empty and the chip's GDS merge supplies them;
- netlists: the synthesized netlist (before scan) and the routed netlist with its scan chains, of
  each level, and the routed DEF of each;
- the slice's abstract: LEF, and Liberty at SS, TT and FF, each corner written in a session of
  its own from an SDC without a driving cell on the clock port;
- the slice's budgets: the SDC it was signed off with, the table of each port group's input and
  output share of the period counted from the mean clock arrival, and the table of its insertion
  from the clock pin to registers and to SRAM clock pins, with the spread and the spine's
  stack-up windows, per placed instance at SS and FF;
- SPEF of both levels at SS, TT and FF, as each sign-off extracts and reads them;
- flat timing of both levels on extracted parasitics (both modes, SS and FF, the worst paths and
  a summary) and the flat clock report (insertion and spread for every instance, the spine's and
  the slices' port registers and the SRAM clock pins, at SS and FF);
- a manifest: each file, what made it, its SHA-256 and the commit it was built from.

Open items
~~~~~~~~~~

Each is in the README's open items, with its run:

- ``vrf:drc:rule/M4.W.3`` (``signoff/pending``, a fault of the tool): 1,099 markers at the
  default draw, all on the SRAMs' M4 supply bars inside the slices; the slice's GDS leaves the
  SRAMs without layout, and the sign-off does not attribute the markers at the top. This row
  keeps the top at SIGNOFF OPEN, and its release run at FAIL.
- DRC coverage: nine draws (the default and seeds 1 to 8) read 467 of the 859 windows of the top
  that hold layout (54.4%), with no judged rule but M4.W.3 on the SRAM bars; the rest, most of
  them over the slices' SRAM rows, have not been read at the top. The slice's five draws read 76
  of its 120 windows (63.3%), clean (``runs/top-13.rst``, DRC coverage).
- Flat timing reads the top's wire only on the driver's side of a net that leaves a slice (a fault
  of the open timer): return paths carry up to 23.5 ps less setup slack than it reports, measured
  on top-09, against margins above 350 ps there.
- The slice's control mutants caught by the top's bench stand at 14 of 20, the bar; one of them
  (mutant 96) is caught only from the simulator's all-ones start state.
- The top's register tree is sensitive to small placement changes (116 against 31 ps of skew in
  top-10), so late changes are made in place.
- Power, IR drop and paths through the SRAMs rest on the kit's typical-only SRAM view and a
  placeholder for the macros' power, and are estimates.

Changes since the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full pass is the first whole sign-off of both levels: slice-06 (SIGNOFF PASS) and
top-08 (SIGNOFF OPEN, with IR drop and DRC open). Since then:

- **Slice.** The layout is unchanged from slice-06. Its release run now passes: the top's bench
  powers up with the slices' clock gates free before the first reset, which lifts the slice's
  control mutants caught by the design's own bench from 13 to 14 of 20, the release bar.
- **Power grid of the top** (top-09). More M5 straps across the column and M7 straps between the
  others; the drop at the top went from failing to 1.41% (VDD) and 1.61% (VSS), fed from bump
  points.
- **Scan chains of the top** (top-10 to top-13). Each of the top's 56 chains ends at the column
  register nearest its ``scan_out`` pin, rewired once the placement stands, so that no far spine
  register becomes a port register through scan; every output that meets logic gets a port
  buffer in a stage after the ECO. Port skew at SS went from 50.3 ps (failing, top-09) to
  35.9 ps against 47.15 ps.
- **Clock balance of the top** (top-11 to top-13). The spine's groups are balanced on the
  slices' insertion tabled by the edge rate at the slice's clock pin, with tap delays chosen at
  both corners and set again on extracted wires in the ECO's first round. Skew across both levels
  went from 97.9 to 65.9 ps at SS; all 88 clock budgets are met.
- **Clock stack-up budget** (the plan, Clocking; review table R2a). Each spine offset is judged
  against the window that its paths' flat setup and hold slack leave, per instance and corner,
  since a fixed offset cannot hold at SS and FF together.
- **ECO margins** (top-12, top-13). Clock gates whose enable has under 12 ps of slack get a
  later clock, and hold is repaired with 10 ps of margin, since sign-off and flat extraction read
  hold up to 5 ps worse than the ECO's own extraction. The top's sign-off hold went from +1.2 to
  +9.4 ps and flat setup from -4.0 to +15.4 ps.
- **Constraints.** The SDC's flow-only reference branch is gone: the port budgets count from the
  mean clock arrival in every stage, as sign-off reads them.
- **Flow and tools.** The flat clock report runs in the router; the flat parasitics and timing
  stay in the open tools, where the router was seen to fail (tools/README.rst). ``make signoff``
  and ``make handoff`` build the slice in a make of their own before the top, so that a fresh
  clone builds the top on the slice's own views.
- **Hand-off.** ``make handoff`` and ``make check-handoff``; integration notes on the closed
  layout; the plan's planned size is the measured cell count; pictures of both levels.
