flat-04: each net across a slice pin read whole, on release 1.0
================================================================

Release 1.0's layouts, as its flow builds them (run rel-1.0: the final top of top-13 and the
routed slice of slice-06), were timed flat twice, once with the reading of flat-02 and once with
the new one (``make flat-timing clock-report``, same netlists, same extraction).

Cause
-----

The flat reading took the top's parasitics and then the slice's once for each instance
(``read_spef -path``). On a net that a slice drives, the open timer (OpenSTA) then kept only part
of the wire: on ``_08805_`` (``u_slice0/rsp_data[2]`` to ``u_spine0.return_data_q[2]``) it read
4.90 fF, where the top's part holds 3.60 fF and the slice's part 5.68 fF. The endpoints of the
nets that the top drives into a slice move by 0.9 ps at most, so those were read whole. The
router, which read the same two files for the clock report, carried both parts, and the two
timers stood 23.5 ps of setup and 14.3 ps of hold apart on the return paths, as top-09 had
measured.

Fix
---

The two files are now joined into one parasitics file for the flat design
(``scripts/flat_join.py``). Each top net that meets a slice pin takes the slice's net of that
port on that instance, and the two parts meet at the pin node, which both files name. The slice's
inner nodes of such a net are renamed as nodes of the top net, because the open timer grounds a
coupling capacitor only on nodes of the net that it reads. Under their own names it dropped the
slice part's coupling (0.7 fF of a 4.2 fF return net in a first version). Every other slice net
follows under its instance's name. On release 1.0 the file holds 44,308 top nets, 4,488 of them
joined at the 4,488 slice pins, and 66,316 slice nets. The join takes about a minute, and the six
sessions took 5.9 minutes at ``make -j4``, against 5.4 minutes with the two files.

The reading takes only that file, and first checks that each net across a slice pin is one
network of resistors from its pins through the pin. A file in which the resistor at one pin of
``u_slice2`` is missing stops it (case ``unjoined`` of ``make flat-selftest``)::

    ERROR: 1 of 4488 nets that cross a slice pin are not joined whole in
    build/flat/cases/vrf_unjoined.spef, such as _09828_ (u_slice2/output1111:Y not reached from
    _22437_:A)

Path across a slice pin
-----------------------

The return path into ``u_spine0.return_data_q[2]``, func SS, before and after::

    Fanout     Cap    Slew   Delay    Time   Description
         1    5.40   47.04   44.57  629.11 ^ u_slice0/output821/Y (BUFx2_ASAP7_75t_R)
                     47.96    3.79  632.90 ^ u_spine0.return_data_q[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                    618.67   slack (MET)

         1    9.78   80.89   58.19  642.73 ^ u_slice0/output821/Y (BUFx2_ASAP7_75t_R)
                     82.23    6.12  648.85 ^ u_spine0.return_data_q[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                    594.95   slack (MET)

After the fix the net reads 9.28 fF of wire, the sum of both parts, and the router times the same
path at 595.16 ps from the joined file. A forward net reads as before: ``net11006``
(``rebuffer11006`` into ``u_slice0/wr_valid``) has 14.19 fF of wire (top 9.73 fF, slice
4.46 fF), 12.02 ps of wire delay and 265.68 ps of setup slack at the clock gate of the SRAMs
in both readings.

Timing
------

=========================== ========================= =========================
figure                      before (two files)        after (joined)
=========================== ========================= =========================
func SS setup / hold WNS    +15.4 / +3.4 ps           +15.4 / +3.4 ps
func FF setup / hold WNS    +149.1 / +6.4 ps          +149.1 / +6.4 ps
shift SS setup / hold WNS   +3,412.0 / +29.2 ps       +3,411.9 / +29.2 ps
shift FF setup / hold WNS   +3,693.1 / +6.4 ps        +3,693.0 / +6.4 ps
slice to top setup, SS      +355.1 to +543.0 ps       +354.2 to +542.8 ps
slice to top hold, SS       +36.6 to +57.5 ps         +37.2 to +57.8 ps
clock budgets met           88 of 88                  88 of 88
=========================== ========================= =========================

The slice-to-top rows give the range of the four instances' worst paths. No path fails in either
reading, and no worst slack of a mode and corner moves by more than 0.1 ps, since the return
paths hold more than 350 ps of setup.

A session of this run listed every endpoint's worst slack at func SS, in both readings and in
the router. The return paths lose up to 23.7 ps of setup slack (549 of 2,050 endpoints by more
than 1 ps) and gain up to 14.6 ps of hold slack (400 of 2,051). Every other endpoint moves by
1.2 ps or less, the most on the slices' scan outputs. The open timer and the router now agree on
the return paths to 0.3 ps, against 23.5 ps before.

Clock
-----

The clock arrivals are unchanged: insertion from each slice's clock pin 161.1 to 163.2 ps at SS,
SRAM clock pins 29.5 ps ahead of the registers, skew across both levels 65.9 ps at SS and 48.4 ps
at FF, latest sink 450.0 ps from the clock port. Only the offset windows move, by the slack of
the paths that bound them, and most on the return side (u_slice0 at SS: -537.1 to +37.2 ps
before, -533.2 to +37.6 ps after).

Another top layout
------------------

``FLAT_TOP_DIR`` names the top's layout (``build/vrf`` by default), and a run on another layout
works in a folder of its own (``build/vrf_eco`` gives ``build/flat_eco``). A copy of release
1.0's final ``vrf.def`` and ``vrf.v`` in ``build/vrf_standin`` gave the same figures in
``build/flat_standin``.

Not checked here: coupling between the top's wires over a slice and the slice's own wires, a
second RC corner (the kit has one set of rules), and whether this build is top-13's layout file
for file (its flat figures are those of top-13's record).
