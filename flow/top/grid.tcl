# The top's power grid, for pdngen: built by flow/top/pdn.tcl, and again with its rail-end feeds
# by flow/top/place.tcl.

# TOP GRID
# Rails on M1 and M2, and M5 and M6 straps, feed the spine and the column. The M7 straps run over
# the slices as well and reach their M6 supply pins. M8 and M9 form the mesh that the chip's
# bumps feed. Via pitches on M6 to M7 and M8 to M9 follow the kit's cut spacing rules, which
# the default via arrays break.
# In top-07 the M5 and M6 straps stood 10.8 um apart, and the column beside slice 1's corner
# dropped 2.7% (VDD) and 2.9% (VSS): each 0.12 um M5 strap (3.9 ohm/um) carried 0.7 mA for up to
# 5.4 um from its M6 crossing, and each M2 rail reached a via stack only every 10.8 um. M5 straps
# 5.4 um apart halve both the current of each and the rail between stacks. M6 stays at 10.8 um: it
# is one of the spine's three horizontal layers, and at 5.4 um the routed stage's global route went
# over its reserve on 183 edges, against 73 at 10.8 um (run top-08, on placements that differ).
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
# The chip's bumps feed M9 at single points 50 um apart for each rail, so the mesh spreads every
# bump's current over 50 x 50 um. With 1.6 um straps that spreading alone took about 0.8% of the
# supply across the die in the placement-stage estimate (run top-08). The layers carry no signals,
# so the straps stand twice as dense, at 5.4 um, which halves it; 2 um is the widest strap the
# layers take.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
# The via stacks from the rails to M5 sit on the M3 and M4 tracks, as in the slice. Placed on the
# rail's own line in top-07, their M4 landing pads fell between M4 tracks: the layout's rule deck
# marked M4 width, spacing and landing rules at every stack of the windows it read, and one pad
# touched a pin's wire at the west edge, which the layout check read as a short of VDD and VSS.
add_pdn_connect -grid top -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# Each slice's M6 supply pins join the top's M7 straps that cross it.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells vrf_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
