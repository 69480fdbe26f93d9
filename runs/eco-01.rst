eco-01: release 1.1, write protect put into release 1.0's routed top
=====================================================================

Release 1.1 gives configuration code 3 its meaning: write protect per warp (the interface note,
Write protect). It is a functional ECO on release 1.0's final database (``build/vrf/final``,
rebuilt this session by ``make`` from the committed files and equal in its figures to top-13),
made by ``make eco`` into ``build/vrf_eco`` and signed off as ``vrf_eco``. Release 1.0's RTL,
scripts and database are untouched: the change is ``eco/rtl.patch`` on a copy of the RTL.

The change
----------

The protect bits join the allocation table in the configuration decoder (``protect_q``, four
registers on the table's clock), and a write to a protected warp is given a count of zero at
acceptance, so the allocation check drops it and pulses ``wb_error`` with no change to the error
logic. No register is added on the write side.

The first form of the RTL selected the count after the lookup by ``wb_warp``. Its synthesis gave a
worst slack of -41.0 ps, on ``wb_warp[0]`` through seven cells into ``write_address_q[16]``, where
release 1.0's synthesis had +12.0 ps at its worst. Forming the count of each warp ahead of the
lookup leaves ``wb_warp`` only the lookup multiplexer, and synthesis then gave +16.4 ps
(``build/vrf_eco/synth/results.txt``: 18,070 cells against 18,048, 8,805 registers against 8,801).

The patch
---------

``scripts/eco_patch.py`` reads both netlists as dumps and gives every net a signature, its value
under 4,096 random words on the registers, ports and slice outputs. Ten sinks differ: the four new
registers' inputs and the six count bits of ``write_address_q``. Each is rebuilt from the new
netlist back to the nearest nets whose signatures the routed top already carries (the table's
``count_next`` values, the request register's packet fields, the reset copies). The result:

- 37 cells added: 33 gates and the four protect registers;
- 6 pins moved: the D inputs of ``write_address_q[11]`` to ``[16]``;
- 16 cells removed: release 1.0's count lookup (8 gates of synthesis, 8 of repair), which then
  drives nothing;
- on fresh random words every one of the 13,294 register inputs, slice inputs and outputs of the
  patched netlist equals the new netlist's.

``flow/eco/patch.tcl`` puts them into the database. Each new cell starts at the mean place of its
neighbours and is legalized with every start cell locked. The protect registers take their scan
twin, the clock net of the nearest table register (``clknet_leaf_22_clk``, 11 to 12 um away) and
the top chain whose end register lies nearest, just ahead of that end (chain 12, 54 to 55 um away,
now 556 flops). Only the new cells and nets may change in the repair, which added 12 slew buffers,
4 setup buffers and one hold cell on the new paths and resized 28 of the new cells. The touched
nets (118) were routed again: 0 violations after the detailed route.

Three faults of the stage were found and mended on the way:

- The port budgets' reference register was picked from timing before the wires were extracted,
  which read -311.0 ps on release 1.0's own final layout; the SDC is now read again on extracted
  wires, as in the routed stages (then +25.4 ps, as the final stage reports).
- The sweep of dead cells started from every cell and took ten clock buffers of release 1.0 that
  drive nothing; it now starts only behind the moved pins (26 removed before, with those ten, and 16 now).
- The repair's legalization moved a start cell by one site; every start cell is now locked from
  before the repair to the end of the last legalization.

Timing and area, the stage's own reports
----------------------------------------

=================================== ================ ================
figure                              release 1.0      release 1.1
=================================== ================ ================
setup WNS at SS                     +25.4 ps         +24.5 ps
hold WNS at SS                      +10.0 ps         +10.0 ps
setup WNS at FF                     +166.4 ps        +166.8 ps
hold WNS at FF                      +9.8 ps          +9.8 ps
cells (fill aside)                  46,328           46,366
scan flops                          8,801            8,805
hold cells                          2,806 (3.2%)     2,807 (3.2%)
SLVT share                          1.2%             1.2% (476 of 39,974)
=================================== ================ ================

The worst new path after placement, before repair, read -41.1 ps on global routes
(``wb_warp[0]`` through the port buffer, an inverter of release 1.0 and four new cells of the
regular threshold into ``write_address_q[12]``); the repair's threshold swaps and sizes closed it.
The worst setup path of the routed ECO is no new path.

Sign-off
--------

``signoff run signoff/vrf_eco.toml -j 4 --record`` on this layout, beside release 1.0's top's own
whole sign-off on the same machine::

    PASS  frozen       6 of 6 items passed, 328 s
            note: placement: frozen.except allows 16 changes
    PASS  equiv        6 of 6 items passed, 559 s
    OPEN  drc          3 of 4 items passed, 7303 s
            fail rule/M4.W.3: 1099 of 'M4 vertical width may not be an even integer multiple of its
            minimum width' ... [open: tool: as vrf:drc:rule/M4.W.3 above, on release 1.1's layout ...]
    PASS  goals        20 of 20 items passed, 0 s
    PASS  faults       9 of 9 items passed, 540 s
    SIGNOFF OPEN vrf_eco (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, record

The first whole run failed the design check and was stopped: the patched design file listed 14 bench runs
where the sign-off takes at most 12. The second seeds of hazards and errors, whose logic the
change leaves alone, now run only in ``make sim-eco``.

============================ ====================== ===========================
figure                       release 1.0 (vrf)      release 1.1 (vrf_eco)
============================ ====================== ===========================
setup, func SS / FF          +24.0 / +163.0 ps      +24.5 / +163.3 ps
hold, func SS / FF           +10.0 / +9.4 ps        +10.0 / +9.4 ps
setup, shift SS / FF         +3,394.0 / +3,675.9 ps +3,394.6 / +3,676.4 ps
hold, shift SS / FF          +29.2 / +9.4 ps        +29.2 / +9.4 ps
port skew at SS              35.9 ps                35.9 ps (limit 47.15)
IR drop, worse rail          1.61%                  1.61% (limit 1.8%)
die                          91,536 um2             91,536 um2
cells added / removed        --                     54 / 16
cells resized / moved        --                     0 / 0
nets rerouted                --                     150
mutants / control mutants    --                     93.3% / 95%
DRC M4.W.3 markers (default) 1,099                  1,099, all on the SRAM bars
============================ ====================== ===========================

Release 1.0's column is its whole sign-off of this session (SIGNOFF OPEN, 29 passed, open: drc;
the record check passed 20 of 20 against rel-1.0). Each frozen figure and each release 1.0 target
above is a goal of ``vrf_eco``, with the reason in its configuration; the 18 main figures are in
``runs/signoff.csv`` under ``vrf_eco``.

Own checks on release 1.1's layout
----------------------------------

- ``make check-floorplan-top check-targets-top CHECK_TOP_DIR=build/vrf_eco``: PASS; 8,805 scan
  flops, longest chain 556, channel 11.232 um, SLVT 1.2% (476 of 39,974), hold cells 3.2%
  (2,807 cells, 180.7 of 5,720.1 um2).
- ``make check-sram-markers`` on its sign-off: 1,099 markers of M4.W.3, all inside the M4 supply
  pins of the SRAMs, 0 elsewhere.
- ``make scan-top`` on its layout: SCAN PASS, 56 chains, from a chain file traced from its final
  database (chain 12: 556 flops).
- ``make flat-timing clock-report FLAT_TOP_DIR=build/vrf_eco`` (each net across a slice pin read
  whole, as in flat-04): setup +17.1 ps and hold +3.7 ps at func SS, +149.8 / +6.4 ps at FF,
  shift +3,411.2 / +29.2 ps at SS and +3,693.1 / +6.4 ps at FF; 88 of 88 clock budgets met, skew
  across both levels 65.9 ps at SS and 47.9 ps at FF, latest sink 450.1 ps at SS. The clock report
  takes every register, the four protect registers among them.
- ``make sim-eco sim-eco-simulator sim-eco-x-reset eco-patch-selftest``: 14 of 14 runs pass in each
  simulator, the four-state reset check passes, the patch's four bad cases behave.

Not run here: the planted faults through ``make sim-eco-faults`` (the sign-off's faults check ran
the same nine), DRC draws other than the default, and an own equivalence run of the ECO's netlist
(the sign-off's equiv stands).
