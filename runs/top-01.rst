top-01: placing the top by regions
===================================

These runs used the provisional stand-in of the slice (112.3 x 97.2 um, rough arcs), so their
figures are estimates for the floorplan only. The netlist had 22,302 own cells and 8,764
registers. Timing is setup at the slow corner on placement estimates, in the flow's mode
(scan_en free at the functional period).

Failing paths and fixes
-----------------------

The first placement left the column's registers where the spine pulled them. The worst path
ran from an output register to its pin over 171 um::

    rsp_data  u_request_pipe.gen_output[1].data_q  slack -66.8  distance 171.4  length 390.7

The regions had been made before the scan flops were swapped, and the swap makes each flop
anew, so every region was empty. Made after the swap, the regions held the registers, but
their gates stayed free and went to the spine, and two other faults showed:

- scan_en was timed with the 566 ps outside share at the functional period. Its 8,764 loads lie
  up to 230 um from the pin, and it missed by 618 ps. Its budget belongs to shift mode, so the
  flow now gives it no outside share (sign-off modes keep the full budget).
- A band of the west column for each slice overlapped the others, and the legalizer could not
  place 5,540 cells (DPL-0036). The bands now split the column without overlap.

The legalizer keeps cells of no group out of every region. Gates between the column and the
spine that global placement had put over a slice were moved up to 119 um, past the regions,
and the reset gates of the spine registers then drove long wires with x1 cells (NOR2x1, 289 ps).
Two changes closed it: the gates of each region's register D inputs and of its port paths join
the region, and each cell that repair puts inside a region joins it before legalization.

=================================== ========== ========== ========== ===========
Placed, slow corner                 Regions    Registers  Bands      D-input
                                    lost       only       overlap    cones
=================================== ========== ========== ========== ===========
WNS (ps)                            -66.8      -618.4     failed     +17.8
TNS (ps)                            -513.6     -467,996   --         0
Worst end                           rsp_data   scan_en    DPL-0036   --
=================================== ========== ========== ========== ===========

Global route on the stand-in
----------------------------

With the stand-in, raising the spine from 122.3 to 134.5 and 140.1 um changed the overflow
little (3,512, 3,164 and 3,298 tracks). It sat at the column's east edge and at the spine's two
west corners. The stand-in's pin field and obstructions differ from the slice's own, and these
runs were not used to size the spine.
