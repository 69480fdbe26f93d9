rel-1.2b: release 1.2 rebuilt, and its own checks judged on their figures
==========================================================================

Before commit df38700, ``make flat-timing`` and ``make clock-report`` printed their figures and
exited 0 whatever they were, so the own checks of release 1.2 (flat timing across both levels, the
clock budgets of every instance) rested on reading the printed numbers. From df38700 each fails
on a figure that misses (the checks note, Flat timing and clock budgets). This run rebuilt release
1.2 on a replaced machine, ran the mended checks on every top that the project builds, showed each
new case failing before the mend, and then ran ``make signoff`` whole from a fresh clone of the
final commit. No layout changed: every verdict and figure below equals rel-1.2's, but for the lock
check (below).

The checks before and after
---------------------------

In copies of the checkout at 5aeea7f (before) and with the mend (after), each flat report
``build/flat/timing_{func,shift}_{SS,FF}.rpt`` held the line ``flat timing func SS: setup WNS
-85.0 TNS -85.0 (3 violating), hold WNS -31.0 TNS -31.0 (2 violating)`` (mode and corner per
file), and ``clock_SS.rpt`` and ``clock_FF.rpt`` each ``clock budgets SS: 60 met, 28 missed``;
each report was held by ``make -o``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - case
     - before
     - after
   * - ``make flat-timing``
     - ``flat timing: setup WNS -85.0 ps (func SS), hold WNS -31.0 ps (func SS)``, exit 0
     - eight ``flat timing FAIL`` lines, ``flat timing: FAIL, 8 runs and checks missed``, exit 2
   * - ``make clock-report``
     - ``clock budgets: 120 met, 56 missed``, exit 0
     - ``the summary counts 60 met and 28 missed, the budget lines above it 0 and 0``, exit 2
   * - the same with a real budget line MISSED (a case report: insertion 212.4 ps against 200)
     - ``clock budgets: 15 met, 1 missed``, exit 0
     - ``clock budgets FAIL: SS u_slice1: register insertion from the slice clock pin 212.4 ps
       MISSED (limit 200)``, exit 2

The scripts themselves, on release 1.2's real inputs (``vrf_meco`` with the slice with spares),
func mode at SS. Before: the scripts of dbb84eb with only the ``FLAT_SDC`` input of df38700 added.
After: df38700's scripts under ``make flat-selftest`` (with 66458c1's harness).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - case
     - before
     - after
   * - setup uncertainty 230 ps in place of 30 (``tests/cases/flat/setup_miss.sdc``)
     - setup WNS -184.4 ps (4,499 violating endpoints), exit 0
     - exit 3, ``ERROR: flat timing func SS missed: setup WNS -184.4 ps, 4499 violating endpoints``
   * - hold uncertainty 210 ps in place of 10 (``tests/cases/flat/hold_miss.sdc``)
     - hold WNS -197.6 ps (64,405 violating endpoints), exit 0
     - exit 3, the same for hold (-197.6 ps, 64405 endpoints)
   * - slice insertion budget 1 ps in place of 200
     - ``clock budgets SS: 46 met, 4 missed``, exit 0
     - exit 3, ``ERROR: clock budgets SS: 4 missed: u_slice0: register insertion from the slice
       clock pin; ...`` (all four instances named)

``make flat-selftest FLAT_TOP_DIR=build/vrf_meco CHECK_SLICE_DIR=build/vrf_slice_spare``: 23
passed, 0 failed (the 20 bad-input cases and the three figure cases). ``make
check-flat-verdict-selftest``: 20 passed, 0 failed.

One fault of the self-test was found on the way: its timing cases named the real table of the
spine paths, which ``scripts/flat_timing.tcl`` writes, and a figure case runs the timing to its
end. A direct run of the two timing cases so overwrote ``build/flat_meco/timing_func_SS.spine``
once; the table and the reports that read it were made again from the layout (same figures), and
from 66458c1 a timing case writes its table in the cases' folder.

Working build
-------------

The machine had been replaced; ``build/`` was empty. ``make -j2 signoff`` ran in the working
checkout from 23:13 to about 00:34 (about 1 h 21 min; the run's exit code was not kept, and its
log holds no make error). It started at 5aeea7f; the mend (df38700) was committed at 23:19, before
any own check ran, and changed no file of the flow, so the layouts are 5aeea7f's and the own checks
df38700's.

- ``vrf_slice_spare``: ``SIGNOFF PASS vrf_slice_spare: 30 passed; not applicable: antenna,
  rebuilt, levels, faults``. The lock check passes here, beside the locked copy of the
  specification, where rel-1.2's fresh clone read it N/A.
- ``vrf_spare``: ``SIGNOFF OPEN vrf_spare (not signed off): 30 passed; open: drc; not
  applicable: antenna, rebuilt, faults``; drc 3 of 4 items (``rule/M4.W.3``, 1,099 markers, the
  tool row), 185 of 924 windows drawn.
- ``vrf_meco``: ``SIGNOFF OPEN vrf_meco (not signed off): 31 passed; open: drc; not applicable:
  antenna, rebuilt``; the same drc row; frozen, equiv, goals 20 of 20, faults 6 of 6, record 20
  of 20 pass.

Own checks, with the mended flat timing and clock report:

.. list-table::
   :header-rows: 1
   :widths: 12 34 34 20

   * - top
     - flat timing, worst (``make flat-timing``)
     - clock budgets (``make clock-report``)
     - scan, floorplan, spares
   * - ``vrf_meco``
     - setup +15.6 ps, hold +2.4 ps (func SS); func FF hold +6.4 ps; shift SS setup +3,412.5 ps,
       hold +29.2 ps; PASS
     - SS 50 met, FF 38 met, 0 missed; skew across both levels 65.9 ps (SS) and 48.9 ps (FF);
       latest sink 450.2 ps; PASS
     - 56 chains pass; floorplan and targets PASS; 66 clusters, 6 claimed
   * - ``vrf_spare``
     - setup +17.1 ps, hold +3.9 ps (func SS); func FF hold +6.4 ps; shift SS setup +3,411.1 ps;
       PASS
     - 88 met, 0 missed; PASS
     - 56 chains pass; floorplan and targets PASS; 66 clusters, 0 claimed
   * - ``vrf_eco``
     - setup +17.1 ps, hold +3.7 ps (func SS); func FF hold +6.4 ps; PASS
     - 88 met, 0 missed; PASS
     - not run here
   * - ``vrf``
     - setup +15.4 ps, hold +3.4 ps (func SS); func FF hold +6.4 ps; PASS
     - 88 met, 0 missed; PASS
     - not run here

Every other own step of ``make signoff`` passed: the slice with spares' spare check (17
clusters, max 17.903 um) and scan shift (10 chains, the swapped-inputs copy failing on chains 1
and 6), ``check-spares-selftest`` 24 of 24, the top spare checks (max 17.940 um), release 1.2's
bench and planted faults (6 of 6 caught), ``meco-plan-selftest`` 4 of 4, and on both new tops
``check_sram_pin_markers: PASS`` (1,099 markers, all on the SRAM bars). ``vrf_eco`` and ``vrf``
were judged by ``make -j2 flat-timing clock-report FLAT_TOP_DIR=build/vrf_eco`` (and
``build/vrf``) on the same build.

The chain lengths of release 1.2 that the integration notes give (Test) are those traced here:
``build/scan_meco/top/traced_chains.txt`` (top: 0 537, 1 551, 2 552, 3 554, 4 to 11 552, 12 556,
13 and 14 552, 15 538) and ``build/vrf_slice_spare/final/scan_chains.txt`` (slice: 2 561, 4 563,
the rest 560); every chain ends at release 1.0's end register.

Fresh clone
-----------

A fresh clone of cf015a1 (the mend, the self-test's harness fix and the notes; later commits
change only documents and this record), its ``build/`` linked to an empty folder, ran ``make -j2
signoff`` with a clean environment (``env -i`` with only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``,
``PYTHON_EXE``, ``TERM`` and an empty ``HOME``) from 00:40 to 02:05: ``exit 0 after 5072 s`` (1 h
25 min). CI's dry run on another clone of cf015a1 ran beside it for its first 17 minutes (``ci: 21
passed, 0 failed``, 1,039 s, with ``check-flat-verdict-selftest: 20 passed, 0 failed`` under
``check-selftest``).

- ``SIGNOFF PASS vrf_slice_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels,
  faults``; ``SIGNOFF OPEN vrf_spare (not signed off): 29 passed; open: drc; not applicable:
  lock, antenna, rebuilt, faults``; ``SIGNOFF OPEN vrf_meco (not signed off): 30 passed; open:
  drc; not applicable: lock, antenna, rebuilt``. No locked copy of the specification stands
  beside the clone, so the lock check reads N/A there, as in rel-1.2; every other verdict is the
  working build's.
- ``make signoff``'s own steps: ``flat timing: PASS`` and ``clock budgets: PASS`` on both new tops
  with the figures of the table above, to the digit; the spare checks, both scan shifts, floorplan
  and targets, the six planted faults, ``meco-plan-selftest`` and both SRAM marker checks pass.
- The final DEFs of all six layouts (release 1.0's slice and top, release 1.1's top, the slice
  with spares, ``vrf_spare`` and ``vrf_meco``), ``vrf_meco``'s netlist, its flat SS report, both
  new tops' clock reports and both traced chain files are byte for byte those of the working build.

Release run of release 1.2's top
--------------------------------

On the working build, ``signoff run signoff/vrf_meco.toml --release --out
build/signoff-release/vrf_meco -j 4`` (00:42 to about 01:30): ``SIGNOFF FAIL vrf_meco (not signed
off): 31 passed; failed: drc; not applicable: antenna, rebuilt``. A release allows nothing open,
so the DRC tool row ``vrf_meco:drc:rule/M4.W.3`` (the same 1,099 markers, 185 of 924 windows
drawn) fails it; mutants 2 of 2, faults 6 of 6 and goals 20 of 20 pass.

Not run
-------

- The release run of ``vrf_spare``.
- ``make handoff``.
- Further DRC draws.
