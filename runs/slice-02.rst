slice-02: SRAM clock branch and hold repair
===========================================

The plan clocks the 16 SRAM clock pins 25 ps ahead of the registers, to ease the macro's
50 ps hold at its inputs. The tree builder balances everything it sees, so the pins are
taken off the root-gated clock before the tree is built and hung on a branch of their own
afterwards. Each macro clock pin loads 25 fF, and the pins stand at the macros' far ends.

Tries
-----

========================================= ============= ============= ============
Branch                                    Lead, slow    Lead, fast    Hold buffers
========================================= ============= ============= ============
trunk and one buffer a bank (100 fF)      -49.1         -23.1         3,036
trunk and one buffer a macro (50 fF)      -0.3          -11.5         3,030
buffer a macro on the root gate's output  43.2          13.2          2,444
copy of the root gate, buffers at bottom  23.4          2.8           2,534
copy of the root gate, buffers at pins    28.5          9.8           2,320
same, delay cells for hold repair         28.5          9.8           1,468
========================================= ============= ============= ============

A second stage of buffers makes the branch as deep as the register tree, so a trunk can not
lead it. Buffers on the root gate's output led well, but the long wire they add to that net
spread the registers to 31 ps. A copy of the root gate, with the same clock, enable and test
enable, keeps the register tree as it was. Buffers beside the pins keep the 25 fF loads off
the long wire; placed at the macros' south ends, the 33 um wire to the pins cost 47 ps at
the fast corner and left almost no lead there.

The macro inputs still missed hold at the fast corner before repair::

    cts: hold misses before repair at fast: wdata_in 497 SI 3 D 32 waddr_in 47 wmask_in 1 wen_in 2

Hold repair with the kit's delay cells, which the placement's cell list otherwise bars,
took 1,468 cells in place of 2,320 buffers, 6.0% of cell area.
