slice-01: first placement with scan flops
=========================================

The first placed slice read 227.8 ps of setup slack at the slow corner, with only
clock-gate enables on the worst paths. The timer listed every register as unclocked::

    Warning: There are 4484 unclocked register/latch pins.
      bank_layout_stage_q$_DFF_P_/CLK

Cause
-----

The scan swap copies each flop's connections onto its scan twin. It copied only pins of
signal type, and the clock pins of the kit's flops are of clock type, so every scan flop
was left without a clock. Nothing failed, since an open clock pin is legal.

Fix
---

The swap now copies every pin but the supplies, and stops on a scan flop whose clock or data
pin is left open.

========================= ============ ===========
Figure                    Before       After
========================= ============ ===========
Unclocked registers       4,484        0
Setup WNS, slow, placed   +227.8 (ICG) +49.8
Setup TNS                 0            0
========================= ============ ===========

The worst path after the fix runs from a merge-buffer hit register through the merge select
and the read transpose into the output register (14 cells, 827 ps of 943).
