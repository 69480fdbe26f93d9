Floorplan and target checks
===========================

Sign-off measures timing, placement legality, routing and power, but not the floorplan that the
specification lays down, the scan plan, or some of the requirements' targets. Two short scripts
cover these on the DEF of each level. Both read the DEF in one pass, with the kit's LEF files
from ``$FLOW_HOME/platforms/asap7/lef`` and, at the top, the slice's abstract. A 43,000-cell top
takes about 3 seconds.

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - input
   * - ``check-floorplan-slice``
     - ``scripts/check_floorplan.py slice``
     - placed slice DEF and ``flow/vrf_slice.cfg.tcl``
   * - ``check-floorplan-top``
     - ``scripts/check_floorplan.py top``
     - placed top DEF, ``flow/vrf.cfg.tcl`` and the slice LEF
   * - ``check-targets-slice``
     - ``scripts/check_targets.py slice``
     - latest slice DEF after hold repair
   * - ``check-targets-top``
     - ``scripts/check_targets.py top``
     - latest top DEF after hold repair and the slice LEF
   * - ``check-selftest``
     - both
     - ``tests/cases/floorplan``

Each script exits 0 when every rule holds and 1 on any violation. It exits 2 when it cannot
check: a missing or truncated file, a DEF statement it cannot parse, a settings line that it does
not understand in a section that it reads, or a figure that it cannot measure. A crash also
gives 2, so a check never passes without running.

Floorplan check
---------------

The floorplan check holds the placed layout and the flow's settings to the specification. The
settings are read as plain ``set name value`` lines. A line of any other form in a section that
the check reads (``FLOORPLAN``, ``PIN FIELD``, ``ROUTING``, ``SCAN`` and the like) stops it,
because a conditional value could not be judged. Each violation is printed on its own line, and
after 20 of one kind the rest are counted on one line.

Slice rules, in the slice's own frame with the spine edge to the south:

.. list-table::
   :header-rows: 1

   * - rule
     - bound
     - source
   * - utilization, standard cells, taps and macros over the core (fill and decap left out)
     - settings ``utilization`` within 2 points, and the setting equals 53%
     - requirements, Targets
   * - bank macros
     - eight ``fakeregfile_128x64`` named ``u_bank<c>_<m>``, each within one row (0.27 um) of
       the north edge
     - specification, Floorplan
   * - bank pairs
     - one N (R0) and one FN (MY) macro per bank, pins facing the channel between them, channel
       at least ``bank_channel_min``
     - specification, Floorplan
   * - keep-outs
     - no standard cell overlaps a macro grown by ``macro_halo`` or its DEF halo
     - specification, Floorplan
   * - signal pins
     - on the south edge, inside ``pin_field_start`` to ``pin_field_start + pin_field_width``,
       on M3 or M5
     - specification, Floorplan
   * - clock pin
     - within 1 um of the field's middle, on ``clock_pin_layer``
     - specification, Floorplan
   * - supply pins
     - on M6 only
     - specification, Power
   * - routing
     - ``max_routing_layer`` and every signal or clock wire and via at or below the locked
       ``top_layer`` (M6)
     - locked limits, routing
   * - scan
     - ``SLICE_SCAN_CHAINS`` (10) chains from ``scan_in[k]`` to ``scan_out[k]``, each at most
       700 flops and at most ``scan_max_length``, every scan flop in exactly one chain, no flop
       or latch without scan
     - specification, Test, and ``vrf_pkg``

Top rules:

.. list-table::
   :header-rows: 1

   * - rule
     - bound
     - source
   * - outline
     - a rectangle with one notch on the east edge, either in the DIEAREA polygon or as a
       placement blockage with routing blockages on every routing layer; the notch lies within
       the spine band and east of the east pair's pin fields
     - specification, Floorplan
   * - slices
     - ``u_slice0`` N north-west, ``u_slice1`` FS south-west, ``u_slice2`` N north-east,
       ``u_slice3`` FS south-east
     - specification, Floorplan
   * - plain channel between the pairs
     - at most 12 um, and ``channel_width`` at most 12 um
     - requirements, Targets
   * - keep-outs
     - no standard cell overlaps a slice or the notch
     - specification, Floorplan
   * - signal pins
     - on the west edge, on the layers of ``pin_layers``, which must be among M4 and M6; the clock
       pin within 1 um of the spine's centre line
     - specification, Floorplan and Clocking
   * - routing
     - ``signal_layers`` and ``clock_layers`` and every wire and via at or below the locked
       ``top_layer`` (M7)
     - locked limits, routing
   * - scan
     - ``TOP_SCAN_CHAINS`` (16) chains of the top's own flops, each at most 700 flops; chain
       ``16 + 10s + k`` passes from ``scan_in`` through buffers only to ``u_slice<s>/scan_in[k]``
       and from ``u_slice<s>/scan_out[k]`` to ``scan_out``
     - specification, Test, and ``vrf_pkg``

Where the DEF has a SCANCHAINS section the chains are taken from it. Otherwise they are traced
through the nets: from a chain's input port through buffers and inverters to the one scan input
(SI) that it reaches, then from that flop's output, until the chain's output port is reached. A
net that reaches two scan inputs, a loop, or a chain that stops short is a violation.

The 2-point tolerance on utilization has two causes. The slice outline grows in steps of 2.16 um
of height, which is about 1.5 points at the slice's size. Taps, port buffers and repair then add
cells that the floorplan did not count.

Target check
------------

The target check prints one table of figure, value, bound and verdict.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - source
   * - SLVT share, cells whose master ends in ``_SL`` over all standard cells that carry logic
     - at most 35%
     - requirements, Targets
   * - hold-buffer share, area of cells named ``hold<N>`` over the area of standard cells that
       carry logic
     - under 10%, at each level
     - requirements, Targets, and specification, Clocking
   * - slice utilization, as in the floorplan check
     - 53% within 2 points
     - requirements, Targets
   * - plain channel between the pairs, at the top
     - at most 12 um
     - requirements, Targets

Hold repair names every buffer or delay cell that it inserts ``hold<N>``. When a DEF has no such
cell, or one of them is not a buffer or delay cell, the share is reported as unknown and the check
exits 2. A DEF from before hold repair (the placed slice, for example) therefore cannot pass this
check, so the make targets read the latest DEF after the clock tree.

Taps, fill and decap carry no logic and are left out of both shares, as sign-off leaves them out
of its cell area.

Self-test
---------

``make check-selftest`` runs each case of ``tests/cases/floorplan/cases.txt``: a check, a level,
a small DEF, settings, the expected exit code and a pattern of the expected message. The good
layouts of both levels must pass. Every other case breaks one rule and must fail with that rule's
message: a macro in the wrong orientation, a pin off its edge or on the wrong layer, utilization
off, a cell under a macro, a wire above the top layer in the DEF or in the settings, an over-long
chain, a plain flop, a flop in two chains, a slice chain that passes through a top flop, a missing
notch, a wide channel, a mis-oriented slice, too many SLVT or hold cells, hold buffers that cannot
be identified, and unreadable inputs. The target ends with a line of passed and failed cases.

Other layouts of the top
------------------------

Release 1.1's top (``build/vrf_eco``) is release 1.0's routed top with the write-protect ECO, and
every top check runs on it as well. ``CHECK_TOP_DIR`` names the top's layout folder and
``CHECK_TOP_SIGNOFF`` its sign-off folder (``build/vrf`` and ``build/signoff/vrf`` by default), and
``make signoff-own-eco`` sets both. A layout without a placed stage, as an ECO's is, is judged on
its final DEF: its placement is the start's with the ECO's cells added, and the final DEF also
carries the fill and decap cells, which the check holds to the keep-outs. Three cases of the
self-test cover this: an ECO-style DEF with a stitched flop, a hold cell and fill passes, and the
same flop in the notch, or left out of every chain, fails.

The scan bench takes its chain lengths from a chain file. For another layout ``scan-top`` traces
that file from the layout's final database (``scripts/scan_chains.tcl``), writes its work to a
folder of its own (``build/scan_eco`` for ``build/vrf_eco``) and shifts every chain of that
layout's netlist. The trace stops on a chain that misses its ``scan_out``, a flop reached twice, a
scan cell of an unknown kind, an odd number of inverters, a fork, and a flop on no chain. ``make
check-scan-chains-selftest`` traces release 1.0's final database, which must give the placed chain
file's lengths, then breaks copies of that database (``tests/cases/scan/cases.txt``), and each
must stop the trace with its message. It needs a built layout, so it is not part of ``make
check-selftest``. The ECO's chain file comes from the same database that the shift runs on, so
the shift alone proves the chains as traced. ``make check-eco-chains`` (``scripts/check_eco_chains.py``)
therefore compares the traced file with the chain file that release 1.0 was stitched with at
placement and with the ECO's patch list: every chain must keep its scan ports, its end register and
the start's order of its flops; each register that the patch adds (its ``clock`` lines) must stand
exactly once, in one block just ahead of its chain's end register; and no removed cell may stand.
On release 1.1 (run rel-1.1b) it reads chain 12 from 552 to 556 flops, still ending at its column
register, and every other flop in the start's order. ``make check-eco-chains-selftest`` (in CI)
runs it on the small chain files of ``tests/cases/eco_chains``: a good ECO, one split over two
chains, and twelve bad ones (a register after the end register, missing, twice or mid-chain, two
flops swapped, a flop dropped, a removed cell kept, a wrong count or port, an unparsed line, an
empty file, a garbled or missing patch list), each of which must fail with its message.

Release 1.1's patch
-------------------

``scripts/eco_patch.py`` finds the cells that the changed RTL needs beyond what release 1.0's
routed top computes, from dumps of both netlists. It passes only when, on a second set of random
words, every register input, slice input and output port (scan outputs aside) of the patched
netlist has the new netlist's value. ``make eco-patch-selftest`` runs it on small dumps in
``tests/cases/eco``: a change that must give one gate, one register, one moved pin and one removed
gate; an output that changes, which the patch does not rewire; a garbled dump; and matching on one
random bit, which pairs the wrong nets, so that the check on fresh words must stop it. The
equivalence of the ECO's netlist with the patched RTL's synthesis is the sign-off's own (equiv,
on ``vrf_eco``).

``make eco-drc-windows`` (``scripts/eco_drc_windows.py``) is a report, not a check: it lists the
DRC windows of the die that the ECO changed, those that hold an added cell, a fill or decap cell
that no cell of its master held before, or an end point or via of a net whose wiring differs
between release 1.0's and release 1.1's final DEF, and for each sign-off DRC folder named in
``ECO_DRC_DRAWS`` how many of them its draw read (the windows are placed as
``scripts/drc_windows.py`` places them). A wire that crosses a window without ending in it is not
counted, so the list is a lower bound. It stops on a DEF without its sections, a net without its
end and an unread point; ``make eco-drc-windows-selftest`` (in CI) runs it on the small DEFs of
``tests/cases/eco_drc``, where the changed windows are known.

``make signoff-tools-selftest`` shows that ``make signoff`` stops at its start when a tool it
runs is not installed.

Flat timing and clock budgets
-----------------------------

Sign-off judges each level on its own views; flat timing and the clock arrivals across both levels
are the project's own checks. ``make flat-timing`` runs ``scripts/flat_timing.tcl`` in each mode
(``func``, ``shift``) at SS and FF, and ``make clock-report`` runs ``scripts/clock_report.tcl`` at SS
and FF: the slice insertion budget, the spine offsets inside their windows, the group spreads, the
skew within each slice (80 ps) and across both levels (100 ps) and the latest sink (595 ps). Each
script writes its report whole and then exits 3 on a negative setup or hold WNS, or on a missed
budget, naming it; a bad input stops it with exit 1. The make targets then judge the summary lines
again with ``scripts/flat_verdict.py``: each of the four timing runs once, every WNS 0 or more
with no violating endpoint, each corner's met and missed counts equal to its budget lines, and no
budget missed. It exits 1 on a miss and 2 on a report that it cannot read, so a report held from
an earlier run is judged as well.

``make flat-selftest`` runs the cases of ``tests/cases/flat/cases.txt`` on a routed layout's real
inputs: damaged netlists, parasitics and spine tables, each stopping its step with its message,
and three figures that miss, made from the real inputs (200 ps more setup uncertainty, 200 ps more
hold uncertainty, a slice insertion budget of 1 ps), each stopping its step with exit 3. It needs a
built layout, so it is not part of ``make check-selftest``. ``make check-flat-verdict-selftest``
(under ``make check-selftest``, so in CI) runs the verdict on the small reports of
``tests/cases/flat_verdict`` (written by its ``make_cases.py``): met figures pass; a negative
setup, a negative hold, a hold of -0.0 ps with a violating endpoint and a missed budget fail; a
run missing or given twice, a garbled or missing summary, counts that disagree with the budget
lines or the sums, and a missing file stop it.

What is not checked
-------------------

- The pin order along the top's west edge and within a slice's field.
- Whether the chains are ordered by location, since only their membership and length are judged.
- The routing of a DEF without wires, which is judged from the settings alone.

DRC markers on the SRAMs inside the slices
------------------------------------------

The SRAM macros have no layout, so the slice's GDS leaves them empty. At the slice's own sign-off
they are black boxes drawn as their pins, and a marker inside a pin is the abstract's own. At the
top the slice is drawn from its GDS, and the via landings on the SRAMs' M4 supply bars, 0.096 um
tall like the bars, stand alone: the DRC deck marks them under M4.W.3 (an M4 height that is an
even multiple of the minimum width), and sign-off cannot attribute them. That row stays open in
``signoff/pending`` as a fault of the tool, and ``make check-sram-markers`` stands in for it.

``scripts/check_sram_pin_markers.py`` reads the top's sign-off markers
(``build/signoff/vrf/drc/violations.txt``), the top's DEF for the slices' places and orientations,
the slice's DEF for the SRAMs' places and orientations, and the SRAM's LEF for its M4 supply pins.
It passes only if every marker of the named rules lies inside such a pin, carried into the top's
frame, and prints how many lie inside and lists those that do not. It fails on any marker
elsewhere, on a line that is no marker, on a file with no marker of the rules, and on a design
without slices or SRAMs. ``make check-sram-markers-selftest`` runs it on small cases in
``tests/cases/sram_markers`` (markers on a bar, one marker beside them, a truncated line and an
empty file), and ``make check-selftest`` includes it.

It does not judge any other rule, nor the windows that the sign-off's deck did not read.

Hand-off package
----------------

``make check-handoff`` runs ``scripts/check_handoff.py`` on ``build/handoff/`` at the end of
``make handoff``. It reads the list of views (``scripts/handoff_views.txt``) and the package's
``MANIFEST``, and fails when a view of the list is not in the manifest, when a file of the manifest
is missing, empty, or of another sha256 or size, and when the package holds a file that the
manifest does not list. A missing or unreadable manifest, or a row of it that is not one, stops the
check with exit 2.

``make check-handoff-selftest`` builds a small package from the two SDC files, a port table of the
slice's SDC and a clock table of a short clock report written for the test, which must pass. Each
case of ``tests/cases/handoff/cases.txt`` then copies it and breaks one file (removed, emptied,
edited, dropped from the manifest, or added) or removes the manifest, and the check must end with
that case's exit code and message. The budget tables must refuse a clock report whose budget lines
do not add up to its own counts, a report without budget lines, and an SDC with a command that the
port table cannot read. ``make check-selftest`` includes it.

The check judges the package against its own manifest, not against the build folder or the
sign-off.
