slice-06: core size, SLVT clock tree and the slice's own drop
==============================================================

The routed slice of slice-04 read 63.5% utilization against the specification's 53%, its
registers got the clock 245.8 ps after the slice's clock pin against the plan's 200 ps, and
its SRAM clock pins hung on a copy of the root clock gate that the final netlist could not be
proved with. The RTL now has its own SRAM clock gate. Five layouts followed, each through
routing and fill.

Utilization
-----------

The core had been sized from the synthesized cells alone (2,400 um2), and the cells then grew
by a third::

    floorplan: core 107.14 x 82.08 um, cells 2400 um2, macros 2247 um2, utilization 0.529
    final: cells 20895 flops 5617 cell area 3337 um2 macros 2247 um2 core 8794 um2 utilization 0.635

Scan flops, taps and port buffers took the placed slice to 1.26 times the synthesized area,
and the tree, repair and hold cells the routed one to 1.39 times. The floorplan now sizes the
core for the final growth measured on this run's last layout (1.316) with the macros, at 53%:
110.59 x 92.88 um of core, in a die of 110.59 x 95.31 um. The bank channels are 10.9 um wide.
The placement check holds the placed layout to the same 53% within 2 points, and it reads 51.3%
there, because the tree and the hold cells come later.

Clock tree
----------

On the larger core, with the SRAM branch built from the RTL's gate, the RVT tree reached
273.6 ps at the registers. Its report showed five buffer stages of 36 to 46 ps each, about 200
ps of the 274::

    CTS-0901  Latency 269.5 - 281.9 ps, skew 12.4 ps, largest slew at a register 37.2 ps
    clkbuf_0__06118_/Y (BUFx12f_ASAP7_75t_R)          36.5
    clkbuf_3_5__f__06118_/Y (BUFx12f_ASAP7_75t_R)     37.7
    clkbuf_leaf_25__06118_/Y (BUFx8_ASAP7_75t_R)      45.6

The one change tried was the tree in SLVT buffers, since the kit's BUFx12f takes 27 ps in SLVT
against 44 ps in RVT at the slow corner (40 ps slew, 23 fF). The tree builder then made 208
buffers in place of 392, six levels deep in place of seven::

    CTS-0901  Latency 172.6 - 184.0 ps, skew 11.4 ps, largest slew at a register 37.6 ps

On routed wires the registers get the clock 172.2 ps after the clock pin at the slow corner,
within 9.4 ps, so the plan's 200 ps and 25 ps hold with room. The SLVT share of cells is 3.6%.
The shorter tree also carries less OCV, and the hold cells fell from 7.5% to 2.5% of cell area.

The SRAM clock gate leaves the clock with the macro pins while the register tree is built,
and then joins the root gate's clock net, at the south end of the banks. One buffer beside
each macro's clock pins is chosen from six sizes in three flavours, the one whose lead at the
slow corner comes nearest 25 ps. The pins lead the registers by 30.1 ps at the slow corner on
routed wires and by 18.1 ps at the fast one, within the plan's 12 ps of 25 at the slow corner.

Power view and drop
-------------------

The sign-off now reads the macro's Liberty without its internal power at the typical corner,
where power is measured, and the kit's own view at the slow and fast corners. The two differ
only in the nine internal_power groups, so timing is the same. Each macro then counts with
its leakage (0.13 mW) and the specification's 1.5 mW.

With that view the second layout drew 27.4 mW and still failed the slice's 0.7%::

    fail drop/VDD: 0.81371 % (at most 0.7), 5.7 mV at clock_sram_buffer_u_bank3_1 (100.764, 92.07)
    fail drop/VSS: 1.0114 % (at most 0.7), 7.08 mV at clock_sram_buffer_u_bank3_1 (100.764, 92.34)

The macros themselves dropped only 1.3 mV. The peak was on the M1 and M2 rail of a bank
channel's top row, where an SRAM clock buffer drives 50 fF at the clock rate from the channel's
end, 4 to 5 um from the one M5 strap pair that crossed the channel. The M5 straps now stand
2.7 um apart in place of 5.4, and each SRAM clock buffer stands on the nearest strap column.
Halving the pitch costs routing: the first global route overflowed on 42 edges in place of 2,
repair left 3, and the detailed route ended with no fault. Setup slack at the slow corner fell
from 63.7 to 39.9 ps in the flow.

The sign-off's figures on the last layout are 0.291% on VDD and 0.257% on VSS, both at the
buffer beside u_bank0_0's clock pins. The sign-off measured slice-04 with the kit view and the
second and last layouts with the power view. The other figures below come from the sign-off's
own solver script and resistances, run again on each layout with the instance power of the
sign-off run on the second or the last layout. For the kit view, the internal power that the
kit's Liberty gives each macro under the same activity, 5.62 mW, is added. On the layouts that
the sign-off read, the script gave its figures exactly.

=================================== ========== ========== ========== ==========
Layout                              VDD, power VSS, power VDD, kit   VSS, kit
                                    view       view       view       view
=================================== ========== ========== ========== ==========
slice-04                            --         --         0.72%      0.76%
5.4 um M5 pitch                     0.81%      1.01%      0.84%      1.01%
2.7 um pitch                        0.69%      0.65%      --         --
5.4 um pitch, buffers on straps     0.42%      0.50%      --         --
2.7 um pitch, buffers on straps     0.29%      0.26%      0.38%      0.37%
=================================== ========== ========== ========== ==========

The pitch alone left the buffers 1.9 um of rail from a stack and passed by 0.01 points. Standing
the buffers on straps alone left 0.50% at the port buffers by the pin field. Both together leave
room on both rails, and pass with the kit's view as well.

The slice draws 27.4 mW with the power view (13.2 mW of it in the macros) and 72.3 mW with the
kit's. Macro power and drop are estimates, since the macro's views are placeholders.

Equivalence
-----------

The final netlist, with scan flops, stitched chains, tree, repair and hold cells, is proved
equal to the RTL with scan_en held low and no copied clock gate allowed::

    Verdict: EQUIVALENT (exit 0)

Sign-off
--------

The whole sign-off ran once on the last layout. Every check passed but the record, which
needs the slice's row in runs/signoff.csv::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for vrf_slice: run once with --record, and commit it
    SIGNOFF FAIL vrf_slice (not signed off): 27 passed; failed: record

============================ ==================
Sign-off figure              Value
============================ ==================
Setup slack, func, SS        +65.2 ps
Hold slack, func, FF         +6.4 ps
Hold slack, func, SS         +22.9 ps
Clock arrival, SS (mean)     171.1 ps
Register skew                10.4 ps
Port register skew           5.8 ps
Clock slew at registers, TT  28.8 ps
Power, workload, TT          27.4 mW
IR drop, VDD and VSS         0.291% and 0.257%
============================ ==================

An earlier whole run, on the second layout, had failed on the drop and the record alone.

Figures
-------

================================= ============== ============== ============== ==============
Figure                            slice-04/05    RVT tree       SLVT tree      2.7 um straps
================================= ============== ============== ============== ==============
Core (um)                         107.1 x 82.1   110.6 x 92.9   110.6 x 92.9   110.6 x 92.9
Utilization placed                60.1%          51.3%          51.3%          51.3%
Utilization final                 63.5%          54.9%          52.9%          52.7%
Register insertion, slow          245.8          273.6          179.7          175.9
Register spread, slow             9.0            13.8           11.1           5.8
SRAM lead, slow                   29.7           16.5           24.7           25.5
SRAM lead, fast                   20.6           17.6           8.8            14.7
Setup WNS, slow, routed           +55.0          +33.4          +63.7          +39.9
Hold WNS, fast, routed            +8.0           +7.4           +5.9           +6.9
Hold cells, share of cell area    6.6%           7.5%           3.4%           2.5%
Global-route overflow (edges)     0              21             2              42
Router faults                     0              0              0              0
================================= ============== ============== ============== ==============

Clock figures in this table come from the tree stage, on placement estimates, as in slice-04.
On routed wires the last layout reads 172.2 ps within 9.4 ps, and leads of 30.1 and 18.1 ps.
