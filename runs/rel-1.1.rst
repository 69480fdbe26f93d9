rel-1.1: release 1.1 from a fresh clone, and the release runs
==============================================================

Release 1.1 is built from commit 487ca55. This run cloned that commit into a new folder, linked
its ``build/`` to an empty folder, and ran ``make -j2 signoff`` and then ``make handoff`` with a
clean environment (``env -i`` with only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``,
``TERM`` and an empty ``HOME``), on the 15-core machine of the other runs. ``make signoff`` now
rebuilds release 1.0's slice and top, applies release 1.1's ECO to release 1.0's final database,
runs the sign-off of the slice, of release 1.0's top and of release 1.1's top (``vrf_eco``), the
two tops side by side, and the own checks on both tops. The commits after 487ca55 change only the
documents, the run records, ``runs/signoff.csv`` (the ``vrf_eco`` rows of eco-01's recorded
run, which the clone's record check therefore did not find) and the name under which
``signoff-own-eco`` calls the four-state bench runs (``sim-eco-simulator``).

The release runs (``--release``) were made on the working build, whose layouts are those of
eco-01 and of release 1.0 as rebuilt this session, each with its own ``--out``, while the clone
ran.

The flat timing and clock report of both tops were started by hand in the clone, with the same
environment, while its sign-offs ran (``make -j2 flat-timing clock-report``, then the same with
``FLAT_TOP_DIR=build/vrf_eco``), so that the own checks would end in time; ``make signoff``
then found them up to date. Everything else is ``make signoff``'s own.

Times
-----

=================================================== ========== ===============================
step                                                start      time
=================================================== ========== ===============================
slice: synthesis to GDS, abstract, views            18:45:23   2.5 min
slice: whole sign-off (beside the top's flow)       18:47:51   24 min
top: synthesis to the routed stage                  18:47:51   16.5 min
top: ECO first round (detailed route)               19:04:17   35.5 min
top: ECO second round, output buffers, GDS          19:39:56   8 min
release 1.1: patched copy, synthesis, patch, GDS    19:48:06   2.5 min
both tops' whole sign-offs, side by side            19:50:35   79 min (vrf), 84 min (vrf_eco)
``make -j2 signoff``, to its stop at vrf_eco        18:45:23   2 h 29 min, exit 2
=================================================== ========== ===============================

Verdicts
--------

- ``vrf_slice``: ``SIGNOFF PASS vrf_slice: 28 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults``. There is no locked copy of the specification beside the clone, so
  the lock check reads N/A on every level here.
- ``vrf`` (release 1.0's top): ``SIGNOFF OPEN vrf (not signed off): 28 passed; open: drc``; the
  record check passed 20 of 20 against ``runs/signoff.csv``.
- ``vrf_eco`` (release 1.1's top): ``SIGNOFF FAIL vrf_eco (not signed off): 29 passed; failed:
  record; open: drc``. The record check stopped with ``runs/signoff.csv has no row for vrf_eco``:
  the release commit 487ca55 does not carry eco-01's recorded figures, which were committed after
  it (18ac016). Every other check passed, frozen, equiv, goals (20 of 20) and faults (9 of 9)
  among them, and the one open item is the DRC tool row. Each of its main figures is equal to the
  last digit to eco-01's recorded run (setup +24.5 ps, hold +9.4 ps, port skew 35.9 ps, drop
  1.61%, power 166.39 mW, 54 cells added, 16 removed, 150 nets rerouted, mutants 93.3% and 95%).
  The failed check stopped ``make signoff`` with exit 2 before its own checks.
- The own checks were then run in the same clone, updated to the documents' commit 6b30bc4 (which
  adds the recorded figures and changes nothing that the checks read), by ``make -j4 signoff-own``
  and ``make -j4 signoff-own-eco``, and ``make handoff`` after them. Every one passed (``signoff-own`` exit 0 in 318 s,
  ``signoff-own-eco`` exit 0 in 79 s):

  - release 1.0: floorplan and targets PASS on both levels, SRAM markers PASS, check-selftest 36,
    flat-selftest 18 and check-power-view 4 passed, all 10 chains of the slice and 56 of the top
    shift, x after reset passes, the Murphi models found no error, flat timing +15.4 / +3.4 ps at
    func SS and 88 of 88 clock budgets;
  - release 1.1: floorplan and targets PASS (hold cells 3.2%, SLVT 1.2%), SRAM markers PASS, all
    56 chains shift, flat timing +17.1 / +3.7 ps at func SS and 88 of 88 clock budgets, 14 of 14
    bench runs pass in each simulator, x after reset passes, the patch's four bad cases behave;
  - ``make handoff`` (run by the script right after ``make signoff`` stopped): 31 files,
    ``check_handoff: PASS``.

Against the working build
-------------------------

The clone rebuilt every layout file for file: the slice's final DEF, netlist and timing views,
release 1.0's synthesized netlist, final DEF and netlist, release 1.1's synthesized netlist,
patch list, final DEF, netlist and chain file are byte for byte those of the working build
(eco-01), and both tops' GDS are equal by KLayout's layout comparison. Release 1.0's flat timing
summary, clock report and func SS timing report are byte for byte the working build's.

Release runs
------------

- ``vrf_slice --release`` (working build, ``--out build/signoff-release/vrf_slice``): ``SIGNOFF
  PASS vrf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.
- ``vrf --release`` (working build, ``--out build/signoff-release/vrf``): stopped in its DRC check
  after 103 of 185 windows, to give the clone the machine; every other check (29, mutants and the
  record among them) had passed. Release 1.0's own release run on the same layout (rel-1.0)
  read ``SIGNOFF FAIL vrf (not signed off): 29 passed; failed: drc``, on the open tool row.
- ``vrf_eco --release`` (working build, ``--out build/signoff-release/vrf_eco``): stopped for the
  same reason after 19 checks had passed (lock to bench); its verdict was not reached. With the
  DRC tool row open it cannot pass.

Not run here: DRC draws other than the default on release 1.1, and ``make ci`` (its dry run on a
clean clone of 2776a14 gave "ci: 16 passed, 0 failed").
