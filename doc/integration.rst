Integration notes
=================

Schwabach-RF is delivered as one hard block, ``vrf``, that contains four placed copies of the
hardened slice ``vrf_slice``. The shader core places ``vrf`` with its west edge toward the
execution lanes and the operand collector, and its east notch around the texture unit's return
port. These notes give what the chip needs to place, clock, power and test the block. The ports
and their behaviour are specified in the interface note, and the reasons behind the numbers in the
plan. They describe release 1.0, whose layouts are those of runs top-13 and slice-06, rebuilt file
for file from a fresh clone in run rel-1.0 (the release note lists its views and open items).

Release 1.1 (run eco-01) is release 1.0's top with write protect put in by a functional ECO. Its
outline, ports, pins, pin order and every placed cell of release 1.0 are unchanged (the sign-off's
frozen check), and the slices are the same, so every figure below holds for it as measured on
release 1.0 unless the release note gives release 1.1's own. ``make handoff`` packages release
1.1's top; the manifest names the layout each view came from.

Release 1.2 (runs spare-01 and meco-01) adds spare cells to both levels and locks a protected warp's allocation
(the interface note, Table lock) by rewiring six of the top's spares. Its slice is release 1.0's with spare clusters
in free sites, and its top is release 1.1's with that slice and spare clusters of its own. Outline, ports, pins, pin
order and every placed cell of release 1.1 are unchanged (the sign-off's frozen check on ``vrf_spare``), and the lock
changed metal and vias only (the frozen check on ``vrf_meco``, base layers kept). ``make handoff`` packages release
1.2, with the spare maps of both levels and a picture of the top's spares.

Hand-off package
----------------

The hand-off package holds every view that the chip needs of both levels, collected in
``build/handoff/`` from committed files and built results. No file is edited on the way, and a
manifest records what each one is.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents
   * - ``vrf/vrf.gds``
     - the top with the four slices merged in
   * - ``vrf_slice/vrf_slice.gds``
     - the slice alone
   * - ``vrf/vrf.v``, ``vrf_slice/vrf_slice.v``
     - the routed netlists, with the scan chains stitched; the top's holds ``vrf_slice`` as a cell
   * - ``vrf/vrf_synth.v``, ``vrf_slice/vrf_slice_synth.v``
     - the synthesized netlists, before scan
   * - ``vrf/vrf.def``, ``vrf_slice/vrf_slice.def``
     - the routed layout of each level
   * - ``vrf_slice/vrf_slice.lef``
     - the slice's abstract
   * - ``vrf_slice/vrf_slice_{slow,typical,fast}.lib``
     - the slice's timing views at SS, TT and FF, each written in a session of its own from an SDC
       without a driving cell on the clock port
   * - ``vrf/vrf.sdc``, ``vrf_slice/vrf_slice.sdc``
     - one SDC per level for both modes, selected by the variable ``SIGNOFF_MODE`` (``func`` or
       ``shift``); the slice's is the one it was signed off with
   * - ``vrf_slice/port_budgets.txt``
     - each port group's input and output delay outside the slice, in ps and as a share of the
       period, for both modes
   * - ``vrf_slice/clock_budgets.txt``
     - the slice's insertion from its clock pin to its registers and to the SRAM clock pins, the
       spreads, and the stack-up budgets of the spine, for each placed instance at SS and FF
   * - ``vrf/vrf_{SS,TT,FF}.spef``, ``vrf_slice/vrf_slice_{SS,TT,FF}.spef``
     - the parasitics of each level as its sign-off extracts and reads them
   * - ``reports/timing_{func,shift}_{SS,FF}.rpt``, ``reports/timing_summary.txt``
     - the flat timing of both levels: setup and hold by path class and the worst paths, in both
       modes at SS and FF, and the worst of them
   * - ``reports/clock_SS.rpt``, ``reports/clock_FF.rpt``, ``reports/clock.rpt``
     - the flat clock report: arrivals at both levels and every clock budget, at each corner and
       together
   * - ``README``, ``MANIFEST``
     - the list of files with the notes below, and each file's sha256, size, maker, source and
       commit

The SRAM macros are abstracts of the ASAP7 kit and have no layout, so both GDS files leave their
cells empty and the chip's GDS merge must supply the SRAM layout.

Neither sign-off configuration names its own corners, so both levels are read at the kit's three
(SS, TT and FF). The kit has one set of RC rules, and each sign-off extracts its level once, so
the three SPEF files of a level are the same file. The package's README lists the files that are
identical.

The port table is read from the slice's SDC as the sign-off reads it in each mode. Every delay
counts from the mean clock arrival at the slice's registers, and the table gives the sign-off's
limits beside each group. The clock table carries every budget line of the flat clock report, with
its bound and verdict, so it follows the report when the budgets change.

The manifest names the make target or script that made each file and the commit of the tree,
marked ``-dirty`` when tracked files differed from it. A built result is dated to that commit only
when ``make handoff`` brought the flow up to date first; otherwise it is marked as taken as found.
Each sign-off records the sha256 of the files it read, and the manifest names the sign-off that read
the very file packaged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - what it does
   * - ``make handoff``
     - both levels to GDS with their views, the flat timing and clock reports, each sign-off again
       where the layout is newer than its parasitics, then the two targets below
   * - ``make handoff-package``
     - the budget tables and the package from what is built, with no step of the flow
   * - ``make check-handoff``
     - fails when a view of the list is not in the manifest, or a file of the manifest is missing,
       empty, of another checksum or not listed
   * - ``make check-handoff-selftest``
     - the check on broken copies of a small package (part of ``make check-selftest``)

Outline and pins
----------------

The die is 279.72 x 327.24 um with a notch of 53.73 x 134.46 um (x from 225.99 um, y from 96.39 to
230.85 um) in the middle of the east edge. The notch is blocked for placement and on every routing
layer, so the texture unit's port can reach into it. The top routes on M1 to M7, and M8 and M9
carry the power mesh.

All 4,386 signal pins and the clock are on the west edge, on M4 and M6, about 18 pins per um. They
are ordered by slice: the west pair's bits (threads 0 to 3 and 4 to 7) lie north and south, and the
east pair's bits (threads 8 to 15) in the middle. The clock pin is on the spine's centre line.

Clock
-----

``clk`` enters on the west edge and is the only clock: 0.943 ns in ``func`` and 10 ns in ``shift``.
Port budgets count from the mean clock arrival at the block's port registers, so the chip's tree
must see that arrival as the block's insertion. The block's sign-off reads it as follows (run
top-13, extracted wires, from the clock pin):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - mean arrival at the 4,327 port registers
     - 420.4 ps
     - 307.1 ps
     - 243.2 ps
   * - port registers' largest distance from that mean
     - 35.9 ps
     - 30.6 ps
     - 27.4 ps

Flat timing of both levels gives the latest sink at 450.0 ps at SS and the skew over every register
and SRAM clock pin of both levels at 65.9 ps at SS and 48.4 ps at FF (run top-13).

Timing budgets at the ports
---------------------------

Every input is given an outside delay of at least 60% of the period (566 ps at 0.943 ns), and every
output may take 60% outside. This covers the requirement's 380 ps for requests, 470 ps for
write-backs and 425 ps for read data. The minimum input delay is at most 2% of the period. Each
port is timed with a BUFx2 driver and a 5 fF load.

Behaviour the chip depends on
-----------------------------

At the delivered ``MERGE_DEPTH`` of 6:

- Read latency is exactly 7 cycles, and the operand collector keeps a slot free for every read
  it issues, since the response has no ready.
- Both readies are 1 in every cycle outside reset.
- ``rst_n`` is synchronous. Senders keep their valids low while it is low, and the block accepts
  nothing until the edge after the first edge that samples it high.
- ``wb_error`` pulses for one cycle, sampled two edges after the dropped write was accepted.

Power
-----

The M9 mesh is fed from bumps on a 50 um grid for each rail, in columns at x = 25 + 50i um that
both rails share: VDD bumps at y = 25 + 50j um and VSS bumps at y = 50 + 50j um, none in the notch. The top's M8 and M9 straps are 1.6 um wide, 5.4 um
apart, with VSS centred at x = 6.08 + 5.4k um and VDD 2.7 um east of it; a bump lands on the
nearest strap of its net that runs through its height. The top's drop analysis takes each bump as
a single feed point there; a larger bump pad only lowers the drop.
The 2.5% static IR budget per rail is shared as 0.7% inside each slice and 1.8% from the bumps to
the slice pins. Each SRAM macro is
counted at 1.5 mW at full load, and macro power and every IR figure are estimates, because the
macro's Liberty carries placeholder power. On that basis the top's sign-off reads a static drop of
1.41% on VDD and 1.61% on VSS from the bump points to the cells and the slices' pins, against the
top's 1.8% (run top-13), and the slice's own 0.29% and 0.26% (run slice-06) come on top of it. The
block draws 166.4 mW in the workload test at TT (run top-13).

Test
----

Scan is full, with mux-D flops, in 56 chains with their own ports. Chain k of the top runs from
``scan_in[k]`` to ``scan_out[k]`` (k from 0 to 15), and chain k of slice s from ``scan_in[16+10s+k]``
to ``scan_out[16+10s+k]`` (k from 0 to 9). The shift clock is ``clk`` at 100 MHz in mode ``shift``,
with ``scan_en`` high, which also holds every clock gate open.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - chains
     - flops
     - ends at
   * - top, 0
     - 537
     - a register of the west column, 15 to 19 um from its ``scan_out`` pin
   * - top, 1
     - 551
     - as above
   * - top, 2, 4 to 11, 13 and 14
     - 552 each
     - as above
   * - top, 3
     - 554
     - as above
   * - top, 12
     - 556
     - as above
   * - top, 15
     - 538
     - as above
   * - each slice, 0, 1, 3 and 5 to 9
     - 560 each
     - the slice's pin field
   * - each slice, 2
     - 561
     - as above
   * - each slice, 4
     - 563
     - as above

The lengths are release 1.2's, traced from its final databases (run rel-1.2b): release 1.1's four
registers stand in top chain 12 and the spare flops inside chains of both levels, and every chain
keeps release 1.0's end register. The top's chains are stitched by location and then end at the
column register nearest their ``scan_out`` pin, so that the last register of a chain is clocked with
the column's port registers (run top-12). Every scan flop drives QN, so a chain of odd length
inverts the pattern; the odd chains are the top's 0 and 1 and each slice's 2 and 4. ``make
scan-top`` shifts a pattern through all 56 chains of the final netlists.

Metal-only changes
------------------

From release 1.2 a small fix can be made in metal alone, on the spare cells that both levels carry (the plan, Spare
cells). The spare maps of the package list every spare with its cluster, place, kind, pins and state. A change of
this kind:

- may change routing on M2 to M7 and vias V1 to V6 only. Every cell, its place and orientation, the fill, the tap
  cells, M1 inside the cells and the supply grid stay as they are;
- claims a free spare nearest the cells it connects to, of a kind that can take the function, or re-expresses the
  function in the kinds at hand and proves the result equal to the changed RTL;
- moves each claimed spare's inputs from its cluster's tie nets to the change's nets, connects its output to the new
  net, and leaves a cell whose function it replaces in place with its output unused;
- routes the changed nets alone, globally and in detail, and adds no buffer. Slew and hold on the new paths are met by
  the choice of spares, and each cluster's BUFx2 and HB1xp67 serve where a wire is long or a path is short;
- is checked by the spare check with the claimed cells listed (``make check-spares-top`` reads ``claimed.txt`` of
  the change), by the equivalence proof against the changed RTL, and by the sign-off's frozen check with the base
  layers kept.

A spare flop is already clocked on an ungated leaf and stitched into a scan chain ahead of that chain's end
register. Claiming one moves its D from the tie net to the change's net and leaves its clock and scan pins as they
are. The slice's spares are the same in each of its four copies, so a change to one slice's logic changes all four.

