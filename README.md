# Schwabach-RF

Schwabach-RF is the vec4 register file of one GPU shader core, in ASAP7 at 1.06 GHz. It holds
32 vec4 registers of 32-bit components for each of the 16 threads of four warps (32 KB), and
every cycle it accepts one swizzled vec4 read and one masked vec4 write for all 16 threads. It
is built as two levels: four copies of the hardened slice `vrf_slice` (eight 128x64 two-port
SRAMs each, four threads) and the top `vrf`, which holds the request pipeline, the allocation
table, the scoreboard and the spine staging.

![The routed top level, with the four slices, the west column and the spine](doc/images/routed_top.png)

**Release 1.2** adds spare cells to both levels and, in metal alone on the top's spares, locks a
protected warp's allocation (the interface note, Table lock; runs spare-01 and meco-01; release note
`doc/release.rst`). Its slice is release 1.0's routed slice with 17 spare clusters in free sites
(`vrf_slice_spare`, build folder `build/vrf_slice_spare`), its base top is release 1.1's routed
top with that slice and 66 clusters of its own (`vrf_spare`, `build/vrf_spare`), and release 1.2
itself rewires six of those spares and moves three loads onto the new enable, with no cell added,
removed, moved or resized and the fill unchanged (`vrf_meco`, `build/vrf_meco`). The change
stands in `eco/table_lock/` as patches applied after release 1.1's to a copy of its own; the
spare stage is `flow/spare/`, the rewire `scripts/meco_plan.py` and `flow/meco/`. Releases 1.0
and 1.1 are never written by it and still build from this commit.

- **The slice with spares `vrf_slice_spare` is signed off**: SIGNOFF PASS, 29 checks passed
  (spare-01), recorded in `runs/signoff.csv`.
- **Release 1.2's top `vrf_meco` is not signed off**: SIGNOFF OPEN, 30 passed, open drc alone
  (its own row `vrf_meco:drc:rule/M4.W.3`, the same 1,099 markers on the SRAM bars); frozen
  passes against `vrf_spare`'s final DEF with its base layers (0 cells added, removed, resized or
  moved, 18 nets rerouted), equiv passes, and each of the six planted faults of the lock fails
  the bench (meco-01). Setup +24.5 ps at SS, hold +9.4 ps at FF, port skew 35.8 ps, IR 1.61%.
- **Release 1.2's base top `vrf_spare` is not signed off**: SIGNOFF OPEN, 29 passed, open drc
  alone (`vrf_spare:drc:rule/M4.W.3`); 1,125 spare cells in 66 clusters (1.7% of the
  standard-cell area), none of the start cells removed, resized or moved, 253 nets rerouted
  (spare-01).
- Both new tops pass every own check (floorplan, targets, SRAM markers, the scan shift of all 56
  chains traced from each database, four-state reset, flat timing, 88 of 88 clock budgets, the
  spare check), and the slice with spares passes its spare check (spare-01, meco-01, and again in
  rel-1.2b). The flat timing and clock budget checks fail on a negative setup or hold WNS in any
  mode and corner and on any missed budget (`make flat-timing clock-report`, the checks note);
  in rel-1.2b they passed on both new tops and on releases 1.0 and 1.1 (`vrf_meco`: setup +15.6
  ps and hold +2.4 ps at SS, hold +6.4 ps at FF; 88 met, 0 missed).
- Release 1.2 is commit 290016a: `make -j2 signoff` on a fresh clone of it with an empty `build/`
  ran whole (exit 0, 2 h 48 min), read the three verdicts above and passed every own check of
  both new tops; the slice's release run read SIGNOFF PASS there (run rel-1.2,
  `runs/rel-1.2.rst`). A fresh clone of cf015a1, with the judged flat timing and clock budgets,
  gave the same verdicts and every layout byte for byte again (exit 0, 1 h 25 min; run rel-1.2b,
  `runs/rel-1.2b.rst`), and release 1.2's release run read FAIL on the DRC tool row alone. Its
  open items are below and in the release note.

**Release 1.1** adds write protect per warp (configuration code 3, the interface note, Write
protect) as a functional ECO on release 1.0's routed top (run eco-01, `runs/eco-01.rst`; release
note `doc/release.rst`). The frozen design's RTL, model and bench stay as they are; the change
stands in `eco/` as patches that `make` applies to a copy, and `make eco` puts it into release
1.0's final database as a scripted stage (`flow/eco/`, build folder `build/vrf_eco`, sign-off
configuration `signoff/vrf_eco.toml`). Release 1.1 is commit c790485: `make -j2 signoff` on a
fresh clone of it with an empty `build/` ran whole (exit 0, 2 h 36 min), rebuilt every layout
file for file, read the verdicts below with every figure of eco-01 to the last digit, and every
own check of both tops passed there (run rel-1.1b, `runs/rel-1.1b.rst`); `make handoff` followed
(31 files, check PASS).

- **Release 1.1's top `vrf_eco` is not signed off.** Its whole sign-off reads SIGNOFF OPEN
  (eco-01, and again in rel-1.1b) with the same one open item as release 1.0's top, the DRC tool
  row below, under a row of its own name, and its release run reads FAIL on that row alone; the frozen check passes (no start cell moved or resized, 54 cells added,
  the 16 cells of release 1.0's count lookup removed and excepted, 150 nets rerouted), the
  netlist is proved equal to the patched RTL's synthesis, and every release 1.0 figure is still
  met (goals).
- **The slice `vrf_slice` is signed off** (unchanged by release 1.1): SIGNOFF PASS on its whole
  sign-off and on its release run (`--release`).
- **Release 1.0's top `vrf` is not signed off**: SIGNOFF OPEN on the same DRC tool row alone (its
  release run FAIL on that row, rel-1.1b), and
  `make` still rebuilds its database from this commit (`build/vrf` is never written by the ECO).
  Release 1.0 itself stays buildable from commit 9e3cc7d (run rel-1.0, `runs/rel-1.0.rst`).
- Flat timing reads each net that crosses a slice pin whole, from one parasitics file in which
  the top's and the slice's parts meet at the pin (run flat-04). On release 1.0 the return paths
  read up to 23.7 ps less setup slack and 14.6 ps more hold slack than before, and every flat
  figure of the release stands.

**RTL freeze.** The RTL is frozen at commit a0e17d2 (the slice's own SRAM clock gate); CI measures
coverage from then on. After freeze an RTL change needs a reason from a report, a review or a
failing test. The die is 279.72 x 327.24 um with a notch of 53.73 x 134.46 um in the middle of its
east edge (84,310 um2), and each slice is 110.592 x 95.31 um at 52.7% utilization. The merge buffer
has six entries, the depth in its accepted range nearest the planned slice size.

The sign-off command is `signoff`, installed on the machine; the project configures it in
`signoff/` and never wraps or copies its checks. The four EDA tools and their versions are listed
in `tools/README.rst`.

## Targets and results

Figures come from the runs named in the last column: `slice-06` is the slice's whole sign-off
(`runs/slice-06.rst`, SIGNOFF PASS, recorded in `runs/signoff.csv`), `top-13` the routed top, its
whole sign-off, its flat timing and clock report across both levels (`runs/top-13.rst`; `make
flat-timing clock-report`), and `bench` the testbench's workload run. Run rel-1.0, on release
1.0's commit, gave every one of these figures again from a fresh clone. Setup is at SS (0.63 V,
100 C) with 5% OCV and 30 ps uncertainty, hold at SS and FF with 10 ps. Figures that rest on the
SRAM's typical-only view (paths through the macros, macro power, IR drop) are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock, `func` | 1.06 GHz (0.943 ns) | slice setup +65.2 ps, hold +6.4 ps | slice-06 |
| | | top setup +24.0 ps at SS, hold +9.4 ps (sign-off); port skew 35.9 ps at SS against 47.15 ps | top-13 |
| | | flat, both levels: setup +15.4 ps at SS, hold +3.4 ps at SS and +6.4 ps at FF | top-13 |
| scan shift clock, `shift` | 100 MHz | slice setup +5,060 ps; flat +3,412.0 ps, hold +6.4 ps; all 56 chains of the final netlists shift (`make scan-top`) | slice-06, top-13 |
| skew within a slice | 80 ps | 37.1 ps (registers and SRAM clock pins, each instance) | top-13 |
| skew across both levels | 100 ps | 65.9 ps at SS, 48.4 ps at FF | top-13 |
| insertion from the clock pin | 595 ps | 450.0 ps at SS, latest sink | top-13 |
| slice insertion budget | registers 200 ps, spread 25 ps; SRAM pins 25 ps ahead within 12 ps | 161.1 to 163.2 ps from the pin at the placed instances, spread 9.2 ps; SRAM pins 29.5 ps ahead | top-13 |
| spine stack-up, per instance | each offset inside the window that its paths' slack leaves; each group within 20 ps, window within 50 ps | all 88 clock budgets met; forward offsets +18.9 to +22.4 ps at SS and +1.5 to +6.3 ps at FF, return offsets -17.0 to +2.1 ps at SS and -16.3 to -3.9 ps at FF | top-13 |
| hold buffers | under 10% of standard-cell area | slice 2.5%, top 3.2% (`make check-targets-*`) | slice-06, top-13 |
| SLVT share | at most 35% of cells | slice 3.6%, top 1.2% | slice-06, top-13 |
| slice utilization | 53% | 52.7% (110.592 x 95.31 um die) | slice-06 |
| plain channel between slices | at most 12 um | 11.232 um | top-13 |
| static IR drop | 2.5% per rail, shared as 0.7% in the slice and 1.8% at the top | slice 0.29% (VDD) and 0.26% (VSS); top 1.41% (VDD) and 1.61% (VSS), fed from bump points; estimates | slice-06, top-13 |
| throughput | 1,000 reads and 1,000 writes per 1,000 cycles | 1,000 and 1,000 | bench |
| read latency | at most 7 cycles | 7 | bench |
| cells | planned 13,257 per slice and 18,044 at the top (the plan, Planned size) | slice 13,257 synthesized (16,590 placed); top 18,044 synthesized (46,328 placed, port, repair and hold buffers included) | slice-06, top-13 |

Release 1.1's top, on the same slices (run eco-01; flat timing and the clock report of its layout
read each net across a slice pin whole, as in flat-04):

| target | required | measured on release 1.1 | run |
|---|---|---|---|
| core clock, `func` | 1.06 GHz (0.943 ns) | top setup +24.5 ps at SS, hold +9.4 ps at FF (sign-off); port skew 35.9 ps at SS | eco-01 |
| | | flat, both levels: setup +17.1 ps at SS, hold +3.7 ps at SS and +6.4 ps at FF | eco-01 |
| scan shift clock, `shift` | 100 MHz | flat +3,411.2 ps, hold +6.4 ps; all 56 chains shift, chain 12 now 556 flops; the traced chains are release 1.0's stitched chains with the four protect registers just ahead of chain 12's end (`make check-eco-chains`) | eco-01, rel-1.1b |
| skew across both levels, insertion | 100 ps, 595 ps | 65.9 ps at SS and 47.9 ps at FF, latest sink 450.1 ps; all 88 clock budgets met | eco-01 |
| hold buffers, SLVT share | under 10%, at most 35% | 3.2% (2,807 cells), 1.2% | eco-01 |
| static IR drop at the top | 1.8% | 1.61% (VSS), estimate | eco-01 |
| change against release 1.0 | frozen ports, pins, pin order, outline, placement | 54 cells added, 16 removed, 0 resized or moved, 150 nets rerouted; netlist equal to the patched RTL's synthesis | eco-01 |
| write protect | the interface note, Write protect | bench with `+test=protect` passes; 9 of 9 planted faults of the change fail it | eco-01 |
| spare cells, release 1.2 | every logic cell within 20 um of a cluster; slice utilization 53% (52.5 to 53.5%); top spares at most 2% of the standard-cell area | slice 17 clusters, 259 cells, farthest cell 17.90 um, utilization 52.89%; top 66 clusters, 1,125 cells (1.7%), farthest cell 17.94 um; no start cell removed, resized or moved (`make check-spares`) | spare-01 |
| table lock, release 1.2 | the interface note, Table lock; metal and vias alone | bench passes with the lock's cases; 6 of 6 planted faults fail it; 6 spares rewired, 0 cells added, removed, resized or moved, 18 nets rerouted; setup +24.5 ps at SS and hold +9.4 ps at FF (sign-off), flat setup +15.6 ps and hold +2.4 ps at SS, +6.4 ps at FF; 88 of 88 clock budgets | meco-01 |

## Open items

Each stands in `signoff/pending` with its figure and cause, or below where the project's own
reports show it:

- release 1.2's tops carry the DRC tool row under their own names (`vrf_spare:drc:rule/M4.W.3`,
  `vrf_meco:drc:rule/M4.W.3`, the same 1,099 markers on the SRAM bars, again on sign-off 1.6d in
  rel-1.2b); `vrf_meco`'s release run reads FAIL on that row alone, 31 passed (rel-1.2b), and
  `vrf_spare`'s was not run; the slice with spares passes whole (spare-01, rel-1.2b);
- DRC coverage of release 1.2: the default draw read 180 of each new top's 924 windows (19.5%),
  and 2 of the 8 windows that the rewire changed (the other 6 rest on the router's check, 0
  violations); the slice with spares was read on its default draw, 36 of 120 windows. Further
  draws were not recorded (meco-01, spare-01);
- the lock's NAND2 loads the unbuffered QN net of code bit 1: the router's setup at SS fell from
  +24.4 to +14.3 ps on that path, while the sign-off reads +24.5 ps (meco-01);
- release 1.1's change would have found 52 of its 54 cells among release 1.2's spares within 40
  um; one buffer and one flop near the decoder are short, and the plan was not revised for it
  (spare-01);

- the DRC rule M4.W.3 on the SRAMs' M4 supply bars inside the slices, 1,099 markers in run top-13
  that the sign-off cannot attribute at the top, where the SRAMs have no layout; the project's own
  check holds every marker to those bars. Release 1.1's top keeps release 1.0's slices, and the
  same row stands open for it (`vrf_eco:drc:rule/M4.W.3`, run eco-01);
- DRC coverage: the deck reads about a fifth of the top's 924 windows in each run, drawn by a
  seed, and the draws fall again and again on the west column and the spine's bands. Nine draws
  on top-13's layout (the whole sign-off's default, the release run's seed 1, and seeds 2 to 8 of
  the DRC check alone) read 467 of the 859 windows that hold layout (54.4%), with no marker but
  M4.W.3 on the SRAM bars; the rest, most of them over the slices' SRAM rows, have not been read
  at the top. Five draws of the slice alone read 76 of its 120 windows (63.3%), all clean
  (`runs/top-13.rst`, DRC coverage);
- the release runs of both tops read FAIL on the same open DRC row, as a release allows nothing
  open: `vrf` 29 passed, `vrf_eco` 31 passed, failed drc alone (rel-1.1b); the slice's release run
  passes (rel-1.1);
- DRC of release 1.1's change: the ECO changed 27 of the die's 924 DRC windows (`make
  eco-drc-windows`); four draws of the DRC check (the default and seeds 1 to 3) read 13 of
  them, clean but for the SRAM bars' M4.W.3 markers, and the other 14 only the router's own check
  (0 violations, eco-01) (rel-1.1b);
- release 1.1's patched bench changes the stimulus of release 1.0's config and random tests (one
  protect packet in four sets the bit, and the random test releases every warp after each phase),
  so their cycle counts differ from release 1.0's; its protect test needs a merge depth of 4 or
  more and refuses a smaller one, so the depth-2 and depth-3 builds of the patched copy (`make
  sim-eco-depth2 sim-eco-depth3`) run release 1.0's twelve tests alone (all pass there, run
  rel-1.1b) and write protect is not tested with a merge buffer under 4 entries;
- the slice's control mutants caught by the top's bench are 14 of 20, exactly the release bar;
  one of the 14 (mutant 96) is caught only from the simulator's all-ones start state, and the six
  survivors change only clock gating or values that no output of the top uses;
- the register tree of the top is sensitive to the placement: a placement that moved most cells by
  about 2 um gave 116 ps of skew against 31 ps (run top-10), so changes after placement are made
  in place;
- power and IR figures are estimates, since the macros' power is a placeholder.

## Pictures of the slice

The slice's pictures are drawn by `make slice-pictures` from the checkpoints of its signed-off
layout. The congestion map comes from a global route of the placed slice with the routing stage's
layers and adjustment. That route ends without overflow, so the map marks the gcell edges that the
router's rip-up rounds found full on the way, summed over tiles of 5.4 um and coloured as on the
top's maps (red up to 4 tracks).

![The slice's floorplan](doc/images/floorplan_slice.png)

Floorplan of slice-06: the eight SRAMs along the north edge, the two of each bank on either side
of its channel, and the pin field on the west half of the south edge.

![The slice's placement with its congestion map](doc/images/congestion_slice.png)

Placement of slice-06 with its global route's congestion: four tiles, at the west corner of the
channel mouths of banks 1 to 3 and just north of the east end of the pin field.

![The routed slice](doc/images/routed_slice.png)

Final layout of slice-06, with the signal wires on M2 to M6 and the supply grid, fill and taps
hidden.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `vrf_pkg.sv` holds the merge depth and scan chain counts |
| `macros/`, `sim/` | simulation models of the SRAM macro and of the clock-gate cell |
| `model/` | the reference model of the testbench, and the Murphi models of the ordering rules |
| `tb/` | the self-checking testbenches of the top and of the slice, and the scan shift bench |
| `eco/` | release 1.1: the RTL, model and bench patches of write protect, its design file and the planted faults of the change |
| `constraints/` | one SDC per level, for modes `func` and `shift` |
| `flow/` | the layout scripts, one per stage, and the settings of each level; `flow/eco/` the ECO stage of release 1.1 |
| `signoff/`, `design.json`, `designs/` | the sign-off configurations, the specification's locked limits and the open items |
| `scripts/` | the project's own checks and helpers |
| `tools/` | every command line of the synthesis, layout, simulation and equivalence tools, with their versions |
| `doc/` | the specification (`plan.rst`), the interface, the review table, the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | test inputs written for the project, bad inputs of the own checks among them |

## Building

The machine needs the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, the tools named in
`tools/README.rst`, Verilator, OpenROAD, KLayout, rumur (for `make model`), patch and the sign-off
command `signoff`, which judges every level. `make signoff` checks that each of them is installed
before it starts. `build/` is where everything is made; it may be a link to a
larger disk.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks with mutants on both levels and on release 1.1's patched RTL, release 1.1's bench and synthesis, the slice through placement with its equivalence proof, the early sign-off of both levels and the own checks on their bad inputs |
| `make sim`, `make sim-depth2` | the testbench in Verilator at the design's merge depth, and at depth 2 |
| `make model` | the Murphi models (outside CI, about five minutes) |
| `make slice`, `make top-final` | each level to GDS, with the slice's abstract and timing views |
| `make eco` | release 1.1: the patched copy, its synthesis, the patch and the ECO stage on release 1.0's final database, to GDS in `build/vrf_eco` |
| `make sim-eco`, `make sim-eco-depth2`, `make sim-eco-faults` | release 1.1's bench in Verilator, the same at depth 2 (and 3), and each planted fault of the change against it |
| `make signoff` | the chain that release 1.2 needs from a clean checkout to GDS (release 1.0's slice and top, release 1.1's ECO, the slice with spares, release 1.2's base top and release 1.2), the sign-off command on the slice with spares and on both new tops, and the own scripts on both new tops (1 h 25 min with `-j2` on 15 cores in run rel-1.2b) |
| `make top-pictures`, `make slice-pictures` | the pictures of each level in `doc/images/`, drawn from its checkpoints |
| `make handoff` | the hand-off package of release 1.2 in `build/handoff/`: views of the slice with spares and of release 1.2's top, the slice's budgets, SPEF, flat reports and a manifest, checked by `make check-handoff` (the settings at the head of `mk/handoff.mk` give release 1.1's) |

CI runs `.ci/run`, which installs what is missing and calls `make ci`.
