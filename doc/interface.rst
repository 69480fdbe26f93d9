Schwabach-RF interface
======================

Schwabach-RF is the vector register file of one shader core. It holds 32 vec4 registers of 32-bit components
for each of the 16 threads of four warps, in 128 physical rows. Every cycle it can accept one read request and one
masked write for all 16 threads, and it answers each read with one swizzled vec4 register per thread. This note
gives what is seen at the ports of the top ``vrf`` and of the hardened slice ``vrf_slice``, fully enough to verify
either from it. The plan gives the reasons behind these rules.

Every port of both levels is synchronous to the rising edge of ``clk``. We count edges from the edge at which a
transfer is accepted (edge 0). A value "set at edge n" is held by a register from edge n to edge n+1, so the
receiver samples it at edge n+1.

Ports of vrf
------------

All ports are on the west edge. The column "after reset" gives the value that an output holds from the reset edges
given under Reset until a transfer changes it.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - port
     - dir
     - width
     - after reset
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - the only clock, 0.943 ns in mode ``func`` and 10 ns in mode ``shift``; it may run slower or stop in either
       phase
   * - ``rst_n``
     - in
     - 1
     -
     - synchronous reset, active low
   * - ``req_valid``
     - in
     - 1
     -
     - a read or a configuration packet is offered
   * - ``req_ready``
     - out
     - 1
     - 0
     - registered, and the request is accepted at an edge that samples ``req_valid`` and ``req_ready`` both high
   * - ``req_config``
     - in
     - 1
     -
     - 1 for a configuration packet, 0 for a read
   * - ``req_warp``
     - in
     - 2
     -
     - warp
   * - ``req_reg``
     - in
     - 5
     -
     - register of the warp, or the opcode of a packet
   * - ``req_swizzle``
     - in
     - 24
     -
     - eight 3-bit halfword selects, or the value of a packet
   * - ``req_bank_layout``
     - in
     - 1
     -
     - 1 returns the bank layout and ignores the swizzle
   * - ``wb_valid``
     - in
     - 1
     -
     - a write is offered
   * - ``wb_ready``
     - out
     - 1
     - 0
     - registered, and the write is accepted at an edge that samples ``wb_valid`` and ``wb_ready`` both high
   * - ``wb_warp``
     - in
     - 2
     -
     - warp
   * - ``wb_reg``
     - in
     - 5
     -
     - register of the warp
   * - ``wb_data``
     - in
     - 2048
     -
     - write data in thread layout
   * - ``wb_mask``
     - in
     - 128
     -
     - halfword enables, bit 8t+2c+h for thread t, component c, half h
   * - ``wb_error``
     - out
     - 1
     - 0
     - registered one-cycle pulse for a dropped write (see Allocation)
   * - ``rsp_valid``
     - out
     - 1
     - 0
     - registered, and a read response is on ``rsp_data`` and ``rsp_error``
   * - ``rsp_data``
     - out
     - 2048
     - 0
     - registered read data in thread layout, or in bank layout
   * - ``rsp_error``
     - out
     - 1
     - 0
     - registered, 1 when the read was outside the warp's allocation and ``rsp_data`` is zero
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, held at 0 in ``func``
   * - ``scan_in``
     - in
     - 56
     -
     - chain inputs (bits 15 to 0 feed the top's own chains, bit 16+10s+k feeds chain k of slice s)
   * - ``scan_out``
     - out
     - 56
     - 0
     - chain outputs with the same numbering, 0 in the RTL until the chains are stitched

``rsp_data`` and ``rsp_error`` carry meaning only in a cycle in which ``rsp_valid`` is 1, and the consumer must
ignore them otherwise. The response has no ready: the sender of a read keeps a slot free for its response.

Data layouts
------------

Halfword k = 2c+h of a thread (k = 0 to 7) is half h of component c, where component 0 is x and 3 is w, and half 0 is
bits 15 to 0 of the component.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - layout
     - bit of thread t, component c, half h
     - used by
   * - thread layout
     - 128t + 32c + 16h
     - ``wb_data``, ``rsp_data`` when ``req_bank_layout`` is 0
   * - bank layout
     - 512(t/4) + 128c + 32(t mod 4) + 16h
     - ``rsp_data`` when ``req_bank_layout`` is 1
   * - mask
     - 8t + 2c + h
     - ``wb_mask``

Swizzle. Output halfword k of every thread takes that thread's input halfword ``req_swizzle[3k+2:3k]``. The identity
is 24'hFAC688. A broadcast of x to all four components is 24'h208208 (selects 0 and 1 alternating). With
``req_bank_layout`` at 1 the swizzle is ignored and the stored words pass through unchanged in bank layout.

Transfers
---------

A transfer takes place at an edge that samples valid and ready both high. Both readies are registers and do not
depend on the valid inputs in the same cycle. The design does not require a sender to hold valid until the
transfer, and a valid that falls before an edge with ready high offered nothing. Senders must keep ``req_valid`` and
``wb_valid`` low while ``rst_n`` is low.

At ``MERGE_DEPTH`` of 4 or more, ``req_ready`` and ``wb_ready`` are 1 in every cycle outside reset, so every offered
transfer is accepted at once. Below 4 the readies can fall for a few cycles (see Merge depth below 4).

Timing of a read and a write
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - edge
     - read
     - write
   * - 0
     - accepted
     - accepted
   * - 1
     -
     - ``wb_error`` set if the write is dropped
   * - 2
     -
     - ``wb_error`` sampled by the sender
   * - 5
     -
     - commit into the storage
   * - 6
     - ``rsp_valid``, ``rsp_data`` and ``rsp_error`` set
     -
   * - 7
     - response sampled by the consumer
     -

The read latency is exactly 7 cycles at ``MERGE_DEPTH`` of 4 or more. Reads are answered in the order of their
acceptance, with exactly one response each, and a read error is answered at the same latency as a normal read.
``rsp_valid`` is high for one cycle for each read, so reads accepted at consecutive edges give ``rsp_valid`` high in
consecutive cycles.

Configuration packets
---------------------

A request with ``req_config`` at 1 is a configuration packet. It is accepted like a read, gets no response and never
causes an error. It moves no data.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - ``req_reg[1:0]``
     - action
     - after reset
   * - 0
     - ``base[req_warp]`` takes ``req_swizzle[6:0]``. Release 1.2: not while ``protect[req_warp]`` is 1 (see Table
       lock)
     - base[w] = 32w
   * - 1
     - ``count[req_warp]`` takes ``req_swizzle[5:0]``, limited to 32. Release 1.2: not while ``protect[req_warp]`` is
       1 (see Table lock)
     - count[w] = 32
   * - 2
     - the clock-gate enable of slice s takes ``req_swizzle[s]``, s = 0 to 3
     - all four set
   * - 3
     - release 1.0: no effect. Release 1.1: ``protect[req_warp]`` takes ``req_swizzle[0]`` (see Write protect)
     - protect[w] = 0

``req_reg[4:2]``, ``req_bank_layout`` and the swizzle bits not named above are ignored in a packet. A clock-gate
enable of 1 lets the slice stop its own clock while it is idle. It has no effect that can be seen at the ports.

A packet accepted at edge e applies to every read and write accepted at edge e+1 or later. A write accepted at the
same edge e uses the table as it was before the packet.

Allocation
----------

Register r of warp w lives at physical row base[w] + r. The access is an allocation error when r >= count[w] or when
base[w] + r > 127. The table is not checked for overlap, so two warps whose ranges overlap share those rows.

- A read with an allocation error never reaches the storage. Its response comes at the normal latency, in order, with
  ``rsp_error`` at 1 and ``rsp_data`` at zero.
- A write with an allocation error is dropped, whatever its mask. For a write accepted at edge f, ``wb_error`` is 1
  in the cycle from edge f+1 to edge f+2, so the sender samples it high at edge f+2. In every other cycle it is 0,
  so two dropped writes at consecutive edges give two cycles of 1.

A legal write with a mask of zero is accepted, changes no data and raises no error.

Write protect
-------------

Release 1.1 only. Each warp has a protect bit, set and cleared by packets of code 3 and cleared by reset. A write to
a warp whose protect bit is 1 is dropped, whatever its mask, exactly like a write with an allocation error. It takes
no merge entry and no scoreboard entry, and ``wb_error`` pulses in the cycle from edge f+1 to edge f+2 for a write
accepted at edge f. Reads are not affected. Protection goes by the writing warp, not by the row, so a write through
another warp whose range overlaps the protected warp's rows lands.

The packet rule above holds for the protect bits too. A packet accepted at edge e protects or releases the warp for
every write accepted at edge e+1 or later, and a write accepted at edge e sees the protect bit as it was before the
packet. In release 1.0 a packet of code 3 has no effect and no write is ever protected.

Table lock
----------

Release 1.2 only. Release 1.1's write protect holds, and a protected warp's allocation is locked as well. A packet of
code 0 or 1 for a warp whose protect bit is 1 is ignored: ``base``, ``count`` and the room that follows from them keep
their values, so every later read and write of that warp uses the old allocation (rows and allocation errors). A
packet of code 3 acts as in release 1.1, so a protected warp can be released and then given a new allocation. Packets
of code 2 are not affected.

The packet rule holds here too. A packet accepted at edge e is judged by the protect bits as the packets accepted
before edge e left them: one that protects its warp at edge e locks a base or count packet accepted at edge e+1, and a
base or count packet at edge e is applied even if the warp is protected at edge e+1. A release at edge e lets a base
or count packet at edge e+1 through. Reset loads the table's reset values whatever the protect bits were.

Ordering
--------

Ordering is defined per physical row and is write-first:

- A read returns, in every halfword, the data of the youngest write to its row that was accepted at the same edge or
  earlier and enabled that halfword. A write accepted after the read is never seen by it.
- A halfword that no write has set since power-up is undefined. The storage is not cleared by reset.
- Each write commits at edge 5 in all four slices. This edge decides which writes survive a reset (see Reset).
- A packet moves no data. After a change of base, register r of the warp names another physical row, which holds
  whatever that row holds.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - read and write of one row accepted at the same edge
     - the read returns the new data in the halfwords under the write's mask and the older data elsewhere
   * - read accepted 1 to 5 edges after a write to its row
     - the read returns the write's data under its mask (whether it comes from the merge buffer or the storage is not
       visible)
   * - two writes to one row in flight
     - the younger wins each halfword under its own mask, the older keeps the other halfwords it enabled, and a read
       between them sees only the older
   * - write to one row from two warps with overlapping ranges
     - the same as two writes to one row, since ordering is per physical row
   * - packet and write accepted at the same edge
     - the write uses the old table (its row and its error come from the old base and count)
   * - packet and read
     - they share one channel, so they apply in the order of acceptance, and a read accepted after the packet uses the
       new table
   * - read error and write at the same edge
     - independent, since the write proceeds by its own allocation and the read answers zero with ``rsp_error``
   * - write error and read of the same register
     - the dropped write changes nothing, so the read returns the older data
   * - two reads of one row
     - independent, and each answers in order
   * - clock-gate enable packet during traffic
     - no effect at the ports
   * - write protect packet and a write to the same warp accepted at the same edge (release 1.1)
     - the write sees the protect bit from before the packet; a write one edge later sees the new one
   * - read accepted with a write through a protected warp (release 1.1)
     - the read returns the older data, since the write is dropped
   * - read or write offered while ``rst_n`` is low, or in the cycle after a reset edge
     - not accepted, since ready is 0 (see Reset)

Reset
-----

``rst_n`` is synchronous and active low. Edge R is the first edge that samples ``rst_n`` low, and edge X the first
edge after R that samples it high again (X = R+1 for a reset of one cycle).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - what happens
   * - R
     - ``req_ready``, ``wb_ready``, ``rsp_valid`` and ``wb_error`` are cleared straight from ``rst_n``, and the
       reset register is set
   * - R+1
     - every other register of both levels is reset, ``rsp_data`` and ``rsp_error`` included, and the configuration
       table returns to its values after reset (in release 1.1 with every protect bit at 0). A write accepted at R-4
       commits at this edge.
   * - R+1 to X
     - registers stay in reset while the reset register is set, and every clock gate is held open
   * - X
     - ``req_ready`` and ``wb_ready`` are set again, since their registers load ``rst_n``, and the reset register clears
   * - X+1
     - first edge at which a transfer can be accepted, and it is handled as after any reset
   * - X+1 onward
     - ``rsp_valid`` and ``wb_error`` are released through the reset register, so they stay 0 until a transfer
       accepted at X+1 or later sets them

Traffic across a reset at edge R:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - transfer
     - outcome
   * - read accepted at R-7 or earlier
     - answered, and the consumer samples the response at R or earlier
   * - read accepted at R-6 to R-1
     - no response, and no stale response appears after reset
   * - write accepted at R-4 or earlier
     - committed
   * - write accepted at R-3 to R-1
     - lost, and the row keeps its older data
   * - error write accepted at R-2 or earlier
     - ``wb_error`` pulses as usual
   * - error write accepted at R-1
     - no pulse
   * - packet accepted at R-1 or earlier
     - undone at R+1, when the table returns to its values after reset
   * - write protect packet accepted at R-1 or earlier (release 1.1)
     - undone at R+1, so a write accepted at X+1 to that warp is not protected

The same holds for a reset of one cycle in mid-traffic (``rst_n`` low at edge R alone). The readies are 0 from edge R
to edge R+1, so a transfer offered in that cycle is not accepted. Transfers offered from edge R+2 on are accepted and
handled normally, and their responses are the only ones that follow.

Merge depth below 4
-------------------

``MERGE_DEPTH`` is 6 in the design and can be set from 2 to 6. Below 4 the merge buffer cannot hold every write
that a read may need, and reads can be held. The rules below give the exact cycles, so that a model can predict
them. At depth 4 or more no read is ever held and the rules reduce to the timing above.

Issue. A transfer issues when it leaves the input register of the top. Without a hold it issues at the edge of its
acceptance, and every edge number in this note then counts from the issue edge. With holds, the edges of the
pipeline (``wb_error``, commit, response) count from the issue edge, and the read latency is 7 plus the number of
edges between acceptance and issue.

Input stage. The transfers of both channels accepted at one edge form one slot. The top holds one slot in its input
registers and, below depth 4, a second slot in its skid registers.

- At each edge the input registers keep their slot if its read was held in the cycle before. Otherwise they take the
  slot in the skid registers if there is one, or else the slot accepted at that edge.
- A slot accepted at an edge at which the input registers keep their slot or take the skid's slot goes into the skid
  registers.
- In the first cycle of a slot in the input registers its write issues, and so does its packet or read unless the
  read is held. A held read stays in the input registers and tries again in each following cycle. No write issues
  while a read is held, because the next slot waits behind it.
- Both readies load the same value at every edge: 1 when that edge samples ``rst_n`` high and the skid registers are
  empty after it.

Merge entries. Each entry remembers the issue edge of its last write, and a pointer p selects the next entry. A legal
write that issues at edge t takes entry p if that entry's last write issued at t-4 or earlier (or never since reset),
and p then advances by one. Otherwise the write takes no entry, p stays, and the write still commits at t+5. A write
with an allocation error takes no entry.

Hold. A read that can issue at edge t is held when a legal write to its physical row issued at t-2, t-1 or t took no
entry. A dropped write (allocation error or write protect) holds no read. It issues at the first edge t at which no
such write remains, which is at most 3 edges after its first try. A read with an allocation error and a packet are
never held.

A read can first wait in the skid registers behind a held read and then be held itself, so the longest read latency
is larger than 7 plus 3:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``MERGE_DEPTH``
     - longest read latency
     - example
   * - 4 to 6
     - 7
     -
   * - 3
     - 10
     - writes to one row issue at edges 0, 1 and 2, and a read of that row arrives with a fourth write at edge 3
   * - 2
     - 11
     - writes to one halfword of row A are accepted at edges -5, -4, -2, -1, 0 and 1, a read of A at edge 0 and
       another read of A at edge 1. The second read waits one cycle in the skid registers and is held three more,
       and is sampled at edge 12

The reset rules under Reset also count from the issue edge below depth 4. A transfer still in the input or skid
registers at edge R is lost, whatever its acceptance edge.

Ordering, exactly one response per read and response order are the same as at depth 4.

Clock gating and scan
---------------------

Clock gating cannot be seen at the ports. A slice whose clock-gate enable is set stops its clock only while it holds
no valid transfer and no input to it is valid, and it answers every read at the same cycle either way.

``scan_en`` must be 0 in mode ``func``. With ``scan_en`` at 1 every clock gate is open and every register shifts
along its chain, so no port except ``scan_out`` carries meaning. After a shift the block needs a reset, and the storage
is undefined. The chains run from ``scan_in[i]`` to
``scan_out[i]``, at most about 700 flops each.

Ports of vrf_slice
------------------

A slice is placed four times (``u_slice0`` to ``u_slice3``). Slice s holds threads 4s to 4s+3, and its local thread
t' is t-4s. Its data ports are the slices of the top's buses: ``wr_data`` is ``wb_data[512s+511:512s]``, ``wr_mask``
is ``wb_mask[32s+31:32s]``, and its ``rsp_data`` is ``rsp_data[512s+511:512s]`` of the top in both layouts.

The column "edge" gives the edge, counted from the top's issue edge, at which the slice samples an input or sets an
output.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 8 8 55

   * - port
     - dir
     - width
     - edge
     - after reset
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - slice clock pin
   * - ``rst_n``
     - in
     - 1
     -
     -
     - active low and synchronous, from a copy of the top's reset register, so low from edge R to edge X
   * - ``cg_enable``
     - in
     - 1
     -
     -
     - 1 lets the root clock gate close while the slice is idle
   * - ``rd_valid``
     - in
     - 1
     - 2
     -
     - a read of this row (only reads without an allocation error reach a slice)
   * - ``rd_row``
     - in
     - 7
     - 2
     -
     - physical row
   * - ``rd_swizzle``
     - in
     - 24
     - 2
     -
     - halfword selects as for the top
   * - ``rd_bank_layout``
     - in
     - 1
     - 2
     -
     - 1 returns the bank layout
   * - ``wr_valid``
     - in
     - 1
     - 2
     -
     - a legal write
   * - ``wr_row``
     - in
     - 7
     - 2
     -
     - physical row
   * - ``wr_data``
     - in
     - 512
     - 2
     -
     - local thread layout, bit 128t'+32c+16h
   * - ``wr_mask``
     - in
     - 32
     - 2
     -
     - bit 8t'+2c+h
   * - ``rsp_valid``
     - out
     - 1
     - 4
     - 0
     - read data valid at the slice output register
   * - ``rsp_data``
     - out
     - 512
     - 4
     - undefined
     - local thread layout, or with ``rd_bank_layout`` set, bank layout at bit 128c+32t'+16h
   * - ``scan_en``
     - in
     - 1
     -
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 10
     -
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 10
     -
     - 0
     - chain outputs, 0 in the RTL

The top samples the slice's ``rsp_data`` in its spine return register at edge 5. ``rsp_data`` of a slice carries
meaning only while its ``rsp_valid`` is 1. The top's ``rsp_valid`` does not come from the slices, since error reads
never reach them.

Inside the slice the pipeline runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - edge
     - read
     - write
   * - 2
     - port registers
     - port registers, and the merge entry is written
   * - 3
     - the storage samples the row, and merge hits are registered
     - write transpose register (bank data and bank bit masks)
   * - 4
     - merge and read transpose into the output register
     - storage input registers
   * - 5
     -
     - commit

A read that issued at t merges the entries of the writes that issued at t, t-1 and t-2 to its row, the youngest
first in each halfword under its mask, with the stored data last. The slice allocates its entries by the rule under
Merge depth below 4, from the ``wr_valid`` it receives, and so stays in step with the top's scoreboard. An entry
written at edge 2 of its write must not be overwritten before edge 6 of that write.
