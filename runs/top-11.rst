top-11: the spine chains set again on extracted wires
=====================================================

Top-09's forward spine groups ran 13 to 27 ps after their slices' port registers at SS and -2 to
+2 ps at FF (flat-03). Three causes were found in the tree stage's figures:

- The slice's insertion was read from its own clock report, which drives the clock port through a
  BUFx2 and counts that cell's delay: 175.9 ps at SS from the tree stage and 172.2 ps routed,
  against 160.2 to 163.1 ps in place (flat-03). The slice now tables its insertion by the edge
  rate at its pin (``make slice-insertion``, 159.9 ps at SS and 108.3 ps at FF with a 10 ps edge),
  and the top reads it at each pin's own edge rate.
- The chains are set on global routes, and extraction reads the register tree 21 ps earlier at SS
  and 14 ps at FF, the slices' pins 3 ps and 0 ps. The chains now aim that much later
  (``extraction_lead``), and the ECO's first round sets every chain again on extracted wires.
- The east tap's third BUFx4 overshot its pair by 15 ps; each tap delay is now the one of a list
  of cells that leaves the pair nearest its target.

Top-11 ran these on top-09's placement, with the chains aimed at both corners. The ECO's first
round moved each chain from 5 to 35 ps off its target to 1 to 18 ps.

Flat timing and the clock report of the final layout:

========================================== =============== ===============
figure                                     top-09, flat-03 top-11
========================================== =============== ===============
setup WNS, SS                              -4.0 ps         +1.4 ps
hold WNS                                   +4.7 ps (FF)    +3.8 ps (FF)
forward offsets at SS                      +12.9 to +27.2  +17.6 to +32.9
forward offsets at FF                      -1.9 to +2.2    +1.0 to +21.2
skew across both levels, SS                97.9 ps         98.9 ps
latest sink, SS                            481.7 ps        483.5 ps
========================================== =============== ===============

Aimed at both corners, a chain of two cells cannot hold 15 ps at both: the 30 ps between the
forward and the return group shrinks to 14 to 21 ps at FF. The cost of a chain is its larger miss
of the two corners, so the forward groups stayed late at SS, where they were the latest sinks of
both levels and set the skew. The budget of the offsets has since been derived from the slack of
their paths (the plan, Clocking). With the taps also chosen at both corners (top-12) the forward
groups end 18.5 to 22.2 ps late at SS and the skew falls to 66.2 ps, so the chains stay aimed at
both corners. A trial with the chains aimed at SS alone, on top-12's placement, reached the ECO and
was stopped there: its first detailed route had not converged after 50 minutes (44 violations).
