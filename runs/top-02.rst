top-02: spine height from the first global route
=================================================

These runs used the slice's own abstract (107.136 x 84.51 um, pin field from 3.0 to 52.9 um on
M3 and M5, 1,122 signal pins). The top's outline follows from it: 272.8 um wide, the west column
45.1 um, the channel between the pairs 11.2 um. Timing is setup at the slow corner in the flow's
mode, with the slices' clock pins 200 ps early (their insertion budget) until the tree is built.

Two faults before routing
-------------------------

The first placement on the slice's views missed by 206 ps::

    u_slice2/scan_in  scan_in  slack -206.3  setup +81.3  distance 232.0
    u_reset_spine1.sampled_q  rst_n  slack -5.3  distance 142.2

- The slices' chains run straight from scan_in[55:16] to the slice pins and back out to
  scan_out[55:16]. With the slice clock 200 ps early and the slice's scan_in setup of 81 ps, a
  wire across the die has no time left within the functional budget. These ports carry data only
  in shift mode, which times them in full; outside it their setup is now not checked (hold is).
- The reset copies of the spine and the slices sat in the spine, 142 um from rst_n. All copies
  now stand beside the pin in the column's control band; their outputs have a whole cycle.

Placed WNS went to +70.0 ps with TNS 0.

Spine height (design review R1)
-------------------------------

Every wire to the slices crosses the column's east edge within the spine band. At 122.3 um, the
planned height at 55% use of 64 tracks per um, that crossing overflowed along its whole height.
At 134.5 um (50% use) the overflow fell by 84 to 91%, and what is left sits in a strip one or
two gcells wide along the column's edge and at the spine's two west corners, where the west
pair's wires turn in from the column. At 140.1 um it did not fall further. In the maps below a
tile of 5.4 um is red where it lacks up to 4 tracks, olive up to 16 and teal beyond.

.. image:: ../doc/images/congestion_top_spine122.png
   :width: 45%

.. image:: ../doc/images/congestion_top.png
   :width: 45%

=========== ======= ============ ============ ========== ====== ====== ===========
Spine (um)  Die     Netlist      Overflow     Edges      Over   Placed Global
            height  cells        (tracks)                100%   WNS    route WNS
=========== ======= ============ ============ ========== ====== ====== ===========
122.3       293.5   22,315       5,239        4,201      2.0%   +79.7  +13.4
134.5       305.6   22,315       447          445        0.7%   +70.0  +19.9
134.5       305.6   18,046       848          804        1.6%   +22.8  -36.5
140.1       311.3   18,046       1,712        1,528      1.5%   +86.7  +57.3
=========== ======= ============ ============ ========== ====== ====== ===========

The netlist changed between runs (the wide data registers lost their reset, 22,315 to 18,046
own cells), and the slice's views were rebuilt once between the first two rows; the two rows at
134.5 um show how far placement noise alone moves the overflow.

The spine is therefore 134.5 um high, and the die 272.8 x 305.6 um with the notch 50.3 um deep
and 134.5 um high. A taller spine does not clear the strip along the column's edge.

The strip's worst gcell columns stood on the M5 strap pair at 44.6 um, whose via stacks down to
the rails take M3 and M4 tracks. Moving the straps off the crossing moved the overflow with them
(1,193 tracks, worst columns at the new straps), and putting the via stacks on the tracks as the
slice does gave 1,074. Both were within the spread of placement noise and were not kept. The
strip is left open for the placement and routing stages.

The worst path on global routes is scan_en to the column's input registers (-36.5 ps), a path
timed at the functional period only in the flow, whose buffers took 160 to 210 ps each where
their wires detour around the overflow.
