rel-1.0: make signoff on a fresh clone, the hand-off package and the release runs
===================================================================================

Release 1.0 is built from commit 9e3cc7d. This run cloned that commit into a new folder, linked
its ``build/`` to an empty folder, and ran ``make -j2 signoff`` and then ``make handoff`` with a
clean environment (``env -i`` with only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``,
``TERM`` and an empty ``HOME``), on the 15-core machine of the other runs. The release runs of
the sign-off (``--release``) then judged both levels on that clone's build, each with its own
``--out``. The commits after 9e3cc7d change only the documents, the run records and
``scripts/drc_windows.py``, which ``make signoff`` does not run.

A first attempt on the commit before (510281e) stopped after one second: under ``make -j2`` the
own checks started before their layouts existed, and the top's rules pick the slice's views when
make reads them, so one make from an empty ``build/`` would have built the top on the stand-in
abstract. Commit 9e3cc7d runs the slice, then the slice's sign-off beside the top's flow, then
the top's sign-off and the own checks, each in a make of its own.

Times
-----

============================================ ========== ==========================
step                                         start      time
============================================ ========== ==========================
slice: synthesis to GDS, abstract, views     08:09:30   2 min
slice: whole sign-off (beside the top flow)  08:11:39   22 min
top: synthesis to the tree (cts)             08:11:39   4.5 min
top: routed stage                            08:16:07   5 min
top: ECO first round (detailed route)        08:20:53   32 min
top: ECO second round, output buffers, GDS   08:52:37   6.5 min
top: whole sign-off                          08:59:13   69 min (drc 4,134 s of it)
own checks, flat timing, clock report, models 10:08:15  15 min
``make signoff``, all                        08:09:30   8,024 s (2 h 14 min), exit 0
``make handoff`` after it                    10:25      19 s, exit 0
============================================ ========== ==========================

Verdicts
--------

- ``vrf_slice``, whole sign-off: ``SIGNOFF PASS vrf_slice: 28 passed; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults``. The lock check had no locked copy of the
  specification beside the new folder when this run started, so it read N/A; the top's run and
  both release runs had it, and passed it.
- ``vrf``, whole sign-off: ``SIGNOFF OPEN vrf (not signed off): 29 passed; open: drc``. The one
  open item is the M4.W.3 tool row (1,099 markers, all on the SRAMs' supply bars:
  ``check_sram_pin_markers: PASS``).
- The DRC tool row was tried again on this sign-off's version (1.6d), in the whole sign-off, the
  release run and the draws of seeds 3 and 4: the deck marks the same M4.W.3 landings on the
  SRAMs' supply bars, and the row stands. The slice's timing views are written one corner a
  session from an SDC without a driving cell on the clock port, as before, and the corners check
  passed on both levels.
- ``vrf_slice``, release run: ``SIGNOFF PASS vrf_slice: 29 passed``; control mutants caught by
  the design's own bench 14 of 20, at the bar.
- ``vrf``, release run: ``SIGNOFF FAIL vrf (not signed off): 29 passed; failed: drc``. A release
  allows nothing open, so the M4.W.3 tool row fails here: the same 1,099 markers at the default
  draw, all on the SRAMs' supply bars (``check_sram_pin_markers: PASS`` on this run's markers).
  Every other check passed, the mutants and the record among them. The release run took about
  90 minutes at 4 jobs, beside the top's whole sign-off and two DRC draws.
- Own checks: floorplan PASS on both levels; targets PASS on both (hold cells 2.5% and 3.2% of
  cell area, SLVT 3.6% and 1.2%, slice utilization 52.7%, channel 11.232 um); scan: all 10 chains
  of the slice and all 56 of the top shift; x after reset: pass; check-selftest 33, flat-selftest
  16, check-power-view 4 passed; the Murphi models found no error.
- Flat timing of both levels: setup +15.4 ps and hold +3.4 ps at SS (func), hold +6.4 ps at FF,
  shift met at both corners; clock report 88 of 88 budgets met, skew across both levels 65.9 ps
  at SS, latest sink 450.0 ps.
- ``make handoff``: 31 files, ``check_handoff: PASS``.

Against the README
------------------

Every figure of the README's table that these runs measure is the same as top-13's and
slice-06's: the sign-off's record check passed 20 of 20 figures on each level against
``runs/signoff.csv`` (within 2%), and the figures are equal to the last digit (setup +24.0 ps and
hold +9.4 ps at the top, +65.2 and +6.4 ps in the slice, power 166.37 and 27.36 mW, die area
91,536 and 10,541 um2). The layouts are the same files: the final DEF and netlists of both
levels, the top's synthesized netlist, the slice's timing views and the flat timing and clock
reports are byte for byte those of the working build, and both GDS files are equal by KLayout's
layout comparison (they differ only in the date in their headers). No figure differs, so there
is nothing over the record check's tolerance to explain.

Not run here: the DRC draws of seeds 1 to 4 (their windows are the same on the same GDS, and are
in top-13's record), ``make ci`` (run by CI on each landing), and the pictures.
