top-06: slice views of the third slice RTL, and the register tree delayed with SLVT cells
=========================================================================================

The slice's views were rebuilt once more (same outline, 110.592 x 95.31 um; register insertion
175.9 ps at SS and 115.5 ps at FF). The top was rebuilt on them from synthesis: placed WNS +43.5
ps, and the placement's global route left 63 tracks over on 60 edges (+31.6 ps).

Clock groups at the fast corner
-------------------------------

On these views the flow of top-05 left every spine group early at FF against the slices' port
registers (forward -2 to -10 ps, return -21 to -29 ps), with windows of 54.7 to 58.7 ps at SS.
The slice keeps 0.66 of its insertion at FF, while the top's register tree and the RVT delay cells
at its root and at the slices' taps keep under half. The root delays are now SLVT (BUFx4, which
keeps more of its delay at FF) and at least four, and the taps wait for them with RVT delays. The
spine groups then keep more of the common delay at FF than the slices' pins do.

========= ======= ========= ======== ========= ======== ======== ========= ========= ========
Slice     Corner  Forward   Forward  Return    Return   Window   Forward   Return    Window
                  offset    spread   offset    spread   (ps)     offset    offset    (ps),
                                                                 before    before    before
========= ======= ========= ======== ========= ======== ======== ========= ========= ========
0         SS      +16.1     15.7     -24.5     8.2      52.7     +24.4     -16.4     56.9
1         SS      +23.1     22.7     -17.0     11.9     56.4     +36.7     -5.5      58.7
2         SS      +26.4     7.3      -16.5     8.8      51.6     +33.2     -10.3     54.7
3         SS      +25.5     18.8     -15.1     10.8     56.9     +38.2     -4.5      57.4
0         FF      +2.0      8.6      -14.3     9.8      25.8     -5.1      -24.4     29.4
1         FF      +5.4      14.9     -16.1     12.6     35.6     -7.2      -24.7     31.2
2         FF      +5.3      7.8      -13.0     9.5      26.2     -2.0      -21.3     27.5
3         FF      +3.5      12.3     -18.2     11.3     31.5     -9.7      -28.9     35.0
========= ======= ========= ======== ========= ======== ======== ========= ========= ========

The return groups now sit at -13 to -18 ps at FF. The windows at SS still exceed 50 ps by 1.6 to
6.9 ps, from forward groups 16 to 26 ps late with spreads up to 22.7 ps: the read gate's 32
registers and the three free registers do not reach the write gate's arrival at both corners with
two cells each.

Timing and route
----------------

======================================= ========= ========= ========= ========= =============== ===========
Stage                                   Setup WNS Setup TNS Hold WNS  Hold WNS  Hold cells      Overflow
                                        SS (ps)   SS (ps)   SS (ps)   FF (ps)   (share of area) (tracks,
                                                                                                edges)
======================================= ========= ========= ========= ========= =============== ===========
Placed (placement estimates)            +43.5     0         --        --        --              63, 60
Tree, repaired on global routes         -27.9     -50.8     +12.5     +5.2      7,063 (7.8%)    405, 383
Routed stage, global route              -31.6     -62.7     +2.7      -12.9     7,063 (7.8%)    156, 151
Routed stage, after repair              -32.1     -51.0     +16.9     +7.4      10,991 (11.2%)  185, 176
======================================= ========= ========= ========= ========= =============== ===========

The setup misses are wb_valid into the enables of the column gates of the write data (-32.1, -16.9
and -2.0 ps). The overflow sits as before at x = 52 to 55 um, between the crossing strip and the
west pair's stage regions, and at the column's corners beside the slices. The routed stage stopped
at its overflow check, so detailed routing, fill, the GDS and the top's sign-off did not run.
