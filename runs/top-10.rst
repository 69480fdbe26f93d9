top-10: scan chain ends in the column, and a register tree that fell apart
===========================================================================

Top-09's sign-off failed port skew at SS on three registers of spine 3's forward group, 50.3 ps from
the mean against 47.15 ps. They were port registers only because they ended scan chains at
``scan_out``: the stitch orders flops by location, so the east chains ended in spine 3, about 200 um
from their pins.

Change
------

Each chain now ends at the column register nearest its ``scan_out`` pin (13 to 17 um away, all in
``u_request_pipe``'s output registers), so the last register of a chain takes the column's clock.
The first version moved the ends straight after the stitch, ahead of placement repair.

Result
------

Synthesis gave the same netlist as top-09, byte for byte, but the rewired chains
changed what repair did, and the detailed placement moved most cells by about 2 um (33,458 of
41,870). The register tree built on that placement was very different:

====================================== ============== ============= =================
Tree, same settings                    latency (ps)   skew (ps)     column gates
====================================== ============== ============= =================
top-09 placement                       311.8 - 342.6  30.7          162.7 - 213.0 ps
top-10 placement                       353.1 - 469.4  116.3         231.0 - 312.9 ps
====================================== ============== ============= =================

The tree builder clocked the column's input and output gates 80 ps apart, so the registers behind
``gen_write_input[1]`` and ``gen_output[1]`` arrived 60 ps ahead of the other column registers.
A skew limit of 70 ps in place of 20 ps (98.6 ps), no useful skew (116.3 ps), a tree built without
timing (128.5 ps) and the router's own tree repair afterwards (no change) all left it there. On
top-09's placement the same scripts gave 30.7 ps again, so the placement alone decides it.

The run was stopped at the tree. The chain ends are now rewired once the placement stands, after
repair and legalization, through the buffers that repair put on the chains, and only the long
wires they leave are repaired: 192 cells moved and 205 buffers were added, and the tree is that of
top-09 again (30.7 ps).

A trial of SLVT buffers for the register tree, on top-09's placement, is also recorded here. The
slice's own tree is SLVT, so its insertion keeps 0.67 of its SS value at FF, and the top's RVT tree
keeps less. With an SLVT tree the spine groups kept so much more of their delay at FF that they sat
18 to 51 ps after their targets there while they were early at SS (the tree stage's report). The
register tree stays RVT.
