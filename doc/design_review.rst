Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan, and again
after the interface was written. Each finding below is a failing case worked through the plan, with its fix and the
test or run that covers it. The model checks added two findings of their own (M1 and M2). Every fix is in the plan
or the interface note.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Every wire to every slice crosses one cut, the spine's boundary with the west column, since the top has only
       the vertical M7 over a slice. That is about 4,300 wires, and a 70 um band offers 2,552 tracks on M4 and M6.
     - serious
     - The spine is sized from that cut on M2, M4 and M6 at about 55% use (120 to 130 um planned), and the die grows
       to about 280 x 320 um.
     - the top's first global route and its overflow map, then the top's routing check
   * - R2
     - The slice clock budget asked for 25 ps over registers and macro pins together while it put the macro pins 40 ps
       ahead, so every instance failed, and the cross-level window was spent before the pairs were balanced.
     - serious
     - Separate budgets: registers at 200 ps within 25 ps, macro pins 25 ps ahead within 12 ps, and one stack-up of
       spine and port registers (forward 15 ps late, return 15 ps early, 50 ps window per instance at SS and FF).
     - the flat clock report of insertion and spread per instance, and the hold-buffer share
   * - R2a
     - The stack-up's fixed offsets (forward 15 ps late, return 15 ps early, each within 10 ps) cannot hold at SS
       and FF together. Cells keep 0.45 to 0.65 of their SS delay at FF and the slice's insertion 0.67, so the
       30 ps between the groups shrinks to 14 to 21 ps at FF. On top-09 the forward groups sat 13 to 27 ps late at
       SS and -2 to +2 ps at FF (flat-03), five budgets missed by construction.
     - moderate
     - The offsets' budget is derived from the paths they serve. For each instance and corner, the window of an
       offset is the range over which the flat setup and hold slack of the spine-to-slice (or slice-to-spine)
       paths stay positive with the specification's uncertainty. The 15 ps offsets stay as the flow's aim. The
       group spreads, the 50 ps window and the skew and insertion limits do not change.
     - the flat clock report's offset windows per instance at SS and FF
   * - R3
     - At depth 2, writes to one row at edges 0, 1 and 2 leave the third without an entry and hold a read of that row
       at edge 2. A registered ``wb_ready`` still takes a write at edge 3, which either meets the read's sample edge
       or is seen by it.
     - serious
     - Readies stay registered, skid registers are added below depth 4, and the transfers of one edge move as one
       slot, so no later write issues while a read is held.
     - the pipeline model at depths 2 and 3, and the testbench built at depth 2
   * - R4
     - The write path had no fixed length. One more register in a bank channel moves the commit to edge 6, so a read
       issued three edges after the write samples on the commit edge, outside its merge window, and returns unknown
       bits.
     - serious
     - The commit at edge 5 in every slice is part of the ordering contract, and the window, entry lifetime and depth
       are derived from it.
     - the pipeline model, and the testbench hazard run (reads 0 to 5 cycles after partial writes to the same row)
   * - R5
     - The slice's read port had no error bit, so a read past the warp's count read a real row or left stale data in
       the slice output register.
     - minor
     - Error reads stop at the top, their valid and error bits run down the top's own pipeline, and the output
       register loads zero.
     - the message model, and the testbench error run
   * - R6
     - Ordering per register breaks across a base change: write warp 0 register 3 at base 0, set base 64, read warp 0
       register 3, which is row 67.
     - minor
     - Ordering is per physical row, and a packet moves no data.
     - the message model, and the testbench configuration run (base and count changes with writes in flight)
   * - R7
     - Fine clock gates were closed in reset, so the registers behind them never saw the reset edge and stayed
       unknown.
     - minor
     - Every gate is held open while the reset register is set.
     - the four-state reset simulation (no control output unknown after reset), and the testbench reset run
   * - R8
     - Valid and write-enable bits behind fine gates keep their last value, so one read answers again and again and
       the last write repeats on every edge.
     - minor
     - Valid, enable and error bits stay on the root-gated clock, and only data sits behind fine gates.
     - the testbench's check of one response per read and of the memory after idle cycles, and the gate-level runs
   * - R9
     - The latency of 7 holds only without contention, since a hold adds cycles below depth 4.
     - minor
     - Latency is exactly 7 at depth 4 or more and 7 plus the edges from acceptance to issue below it (see M1 for
       the bound).
     - the testbench's latency figure, held to at most 7 by the specification's goal
   * - R10
     - The port budgets were worked from the clock source, so the west column's insertion seemed to eat them.
     - minor, no change
     - Budgets count from the mean arrival at the port registers, so the top's insertion does not consume them. The
       top's insertion is published for the chip's tree.
     - the top's port timing in every mode and corner
   * - R11
     - The macro's Liberty gives about 5.7 mW at 1.06 GHz from its clock pins alone, on top of the 1.5 mW that each
       macro is to be counted at.
     - minor
     - Power and IR runs read a view derived without the macro's internal power, plus 1.5 mW per macro, and the figures
       are marked as estimates.
     - the power and IR checks of both levels, and the derivation script's own test on a bad input
   * - C1
     - A one-cycle reset in mid-traffic: the readies are still 1 in the cycle after the reset edge, so a transfer is
       accepted and then wiped by the registered reset, and a read that was in flight answers after the reset.
     - serious
     - ``req_ready``, ``wb_ready``, ``rsp_valid`` and ``wb_error`` are cleared from ``rst_n`` at the first reset edge,
       and ``rsp_valid`` and ``wb_error`` are released only through the registered reset.
     - the testbench reset run with a one-cycle reset in mid-traffic, and the message model
   * - C2
     - ``wb_error`` had no defined cycle, so a sender could not tell which write was dropped.
     - minor
     - ``wb_error`` is a one-cycle registered pulse, sampled by the sender two edges after the dropped write was
       accepted (after it issued, below depth 4).
     - the testbench error run
   * - M1
     - At depth 2, writes to one halfword of row A at edges -5, -4, -2, -1, 0 and 1, a read of A at 0 and another at
       1. The first read is held one cycle, the second waits that cycle in the skid registers and is then held three
       more for its own slot's write, which found no entry. Its latency is 11, above the 10 that "7 plus a hold of at
       most 3" promised.
     - minor
     - The interface states the longest latency: 11 at depth 2, 10 at depth 3, 7 at depth 4 or more.
     - the pipeline model's latency bound at each depth, and the testbench built at depth 2 with this sequence
   * - M2
     - At depths 2 and 3 a read accepted at R-7 can still be held at the reset edge R, so "reads accepted at R-7 or earlier
       have been answered" is false below depth 4.
     - minor
     - Below depth 4 the reset rules count from the issue edge, and a transfer still in the input or skid registers
       at R is lost.
     - the pipeline model's reset check, and the testbench reset run built at depth 2

Release 1.1: write protect
--------------------------

The change was worked through the same way once the interface note had its Write protect section. The cases and
the planted faults below name the tasks of ``+test=protect`` in the patched bench (``eco/tb.patch``) and the patches
under ``eco/faults``, each of which fails the bench (``make sim-eco-faults``, and the sign-off's faults check on
``vrf_eco``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - Protect and release each warp in turn, and all four together. A protect bit on the wrong warp, or one that
       never clears, drops the wrong writes.
     - serious
     - The bit is indexed by ``req_warp`` and written only by code 3.
     - ``protect_each_warp``; faults ``warp_from_read``, ``warp_from_packet``, ``fixed_warp``, ``wrong_swizzle_bit``
   * - P2
     - A protected write at edge f and a legal write to another warp at f+1, and the reverse order, with a read of
       the protected warp at f. One write channel means the two never meet at one edge, but the lookup of the second
       must not inherit the first's bit.
     - moderate
     - The bit is looked up by ``wb_warp`` at acceptance and carried as the write's count, so it belongs to that
       write alone.
     - ``protect_beside_legal``
   * - P3
     - A packet and a write to the same warp accepted at the same edge, and at the next edge. The write at the
       packet's edge must see the old bit, the next one the new bit.
     - serious
     - The lookup reads the next table, as the count does, so a packet in the input register at the write's
       acceptance is seen and one accepted with the write is not.
     - ``protect_packet_and_write``; fault ``lookup_without_packet``
   * - P4
     - A protected write with a zero mask. A legal write with a zero mask raises no error, so a decoder that checked
       the mask first would let it pass silently.
     - minor
     - A protected write is dropped and pulses whatever its mask, exactly like an allocation error.
     - ``protect_zero_mask``
   * - P5
     - Protect across each reset length, in mid-traffic, and a write in the first cycle after reset ends. A protect
       bit that survives reset drops the first writes after it.
     - serious
     - The protect bits are reset with the rest of the table at R+1.
     - ``protect_across_reset``, the reset runs, the four-state reset check (``sim-eco-x-reset``); fault
       ``protect_without_reset``
   * - P6
     - Reads of a protected warp's rows, also with dropped writes to those rows in flight, must return the data
       from before protection. A dropped write that still issued, or a read that took the write's count, breaks it.
     - serious
     - Reads keep their own count; the dropped write takes no merge entry and no scoreboard entry.
     - ``protect_rows_kept``; faults ``protect_on_reads``, ``pulse_without_drop``, ``drop_without_pulse``
   * - P7
     - The count lookup by ``wb_warp`` is an input path with 37.7% of the period left (input delay 60%). Written as
       a select after the lookup, the change took synthesis's worst slack from +12.0 ps to -41.0 ps, on ``wb_warp``
       into ``write_address_q``.
     - serious
     - The count that a write sees is formed for each warp ahead of the lookup, so ``wb_warp`` meets only the
       lookup multiplexer again (+16.4 ps at synthesis).
     - synthesis of the patched RTL (``make eco-synth``), the ECO stage's routed timing and the sign-off of
       ``vrf_eco`` (run eco-01)
   * - P8
     - The ECO must leave release 1.0's layout as it is outside the change: ports, pins, outline and every placed
       cell.
     - serious
     - New cells go only into free sites with every start cell locked; the sixteen cells of release 1.0's count
       lookup are removed and listed under ``except``.
     - the sign-off's frozen and equiv checks on ``vrf_eco`` (run eco-01)

Release 1.2: table lock and spare cells
---------------------------------------

The table lock (the interface note, Table lock) and the spare cells (the plan, Spare cells) were worked through the
same way. The cases name the tasks of ``+test=protect`` in release 1.2's bench (``eco/table_lock/tb.patch``); the
planted faults are the patches under ``eco/table_lock/faults``, each of which fails the bench (``make
sim-meco-faults``, and the sign-off's faults check on ``vrf_meco``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - Codes 0 and 1 to a protected and to an unprotected warp, for each warp, with a base above 96 so that the room
       differs. A lock on the wrong warp, on one code only, or one that still updates the room leaves a wrong
       allocation.
     - serious
     - One enable qualifies the table's whole update, so base, count and room are locked together.
     - ``lock_each_warp``; faults ``lock_wrong_warp``, ``lock_base_only``, ``lock_count_only``, ``room_unlocked``
   * - L2
     - Protect at edge e and a base packet at e+1, a base packet at e and protect at e+1, release at e and a count
       packet at e+1. A lock judged by the next table, or one packet late, takes the wrong packets.
     - serious
     - The lock reads ``protect_q``, the register, which holds what the packets before e left.
     - ``lock_edges``; fault ``lock_one_late``
   * - L3
     - Reads and writes after an ignored packet must use the old allocation, rows and allocation errors alike.
     - serious
     - The lookups read the next table, which the lock leaves as it was.
     - ``lock_each_warp``
   * - L4
     - Reset across a lock of 1, 2 and 3 cycles. A lock that also blocks reset keeps a moved table after reset.
     - serious
     - Reset is decided ahead of the packet in the table's next state, so the lock never reaches it.
     - ``lock_across_reset``, the four-state reset check (``sim-meco-x-reset``); fault ``lock_blocks_reset``
   * - L5
     - The lock's entry point. Made register by register, as release 1.1's patch was, the change rebuilds the input
       of the 76 table registers and both lookups, over a hundred cells on the ``wb_warp`` path, which no spare plan
       can carry.
     - serious
     - The change enters where the packet's issue meets the table's next-state logic. The base netlist has that net
       (three loads), found by its signature, and the plan moves its loads to the new enable: six spares, 18 nets.
     - ``make meco-plan`` (every sink equal to the synthesized netlist's on fresh words), the sign-off's equiv and
       frozen checks on ``vrf_meco`` (run meco-01)
   * - L6
     - Planted faults that no port can see are no test: a lock on code 2 leaves the clock-gate enables, which the
       interface says are invisible, and a lock judged within the same packet's edge equals the planned one, since
       only code 3 changes a protect bit and it is never locked.
     - moderate
     - Neither is planted. ``lock_one_late`` delays the protect bits by one more edge instead, which the bench sees.
     - the bench runs of each planted fault (``make sim-meco-faults``)
   * - S1
     - Spares must fit a change that may neither add nor size a cell. Release 1.1's change needed SLVT swaps and
       sizing on the ``wb_warp`` path.
     - serious
     - The logic spares are SLVT, the slew and hold spares RVT, and the kinds are those of release 1.1's patch and
       the lock (the plan, Spare cells). Release 1.1's cells are matched with release 1.2's spares in run meco-01.
     - ``make check-spares-top``; run meco-01 (setup +12.4 ps at SS after the rewire)
   * - S2
     - The slice's timing views at the top. Release 1.2's top must read the slice with spares, not release 1.0's,
       in its flow, flat timing, scan bench, clock report, GDS merge and level check.
     - serious
     - The slice's folder is a setting (``SLICE_DIR`` in the flow, ``CHECK_SLICE_DIR`` in the checks), and
       ``signoff/vrf_spare_top.toml`` names the slice with spares and its sign-off report.
     - the sign-off's levels check on ``vrf_spare`` and ``vrf_meco``; ``make signoff-own-spare``
   * - S3
     - A spare flop on a fine-gated leaf clocks only with its group's traffic, and one on a spine stage's, a port
       register's or an SRAM branch's leaf changes a stack-up group that the 88 clock budgets hold.
     - serious
     - Spare flops go only on the slice's root-gated leaves and the west column's trunk leaves, found by walking
       each leaf's drivers to its root.
     - the clock report of both new tops (``make clock-report``), ``make check-spares-top``
   * - S4
     - Release 1.1's copy, netlist and database must stay as they are, so that release 1.1 still builds byte for
       byte the same.
     - serious
     - Release 1.2 patches a copy of its own under ``build/vrf_meco`` and reads release 1.1's database only as a
       start.
     - ``make meco-src``; release 1.1's rows of the sign-off record unchanged
