top-12: chain ends in the column on top-09's placement, taps chosen at both corners
=====================================================================================

Top-12 is top-11's clock balance on top-09's placement with the scan chain ends rewired after
repair (top-10), and with each tap delay chosen among buffers and delay cells of every threshold
voltage for the pair's worse miss of the two corners. The register tree was that of top-09
(30.7 ps), and the chains were still aimed at both corners.

Flow
----

=========================================== ========= ========= ========= ===============
Stage (the flow's timing)                   Setup WNS Hold WNS  Hold WNS  Hold cells
                                            SS (ps)   SS (ps)   FF (ps)   (share of area)
=========================================== ========= ========= ========= ===============
Tree, repaired on global routes             -9.3      +12.4     +5.3      5,619 (6.0%)
Routed, extracted                           +2.1      +4.4      +5.2      7,485 (7.6%)
ECO round 1 (5,867 hold cells removed,      +25.7     -0.7      0.0       1,924 (2.2%)
chains set again, gates 0 and 1 delayed)
ECO round 2, final                          +25.7     +5.0      +4.6      2,047 (2.3%)
=========================================== ========= ========= ========= ===============

The routed stage's global route went over its reserve on 147 edges, against 154 in top-09.
The ECO's first detailed route took 35 iterations and about 28 minutes before it ended clean, and
the second ended clean as well.

Flat timing and clock report
----------------------------

========================================== =============== ===============
figure                                     top-09, flat-03 top-12
========================================== =============== ===============
setup WNS, SS (both modes)                 -4.0 ps         +16.3 ps
hold WNS                                   +4.7 ps (FF)    -0.2 ps (SS)
clock budgets met                          83 of 88        88 of 88
forward offsets at SS                      +12.9 to +27.2  +18.5 to +22.2
forward offsets at FF                      -1.9 to +2.2    +1.1 to +6.2
skew across both levels, SS                97.9 ps         66.2 ps
skew across both levels, FF                66.8 ps         48.4 ps
latest sink, SS                            481.7 ps        450.3 ps
========================================== =============== ===============

The skew across both levels is now set by the column alone: its earliest register
(``u_config_decoder.cg_enable_q[1]``, 384.0 ps at SS) and the registers behind the delayed
``gen_write_input[0]`` gate (450.3 ps). The forward spine groups, the latest sinks of top-09 and
top-11, now end below 445 ps.

The one hold miss is an input: ``wb_data[838]`` into a register behind ``gen_write_input[1]``,
whose gate the ECO delayed by a BUFx2 after its enable read 3.8 ps of setup slack. Flat timing
counts the input's budget from the register nearest both levels' mean arrival (in u_slice3, mean
422.7 ps) on the open extractor's parasitics, while the ECO repairs hold with 5 ps of margin on
its own extraction against the top's own reference (mean 420.3 ps). The top's own sign-off of
this layout (``--only slack,clocks``) read hold +3.8 ps at FF and +5.2 ps at SS, setup +24.3 ps.
