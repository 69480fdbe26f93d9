Schwabach-RF plan
=================

Schwabach-RF is the vec4 register file of one shader core, built in ASAP7 for 1.06 GHz (period 0.943 ns) at SS,
0.63 V, 100 C. It holds 32 vec4 registers of 32-bit components for each of the 16 threads of four warps, which is
128 physical rows and 32 KB. Every cycle it accepts one read of a register for all 16 threads, with a halfword
swizzle, and one masked write of a register for all 16 threads, 2,048 bits each way. This note is the specification
and the reasoning behind it. What is seen at the ports, with every edge and every case in which requests meet, is
in the interface note (Schwabach-RF interface), and we do not repeat those numbers here.

The organization follows the lane-split register file of "VESPA: Portable, Scalable, and Flexible FPGA-Based Vector
Processors" (section 3.4.1): each group of threads has its own one-read, one-write memories, and only the address
and masks are shared. That paper also reports that the broadcast of the address to every lane became its critical
path as lanes were added (section 5.1). We take that warning seriously: the row, valid and mask bits are registered
at the west edge, again in the spine beside each slice, and again at the slice's own port registers, so no wire
carries them across the die within one cycle.

Levels and units
----------------

The design has two levels. The slice ``vrf_slice`` is a hardened partition placed four times (``u_slice0`` to
``u_slice3``), and slice s holds threads 4s to 4s+3. The top ``vrf`` holds everything else.

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - level
     - unit
     - function
   * - top
     - request pipeline ``vrf_request_pipe``
     - input registers and skid registers at the west edge, decode, ready logic, the response pipeline of valid and
       error bits, and the output registers
   * - top
     - scoreboard ``vrf_scoreboard``
     - mirror of the slices' merge entries, the rows of the writes issued in the last two edges, read holds below
       depth 4
   * - top
     - configuration decoder ``vrf_config_decoder``
     - packet decode, the allocation table (base and count per warp), the four clock-gate enables
   * - top
     - spine staging ``vrf_spine_stage``
     - one per slice, beside its pin field: the forward registers (write data, masks, rows, valid bits, swizzle) and
       the return register of the read data
   * - top
     - reset register ``vrf_reset_register``
     - registers ``rst_n`` at the west edge, and its copies drive the reset of both levels
   * - slice
     - write transpose ``vrf_write_transpose``
     - thread layout to bank layout, and each mask bit expanded to the 16 bits of a bank bit mask
   * - slice
     - merge buffer ``vrf_merge_buffer``
     - ``MERGE_DEPTH`` entries of row, 512 data bits and 32 mask bits, the hit compare and the ordered merge
   * - slice
     - read transpose ``vrf_read_transpose``
     - per thread, each output halfword selected from the thread's eight halfwords, or the bank words passed through
   * - both
     - wrappers
     - ``vrf_sram`` around the macro, ``vrf_clock_gate`` around the kit's clock gate cell

Each slice has eight ``fakeregfile_128x64`` macros (128 words of 64 bits, separate read and write clocks, a bit mask
on writes) as four component banks of two macros. Macro m of bank c holds component c of the slice's threads 2m and
2m+1, so one row of all 32 macros is one register of one warp.

Pipeline
--------

Edges count from the issue edge of a transfer, which is its acceptance edge whenever no read is held.

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - edge
     - level
     - read
     - write
   * - 0
     - top
     - input register at the west edge
     - input register at the west edge
   * - 1
     - top
     - decode, allocation, scoreboard and hold check into the spine register beside the slice
     - allocation and entry choice into the spine register, and the error pulse register
   * - 2
     - slice
     - port register
     - port register, and the merge entry is written
   * - 3
     - slice
     - the macros sample the row, and merge hits are registered
     - write transpose register (bank data and bank bit masks)
   * - 4
     - slice
     - merge and read transpose into the output register
     - storage input register in the bank channel
   * - 5
     - top / slice
     - spine return register
     - the macros commit the write
   * - 6
     - top
     - output register at the west edge
     -

Each stage is a register with at most one decision before it, which keeps every path inside one level except the
port paths of the next section. The longest logic sits before edge 4 (hit select, 16-bit merge and the 8-to-1
halfword select). The macros' read data leaves at edge 3 and reaches the output register at edge 4, and that path
carries the macro's derated clock-to-output, so its slack is an estimate.

Ordering and the merge window
-----------------------------

Ordering is write-first per physical row: a read sees every write to its row issued at its own edge or earlier, and
no later one. The write commit at edge 5 is part of this contract and is the same in every slice. The merge window,
the entry lifetime and the depth below all follow from it, so no register may be added to the write path without
redoing them.

A write issued at edge f commits at f+5. A read issued at r samples the macros at r+3, so it finds the write in the
storage when r+3 >= f+6, that is r >= f+3. The read issued at f+2 samples at the commit edge itself, and the macro
then returns unknown data on the bits being written. The reads issued at f, f+1 and f+2 therefore take the write's
data from its merge entry:

- The entry is written at f+2, together with the slice port register, which is in time for the hit compare of the
  read issued at f (compare in the cycle after f+2, hits registered at f+3).
- The last read that needs it, issued at f+2, merges in the cycle before f+6.
- The entry is therefore live from f+2 to f+6, four cycles, and can be written again at f+6.

At one write per cycle four entries are live at any time, so four entries hold every write at full rate and no read
ever waits. This is why ``MERGE_DEPTH`` must be at least 4.

The accepted range is 2 to 6, to be set after the first synthesis toward the planned 21,000 cells per slice. The
first synthesis of the slice gave 9,892 cells at depth 2, 11,753 at depth 4 and 14,097 at depth 6, so we build it at
depth 6, the nearest. Entries 5 and 6 change no behaviour at the ports: at depth 4 or more no read is ever held.

A read issued at r merges the entries written at r+2, r+1 and r, which are the writes issued at r, r-1 and r-2. The
hit compare selects them by age (an entry written at most two edges before the compare), not by slot number, because
the entry of the write issued at r-3 is written again at r+3 by the write issued at r+1. Its old data is in the
storage for that read anyway. Within the window the youngest entry that enables a halfword wins it, then older ones,
and the macro data comes last. The merge always covers exactly the bits that a write commits at the read's sample
edge, so the unknown bits of the macro model are never used.

Depth below 4
-------------

The architects accept 2 to 6 entries after trial synthesis. Below 4, entries run out at full write rate. We chose
rules in which nothing is ever lost and the only cost is a hold of reads at the decode step:

- A write takes the next entry only if that entry's last write issued four or more edges before. Otherwise it takes
  no entry and the pointer stays, and the write still commits at edge 5.
- A read is held at decode while a write to its row issued at its own edge or the two before has no entry. After at
  most 3 cycles that write is in the storage before the read samples.
- The transfers of both channels accepted at one edge form a slot. The slot's write issues in the slot's first cycle,
  so a read is never held for a write that waits behind it. The next slot waits in the skid registers, so no later
  write can reach a held read's window, and the pending writes drain, so a read cannot starve.
- Both readies stay registered and fall together when the skid registers are full.

The top's scoreboard and every slice apply the entry rule on their own, from the same stream of legal writes, so they
agree without an entry number on the slice ports. At depth 4 or more the rule always finds the next entry free, and
the skid registers and hold logic are not built. The exact cycles are in the interface note, Merge depth below 4.

Allocation and configuration
----------------------------

Configuration packets share the request channel. The decoder works on the input register at edge 1 and updates the
allocation table and the clock-gate enables at the end of that cycle. A read or write issued one edge after the
packet uses the new table. A write in the same slot as the packet is decoded in the same cycle from the old table,
so it uses the old table. The allocation check (register against count, base plus register against 127) is one 7-bit
add and two compares in the decode stage.

A read with an allocation error goes no further than the top. Its valid and error bits travel the top's own response
pipeline, and the output register loads zero. Since ``rsp_valid`` always comes from the top, every read gets exactly
one response, and the slices never see an illegal row. A write with an allocation error sets the error pulse
register at edge 1 and takes no merge entry.

A packet moves no data. Registers of a warp whose base or count changes hold whatever the new rows hold.

Release 1.1 adds write protect per warp, on packets of code 3 (the interface note, Write protect). Each warp gains
a protect bit in the table, ``protect_q``, reset with the rest of the table and clocked with it. We carry the protect
bit with the write by giving a protected write a count of zero at acceptance, rather than by a new bit beside the
address. The allocation check then drops the write and raises ``wb_error`` with no change to the error logic, no new
register on the write side and no change to the path from ``wb_valid`` to the column clock-gate enables. The count
that a write sees is formed for each warp from the next table before the lookup by ``wb_warp``, so ``wb_warp`` still
meets only the lookup multiplexer. The protect bit comes from the same next-table value as the count, so a packet
accepted at the write's own edge is not seen and one accepted an edge earlier is.

Release 1.2 locks a protected warp's allocation (the interface note, Table lock). The decoder's update of base,
count and room is enabled by the packet's issue, and release 1.2 qualifies that one enable by
``!(protect_q[packet_warp] && packet_opcode[1] == 0)``. The lookups read the next table, so they follow without a
change of their own. The protect bit is read from the register, not from the next table, so a packet is judged by the
packets accepted before it. Release 1.2 is made in metal alone on spare cells (Spare cells).

Reset
-----

``rst_n`` is synchronous. It is registered once at the west edge, and that reset register, with one copy for each
slice and copies in the west column that synthesis keeps apart, resets every other register of both levels at the
next edge. The exact edges at the ports are in the interface note, Reset. Four decisions lie behind them:

- ``req_ready``, ``wb_ready``, ``rsp_valid`` and ``wb_error`` load from ``rst_n`` directly, so they clear at the first
  reset edge. Otherwise a transfer accepted right after a one-cycle reset would be wiped by the reset one edge later.
- ``rsp_valid`` and ``wb_error`` are also held low while the reset register is set. Otherwise a read that was
  in flight answers at the edge after a one-cycle reset.
- Every clock gate is held open while the reset register is set, so every register sees the reset edge, and the bank
  clocks deliver the commit of the write whose storage input register was loaded at the first reset edge.
- The storage is never cleared. Writes issued four or more edges before the first reset edge commit, younger ones are
  lost.

Clock gating
------------

Each slice has one root clock gate near its clock pin. Its enable is set when the slice's clock-gate enable is clear,
when any valid bit in the slice is set (its own ``rd_valid`` and ``wr_valid`` inputs included), or while the reset
copy is set. Its test enable is ``scan_en``. The macros' clock pins take a second gate with the same enable on the
earlier branch of the tree (see Clocking). A slice with nothing in flight therefore stops its whole tree.

Fine gates sit only on registers that hold data: each merge entry, the write transpose data and masks, the storage
input data and the read output data, in the slice, and the wide data registers of the west column and the spine
stages in the top. Every valid, write-enable and error bit stays on the root-gated clock, so it clears when its stage
empties. A valid bit behind a fine gate would keep its last value, which would repeat a response or a write.

All gates are open while the reset register is set and while ``scan_en`` is high. Clock gating has no effect at the
ports.

Clocking
--------

There is one clock, ``clk``, at 1.06 GHz in mode ``func`` and 100 MHz in mode ``shift``, and no crossing. The clock
enters on the west edge on the spine's centre line. The top's tree is a trunk along the spine to the four slice clock
pins, with a balanced branch into the west column, and it delivers the clock to each slice pin early by the slice's
own insertion. Inside a slice the tree runs from the pin through the root gate to the registers and, from an earlier
branch through the bank gate, to the 16 macro clock pins at the far ends of the macros, about 30 um from the logic.

Budgets at SS, from the slice clock pin, for every placed instance:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - sinks
     - insertion
     - spread
   * - slice registers
     - 200 ps
     - within 25 ps
   * - macro clock pins
     - 175 ps (25 ps ahead of the registers)
     - within 12 ps of that target

The macro pins run early because the macro's derated hold at its inputs is about 55 ps. Clocking them 25 ps ahead of
the storage input registers turns that much hold into margin, and costs setup only on the short paths from the storage
input registers in the bank channels. The read data leaves the macros 25 ps earlier too, which helps the merge path.
Both figures rest on the macro's typical-only view and are estimates.

The spine registers and the slice port registers face each other over 4,096 data wires with almost no logic between
them, so we plan them as one stack-up, flat, at SS and at FF:

- The forward spine registers (toward the slice) are clocked about 15 ps after the slice's port registers.
- The return spine registers are clocked about 15 ps before the slice's output register.
- Each group's own spread stays within 20 ps.
- The whole window over a spine group and its slice's port registers stays within 50 ps for every instance.

With the forward group 15 ps late, data launched there cannot beat the capture clock at the slice by the hold time,
and with the return group 15 ps early, the same holds in the other direction. Hold buffers stay under 10% of
standard-cell area at each level.

The two 15 ps offsets are the flow's aim. What the clock report judges, for each instance and corner, is each offset
against the window that the timing it serves leaves:

- The forward offset O_f is the forward group's mean arrival less that of the slice's port registers. The forward
  paths run from the forward group to the port registers, and a forward group later by d takes d from their setup
  slack and adds d to their hold slack. With S_f and H_f their worst setup and hold slack, O_f may lie in
  [O_f - H_f, O_f + S_f].
- The return offset O_r is the return group's mean arrival less that of the port registers. The return paths run from
  the slice's port registers on its outputs (those that drive ``rsp_*``) to the return group, and a return group
  later by d adds d to their setup slack and takes d from their hold slack: O_r may lie in [O_r - S_r, O_r + H_r].

Only the paths between the instance's spine groups and its slice's port registers count. The slacks are those of the
flat timing of the same layout and corner, with the 30 ps setup and 10 ps hold uncertainty in them. Setup bounds the
windows at SS; at FF hold bounds them, and setup too where the flat run reports it. A missing slack or path set
stops the report.

Insertion from the top's clock port, at SS:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - sinks
     - budget
   * - slice clock pins (all four)
     - P, with P at most 370 ps and the four within 20 ps of each other
   * - slice registers
     - P + 200 ps
   * - macro clock pins
     - P + 175 ps
   * - forward spine registers
     - P + 215 ps
   * - return spine registers
     - P + 185 ps
   * - west column registers
     - P + 200 ps

The latest sinks (forward spine registers, P + 225 ps with their spread) stay within the 595 ps insertion limit for
P up to 370 ps. Within a slice the spread is 169 to 212.5 ps from its pin, 44 ps against the 80 ps limit. Across both
levels it is at most 56 ps plus the 20 ps between slice pins, 76 ps against 100 ps. The east pair is farthest from the
clock entry, so the trunk is balanced to the east pins and the west pins take the delay they lack. The top's insertion
to its port registers is published in the integration notes, so that the chip's tree can balance the operand
collector against it.

Port budgets of the slice
-------------------------

Port budgets count from the mean clock arrival at the slice's port registers. Every slice port joins a register of
the slice's pin field to a spine register of the top beside it, with no logic on either side, so we split the period
evenly. Each side may use 45% (424 ps), which leaves 10% (94 ps) for the 30 ps uncertainty, the 15 ps stack-up
offset and the setup time.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 13 13

   * - group
     - ports
     - top's side
     - max
     - min
   * - read request
     - ``rd_valid``, ``rd_row``, ``rd_swizzle``, ``rd_bank_layout``
     - forward spine register
     - input 45%
     - input 18 ps
   * - write
     - ``wr_valid``, ``wr_row``, ``wr_data``, ``wr_mask``
     - forward spine register
     - input 45%
     - input 18 ps
   * - control
     - ``rst_n``, ``cg_enable``
     - reset copy and configuration register
     - input 45%
     - input 18 ps
   * - response
     - ``rsp_valid``, ``rsp_data``
     - return spine register
     - output 45%
     - output 9 ps
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - top's scan ports and chain registers
     - 45% each way
     - 18 ps in, 9 ps out

The minimum input delay of 18 ps (2% of the period) is what the forward spine register guarantees. It is clocked
15 ps late, at least 5 ps late with its spread, and its clock-to-output at FF adds more than 13 ps. The minimum output
delay of 9 ps is the hold that the return spine register asks for, small because that register is clocked 15 ps
early.

Two slice paths see less than their share. ``rd_valid`` and ``wr_valid`` feed the root gate's enable, and the root
gate sits near the clock pin, about 170 ps earlier in the tree than the port registers. That path therefore has
about 943 - 424 - 170 = 349 ps for the enable logic and the gate's setup. ``cg_enable`` feeds the same gate. These
are the tightest inputs of the slice.

Floorplan
---------

The die is a rectangle with a notch in the middle of its east edge. From west to east: a column of the top over the
full height, holding the input and output registers beside their pins, the request pipeline, the scoreboard and the
decoder. Next come the west pair of slices (``u_slice0`` north in R0, ``u_slice1`` south in MX), a plain channel of at
most 12 um, and the east pair (``u_slice2`` north in R0, ``u_slice3`` south in MX). The spine runs east and west between
the north and south slices and stops at the notch.

Planned size. The requirements estimate about 98,000 cells: 21,000 in each slice and 14,000 at the top. Synthesis
gives 13,257 cells in each slice (5,600 registers) and 18,044 at the top (8,801 registers), 71,072 in all (runs
slice-06 and top-13). The slice holds its storage in the eight macros, and its logic is mostly the registers of its
pipeline, merge buffer and transposes; even the deepest merge buffer of the accepted range leaves it 37% under its
estimate. The top is 29% over its estimate, since the spine stages register all 4,096 data bits in each direction
beside each slice (4,388 registers) and the west column registers the write and read data at the pins (4,224
registers). These measured counts are the planned size from here on, and nothing is padded or cut to meet the
estimate. The outline below was sized at the estimate, with the slice placed at 20,895 cells, and was fixed at RTL
freeze. The locked cell limits of the sign-off (42,000 for the slice and 28,000 for the top) hold either way.

Slice outline. The first routed slice averaged 0.160 um2 per cell (3,337 um2 for 20,895 cells), so the planned 21,000
cells need about 3,360 um2. The eight macros add 8 x 8.36 x 33.6 = 2,247 um2, together 5,607 um2, and at 53%
utilization the core is 10,580 um2. The macros stand along the edge away from the spine in four bank pairs, mirrored
(MY and R0) so that the pins of each pair face a shared channel of about 10 um, which holds that bank's storage input
registers. Four pairs take 4 x (2 x 8.36 + 10) = 107 um, and with the halos the slice is about 112 um wide, so about
95 um high. The rest of the slice, toward the spine, holds the port registers, the merge buffer and both transposes.

A slice's pins sit in one field of about 50 um on the west half of its spine edge, on M3 and M5, with the clock pin in
its middle. Mirroring about the spine keeps every field facing it.

Spine height. Over a slice the top has only M7, which runs north and south, so every wire to any slice enters the
spine band through its boundary with the west column. Each slice takes 512 write data, 32 mask and 512 return data
wires and about 19 rows, valid and control bits, about 1,075 in all, so the cut carries about 4,300 wires with the
shared swizzle. M2, M4 and M6 give 27.8, 20.8 and 15.6 tracks per um, 64 per um together. At about 55% use that is
4,300 / (64 x 0.55) = 122 um, so we planned 120 to 130 um and let the first global route set the height. It came out
at 134.5 um (50% use), and taller spines did not clear the remaining overflow.

Die. The width is the column (about 45 um), two slices and the channel: 45 + 2 x 112 + 12 = 281 um. The height is two
slices and the spine, about 2 x 95 + 130 = 320 um.

West edge. The top has 4,386 signal pins: 2,048 write data, 2,048 read data, 128 masks, 112 scan and 50 others. M4
and M6 give 36 tracks per um, and with a pin on every second track the edge holds 18 pins per um. Over a 320 um edge
the pins need 13.7 per um, 76% of that, so the pins fit on one edge only because the die is at least 244 um high. They
are ordered by slice, the west pair's bits north and south and the east pair's in the middle, so each bus runs
straight to its column registers.

The notch. The texture unit's return port reaches into the middle of the east edge. The east pair's pin fields and
spine stages lie on the west half of their spine edges, so the notch can take the spine's full height and the east
half of the east pair's width, up to about 56 um deep, without cutting into any wire of the spine.

Slices route to M6 and the top to M7. M8 and M9 carry power.

Power grid and IR drop
----------------------

The slice grid has rails on M1 and M2, straps on M5 across the macros' M4 power bars, and straps on M6, which are the
slice's supply pins. The top has its own rails and M5 and M6 straps in the spine and the column, and an M8 and M9 mesh
over the whole die with vias down through M7 to the slice pins. The chip feeds M9 from bumps on a 50 um grid for each
rail, and the top's analysis uses those points as sources, one feed point per bump on the nearest M9 strap of its net
(``scripts/bump_sources.py``). The top's rails reach M5 through via stacks on the M3 and M4 tracks, as in the slice,
and its M5 straps stand 5.4 um apart and its M6 straps 10.8 um: with both at 10.8 um the column's corner beside slice 1
dropped 2.7% in top-07.
The M8 and M9 straps, which carry no signals, are 1.6 um wide at a 5.4 um pitch, so that the mesh spreads each
bump's current with about half the drop that a 10.8 um pitch gave.

The drops of the two levels add, so the 2.5% static limit per rail is shared: 0.7% for the slice, counted from its own
supply pins, and 1.8% for the top, from the bumps to the slice pins. The drop is measured at the typical corner, at
0.7 V, where these are 4.9 mV and 12.6 mV. Each
macro counts as 1.5 mW at full load, 12 mW per slice.

The macro's Liberty gives each clock pin 1.345 pJ per edge. At 1.06 GHz with two edges on each of two clock pins that
is 5.7 mW per macro, which is a placeholder and not the power of this memory. The power and IR runs therefore read a
view derived at build time with the macro's internal power removed, and add the 1.5 mW per macro. Macro power and
every IR figure are estimates.

Spare cells
-----------

From release 1.2 both levels carry spare cells, so that a small fix changes metal and vias only. They are placed
into the free sites of the routed databases with every start cell locked (``flow/spare/insert.tcl``), in clusters
that share one TIEHI and one TIELO cell. Every spare input is tied, the first to the cluster's TIEHI and the rest to
its TIELO, and every output is left open.

The kinds come from the paths a change may land on:

- Release 1.1's patch needed 8 AO21, 6 AO221, 6 AO32, 7 NOR2, 2 AND2, 2 OR3, 2 INV and 4 flops, and its repair 17
  buffers. The table lock needs two AO22, an AOI22, a NAND2, an AND2 and an inverter.
- Release 1.1 closed the ``wb_warp`` path only with SLVT swaps and sizing, which a metal change cannot do, so every
  logic spare is SLVT at drive 1 or 2.
- A metal change can add no buffer for slew or hold, so each cluster has a BUFx2 and the kit's hold cell HB1xp67,
  both RVT, the slower flavour being the one hold wants.
- The top's cluster adds AO221, AO32 and OR3, and a second AO22, which the slice's logic does not use. The slice's
  has OR2 and XOR2 for the transposes' selects instead.

.. list-table::
   :header-rows: 1
   :widths: 16 56 14 14

   * - level
     - cluster
     - clusters
     - cells
   * - slice
     - 2 INVx1, NAND2x1, NOR2x1, AND2x2, OR2x2, AO21x1, AO22x1, AOI22x1, OA21x2, XOR2x1 (SLVT); BUFx2, HB1xp67
       (RVT); TIEHI, TIELO
     - 17
     - 259
   * - top
     - 2 INVx1, NAND2x1, NOR2x1, AND2x2, OR3x1, AO21x1, 2 AO22x1, AOI22x1, OA21x2, AO32x1, AO221x1 (SLVT); BUFx2,
       HB1xp67 (RVT); TIEHI, TIELO
     - 66
     - 1,125

Every logic cell of a level must have a cluster within 20 um, where a spare's wire adds a few ps at SS. The
clusters are planned 18 um apart from every logic cell, which leaves 2 um for the legalizer's spread of a cluster's
cells. Centres start on a hexagonal lattice, whose disks of 18 um cover the plane with the fewest points. A lattice
point with no logic cell within 18 um is dropped, and one more than 4 um from the nearest logic cell moves onto that
cell, out of macros and blocks. The clusters are then measured where the legalizer put them, and any cell still
beyond 18 um gets a cluster of its own in a further round. At the top the legalizer moved 55 cells of the first
round more than 12 rows, up to 29.8 um, where the column had no free sites, and a second round added four clusters
(run spare-01).

Spare flops go only on ungated leaves, so that a flop brought into use is clocked every cycle: in the slice the
root-gated leaves that carry the valid bits, and at the top the trunk's own leaves in the west column. A spine
stage's, a port register's or an SRAM branch's leaf is never used, since those are the stack-up groups that the 88
clock budgets hold, and a fine-gated flop clocks only with its group's traffic. A cluster takes a flop only if one of
those leaves has a flop within 15 um of it. Each spare flop has D tied low and is stitched into the nearest scan
chain just ahead of that chain's end register, so it is already clocked and scanned, and every chain still ends at
the register nearest its ``scan_out`` pin. The slice has 4 spare flops and the top 3.

The spares count as cells in the hold-cell and SLVT shares. The slice's 259 spares add 24 um2, which keeps its
utilization within half a point of 53%, and the top's 1,125 add 101 um2, 1.7% of its standard-cell area against a
budget of 2%. ``make check-spares-slice`` and ``make check-spares-top`` measure the distance from every logic cell to
its nearest cluster on the layout, each cluster's kinds against ``flow/spare/*.spares``, and the tie and scan rules.

A spare is claimed by a metal-only change as release 1.2's table lock claims six (the integration note, Metal-only
changes): its inputs leave the tie nets for the change's nets, its output drives the new net, and the changed nets
alone are routed again.

Test
----

Full scan with mux-D scan flops. Chains stay within one level, at most about 700 flops each: 10 per slice and 16 at
the top, 56 in all, each with its own pair of top ports (``scan_in[16+10s+k]`` for chain k of slice s). The first
routed slice had 5,617 flops, 562 per chain. The chains are stitched by location after the first global placement,
so ``scan_out`` is tied to 0 in the RTL. ``scan_en`` high opens every clock gate. Mode ``shift`` holds ``scan_en`` at 1
and times the chains at 100 MHz, and mode ``func`` holds it at 0.

Model checking
--------------

The ordering of reads, writes, merge entries, holds and packets is the main hazard of this design, so we checked it in
Murphi before the RTL, at the smallest size at which requests collide: two rows, one thread and two halfwords.

- The message model has the sender, the top and one slice joined by queues. The sender keeps its own table and
  memory and expects each response, and a message that no state expects is an error. It covers allocation errors,
  packets against writes and reads, error pulses and reset.
- The pipeline model is cycle by cycle, with the input and skid slots, the scoreboard, the entry table of top and
  slice, the merge window and the storage commit, at depths 2, 3 and 4. One read at a time is followed, and each of
  its halfwords carries where it came from instead of a value.

Both pass (the figures are in the run record of the models). Writing them forced these decisions, now in this note
and in the interface note:

- the slot rule of the input stage, with the slot's write issuing in its first cycle
- the entry rule (an entry is free four edges after its last write issued, and a write that finds no free entry
  takes none while the pointer stays), computed by top and slice alike from the legal writes
- the hit window by entry age, not by slot number
- the longest read latency below depth 4 (11 cycles at depth 2, 10 at depth 3), since a read can wait in the skid
  registers behind a held read and then be held itself
- the reset rule counted from the issue edge below depth 4, since a held read accepted seven edges before the reset
  is still in flight

A variant that keeps the slot's write with its held read also passed, since its entry frees itself while the read
waits. The order is free there, and we keep the write first because a write without an entry still commits.

The models leave out data values, the transposes and swizzles, clock gating, more than one slice (the slices run in
lockstep), and which in-flight writes survive a reset edge by edge. The testbench covers those.
