rel-1.2: release 1.2 from a fresh clone
=======================================

Release 1.2 is commit 290016a. This run cloned it into a new folder, linked its ``build/`` to an
empty folder, and ran ``make -j2 signoff`` with a clean environment (``env -i`` with only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, ``TERM`` and an empty ``HOME``), on the
15-core machine of the other runs. The machine had been replaced since spare-01 and meco-01, so
no earlier build stood on it: every layout of the chain (release 1.0's slice and top, release
1.1's ECO, the slice with spares, the base top with spares and release 1.2's rewire) was built
here from the commit alone. Nothing was started by hand inside the clone while ``make signoff``
ran, except the slice's release run, with its own ``--out`` (below). 290016a differs from the
commits of spare-01 and meco-01 only in the settings reader of the own checks (the slice
settings' SLICE_DIR override) and its cases.

An earlier attempt, on a clone of fce6d79 moved to fdb1dad before the tops, ran on the replaced
machine; its layouts came out file for file equal to the working build's there and the slice
and ``vrf_spare`` reached the verdicts below, but the run did not end cleanly and its logs went
with the machine, so nothing of it is taken as a result.

Times
-----

=================================================== ========== ===============================
step                                                end        note
=================================================== ========== ===============================
``make -j2 signoff`` started                        15:24:50
slice (release 1.0): synthesis to GDS, views        15:26:16
release 1.0's top, final database                   16:08:16
release 1.1's ECO, final database                   16:10:46
slice with spares, final database                   16:30:06
base top with spares, final database                16:30:30
release 1.2's synthesis, plan and rewire            17:04:43
slice with spares, whole sign-off                   17:05:59   beside the tops' flow
own checks of both new tops                         17:05      before the tops' sign-offs
both tops' whole sign-offs, side by side            18:12:46   about 67 min each
``make -j2 signoff``, whole                         18:13:08   2 h 48 min, exit 0
=================================================== ========== ===============================

Verdicts
--------

- ``vrf_slice_spare``: ``SIGNOFF PASS vrf_slice_spare: 29 passed; not applicable: lock, antenna,
  rebuilt, levels, faults``. No locked copy of the specification stands beside the clone, so the
  lock check reads N/A here (it passes in the working tree, ``signoff lock``). Its release run
  (``signoff run signoff/vrf_slice_spare.toml --release --out
  build/signoff-release/vrf_slice_spare -j 4``, 16:18 to 16:42): ``SIGNOFF PASS
  vrf_slice_spare: 29 passed``, with the same N/A.
- ``vrf_spare`` (release 1.2's base top): ``SIGNOFF OPEN vrf_spare (not signed off): 29 passed;
  open: drc; not applicable: lock, antenna, rebuilt, faults``. The one open item is its DRC tool
  row ``vrf_spare:drc:rule/M4.W.3`` (1,099 markers, the drc check 3 of 4 items, 3,761 s); levels,
  goals 20 of 20, frozen and record 20 of 20 pass.
- ``vrf_meco`` (release 1.2's top): ``SIGNOFF OPEN vrf_meco (not signed off): 30 passed; open:
  drc; not applicable: lock, antenna, rebuilt``. The one open item is its DRC tool row
  ``vrf_meco:drc:rule/M4.W.3`` (the drc check 3 of 4 items, 3,741 s); frozen 5 of 5, equiv 6 of
  6, goals 20 of 20, faults 6 of 6 and record 20 of 20 pass.

Own checks (``make signoff``'s own steps, in the clone)
--------------------------------------------------------

- Slice with spares: ``spares: PASS 17 clusters, 259 spare cells (4 flops, 225 free, 0
  claimed), 16590 logic cells within 20.000 um (max 17.903 um)``; ``check-spares-selftest: 24
  passed, 0 failed``; ``SCAN PASS slice: 10 chains``.
- ``vrf_spare``: floorplan PASS (0 violations), targets PASS, ``spares: PASS 66 clusters, 1125
  spare cells (3 flops, 993 free, 0 claimed), 39974 logic cells within 20.000 um (max 17.940
  um)``, ``SCAN PASS top: 56 chains``; flat setup +17.1 ps and hold +3.9 ps at SS (func), shift
  setup +3,411.1 ps, hold +29.2 ps at SS and +6.4 ps at FF; clock budgets 88 met, 0 missed, skew
  across both levels 65.9 ps; four-state reset (release 1.1's RTL) pass.
- ``vrf_meco``: floorplan PASS, targets PASS, ``spares: PASS 66 clusters, 1125 spare cells (3
  flops, 987 free, 6 claimed)``, ``SCAN PASS top: 56 chains``; flat setup +15.6 ps and hold +2.4
  ps at SS (func), shift setup +3,412.5 ps, hold +29.2 ps at SS and +6.4 ps at FF; clock budgets
  88 met, 0 missed, latest sink 450.2 ps; release 1.2's bench 14 of 14 runs under Verilator and 14 of
  14 under the project's simulator; each of the six planted faults caught (lock_base_only,
  lock_blocks_reset, lock_count_only, lock_one_late, lock_wrong_warp, room_unlocked);
  four-state reset pass; ``meco-plan-selftest: 4 passed, 0 failed``.
- SRAM markers on both new tops: ``1099 markers of M4.W.3: 1099 inside the M4 supply pins of 8
  SRAMs in each of 4 slices, 0 elsewhere``, ``check_sram_pin_markers: PASS``.

Every own-check figure equals meco-01's and spare-01's.

Not run
-------

- The release runs of both new tops. With their DRC tool rows open they would read FAIL, as
  release 1.1's did (rel-1.1b); they were left out to give the whole sign-offs the machine.
- ``make handoff`` on the clone.
- Further DRC draws of the slice with spares and of both new tops.
