Runs
====

One row for each run that decided something. Times are in ps at the slow corner (SS, 0.63 V,
100 C) for setup and at the worse of the slow and fast corners for hold, with 5% OCV and the
specification's uncertainty. Area is standard-cell area without fill; the eight macros add
2,247 um2. Overflow counts the global route's overflowing edges before repair. The DRC count is
the router's own check. The sign-off decks passed on the layouts of slice-05 and slice-06.

============================= ======= ============= ======= ===== ======== ========= ===== ==========
Run                           Level   Stage reached WNS     TNS   Hold WNS Overflow  DRC   Area (um2)
============================= ======= ============= ======= ===== ======== ========= ===== ==========
`slice-01 <slice-01.rst>`_    slice   placed        +49.8   0     +35.0    not run   --    2,525
`slice-02 <slice-02.rst>`_    slice   clock tree    +55.2   0     +5.9     not run   --    2,705
`slice-03 <slice-03.rst>`_    slice   routed        +39.7   0     +5.3     8         2,008 3,278
`slice-04 <slice-04.rst>`_    slice   final, views  +55.0   0     +8.0     0         0     3,337
`slice-05 <slice-05.rst>`_    slice   sign-off time +54.6   0     +7.7     0         0     3,337
`slice-06 <slice-06.rst>`_    slice   sign-off      +39.9   0     +6.9     42        0     3,162
`top-01 <top-01.rst>`_        top     global route  +17.8   0     not run  2,999     --    5,094
`top-02 <top-02.rst>`_        top     global route  -36.5   -685  not run  804       --    5,399
`top-03 <top-03.rst>`_        top     clock tree    -35.5   -135  +6.4     152       --    5,815
`top-04 <top-04.rst>`_        top     global route  -52.9   -257  +7.4     470       --    6,462
`top-05 <top-05.rst>`_        top     global route  -37.0   -205  +6.8     116       --    6,371
`top-06 <top-06.rst>`_        top     global route  -32.1   -51   +7.4     176       --    6,220
`top-07 <top-07.rst>`_        top     final         +11.5   0     +4.9     176       0     6,253
`top-08 <top-08.rst>`_        top     sign-off      +10.3   0     +4.3     217       0     5,588
`top-09 <top-09.rst>`_        top     sign-off      -0.1    -0.1  +4.2     154       0     5,620
`flat-01 <flat-01.rst>`_      both    flat timing   -7.3    -7.3  +4.3     --        --    --
`flat-02 <flat-02.rst>`_      both    flat timing   +2.4    0     +4.6     --        --    --
flat-03 (in top-09)           both    flat timing   -4.0    -4.0  +4.7     --        --    --
`top-10 <top-10.rst>`_        top     clock tree    --      --    --       --        --    --
`top-11 <top-11.rst>`_        both    flat timing   +1.4    0     +3.8     --        --    --
`top-12 <top-12.rst>`_        both    flat timing   +16.3   0     -0.2     147       0     5,858
`top-13 <top-13.rst>`_        top     sign-off      +25.4   0     +9.8     147       0     5,902
`rel-1.0 <rel-1.0.rst>`_      both    release 1.0   +25.4   0     +9.8     147       0     5,902
`flat-04 <flat-04.rst>`_      both    flat timing   +15.4   0     +3.4     --        --    --
`eco-01 <eco-01.rst>`_        top     ECO sign-off  +24.5   0     +9.9     --        0     5,907
`rel-1.1 <rel-1.1.rst>`_      both    release 1.1   +24.5   0     +9.9     --        0     5,907
`rel-1.1b <rel-1.1b.rst>`_    both    release 1.1   +24.5   0     +9.9     --        0     5,907
`spare-01 <spare-01.rst>`_    slice   spares        +41.0   0     +6.9     --        0     3,186
spare-01 (top)                top     spares        +24.4   0     +9.9     --        0     6,008
`meco-01 <meco-01.rst>`_      top     metal ECO     +14.3   0     +9.9     --        0     6,008
`rel-1.2 <rel-1.2.rst>`_      both    release 1.2   +14.3   0     +9.9     --        0     6,008
`rel-1.2b <rel-1.2b.rst>`_    both    release 1.2   +14.3   0     +9.9     --        0     6,008
============================= ======= ============= ======= ===== ======== ========= ===== ==========

Runs 01 and 02 used the first slice RTL (11,568 cells, 4,484 registers), 03 to 05 the second
(13,270 cells, 5,600 registers), and 06 the third, with its own SRAM clock gate (13,265 cells,
5,600 registers). Top-05 ran on the larger slice (110.592 x 95.31 um).

The top's rows give placed timing for top-01, which ran on a provisional stand-in of the slice,
global-route timing for top-02, on the slice's own views, and timing after the clock tree and
repair for top-03, with the overflow of its placement's global route. Top-04 to top-06 give
global-route timing after the tree and after repair there, with the overflow after that repair. Their area is
the top's own standard cells, port and repair buffers included, without the slices. Top-07 gives
the final layout's timing on extracted wires, after the ECO on the routed layout, and the overflow
of its routed stage after repair.

Top-08 gives the final layout's timing on extracted wires after its ECO, which now also removes
the hold cells that extraction shows are not needed, and the overflow of its routed stage after
repair; its area is the standard-cell area without fill that the project's target check reads.

Top-10 stopped at the register tree (116.3 ps of skew on a placement that moved the scan chain
ends ahead of repair). Top-11 and top-12 give flat timing of both levels on the final layout, and
their area and overflow are those of the flow. Top-13 gives the final layout's timing on the flow's
extracted wires, the overflow of its routed stage before rerouting, and its area without fill; its
flat timing and sign-off are in its record.

Flat-01 times both routed levels together with their extracted parasitics; its one setup miss is
a port path read against both levels' mean clock arrival. Rel-1.0 is release 1.0: both levels rebuilt from a fresh clone of its commit by ``make signoff``,
which gave the layouts of slice-06 and top-13 file for file and the same figures, and the release
runs of both levels on that build. Flat-04 times release 1.0's layouts again with each net across
a slice pin read whole. Eco-01 is release 1.1, write protect put into release 1.0's final
database by a functional ECO; its row gives the ECO stage's own timing on extracted wires and its
area without fill, and its record the sign-off of ``vrf_eco``. Rel-1.1 and rel-1.1b rebuild release
1.1 from fresh clones (487ca55, stopped at its record check; c790485, whole, with the release
runs of both tops); their rows repeat eco-01's, which they equal to the last digit. Spare-01 puts
spare clusters into release 1.0's slice and release 1.1's top (release 1.2's base), and meco-01 makes
release 1.2's table lock in metal alone on the top's spares; their rows give each stage's own
timing on extracted wires and the area without fill, and their records the sign-offs of
``vrf_slice_spare``, ``vrf_spare`` and ``vrf_meco``. Rel-1.2 rebuilds release 1.2 from a fresh
clone of 290016a on a replaced machine; its row repeats meco-01's. Rel-1.2b rebuilds it again on a replaced machine,
runs the own checks with the flat timing and clock budgets judged on their figures, and then
``make signoff`` whole from a fresh clone of cf015a1; its row repeats meco-01's. The Murphi models have their own record
(`model <model.rst>`_). The slice's whole sign-off on the layout of slice-06 passed and is
recorded in ``signoff.csv``. Its release run on the same layout (``--release``), with the top's
testbench as it stands after top-13 (the power-up phase before the first reset), read SIGNOFF
PASS with 29 checks passed; the first release run, before that phase, failed on the control
mutants (13 of 20 caught against 14).
