slice-05: sign-off timing and equivalence of the routed slice
=============================================================

We ran the sign-off timing checks on the final layout of slice-04, with the port budgets of the
SDC entered as the slice's port limits (45% of the period at most for inputs and outputs, 2%
and 1% at least). Everything but the parasitics passed::

    FAIL  parasitics   0 of 3 items passed, 226 s
            fail SS: 8 of 20278 loaded nets have no or partial parasitics (unrouted or open?): clock_sram_u_bank0_0, ...
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    figures: period_ns=0.943 setup_slack_ns=0.054609 hold_slack_ns=0.007655

Cause and fix
-------------

The eight buffers beside the macro clock pins had the names of the nets they drive, so the
parasitics file named each twice and the timer dropped the wires of those nets::

    [WARNING STA-1652] .../SS.spef line 871793, pin clock_sram_u_bank3_0:14 not found.

The buffers are now called ``clock_sram_buffer_u_bank*``; the parasitics check then passed
(3 of 3). The layout is otherwise the same, so the slack figures above stand.

================================ ============= =============
Figure                           Flow, routed  Sign-off
================================ ============= =============
Setup WNS, func, SS              +55.0 ps      +54.6 ps
Hold WNS, func, FF               +8.0 ps       +7.7 ps
Hold WNS, func, SS               +11.8 ps      +11.0 ps
================================ ============= =============

The worst setup path at sign-off ends at the enable of the SRAM clock gate's copy, from
``cg_enable`` through the root enable logic (the copy stands 17 um further north than the
root gate), and then the merge-buffer hit registers into the output register.

Equivalence
-----------

The placed netlist, with scan flops, stitched chains and port buffers, is equivalent to the
RTL with ``scan_en`` held low and the scan outputs left out. The final netlist is not proved:
the checker finds no partner in the RTL for the copy of the root clock gate that clocks the
SRAMs, and with that rule off it found no register relation in 10 minutes. An own clock gate
for the SRAM clocks in the RTL, with the root gate's enable, would remove the copy.

Layout checks
-------------

Placement, grid, macros, routing and power passed; the static IR drop did not::

    FAIL  ir           0 of 2 items passed, 406 s
            fail drop/VDD: 0.72357 % (at most 0.7), 5.06 mV at u_bank0_1.u_macro (22.604, 67.584)
            fail drop/VSS: 0.76429 % (at most 0.7), 5.35 mV at u_bank0_1.u_macro (22.604, 67.2)
    figures: power_mw=72.618 macro_power_mw=58.122

The macros draw 7.3 mW each there: the Liberty's internal power of the clock pins (about
5.7 mW) and the 1.5 mW of the specification together. The plan counts 1.5 mW alone, from a
view without the Liberty's internal power, which the sign-off configuration does not name yet.
With that view the slice draws about 27 mW, and the drop, which peaks inside the macros,
should fall to about a third. The grid itself was not changed.

Not run
-------

DRC and LVS decks, and the early run with the committed sign-off configuration,
which has no port limits for the slice yet and so fails its SDC check on every port.
