# A case of the flat run's self-test: the design's constraints with 200 ps more hold uncertainty
# than they give, so the flat hold slack (a few ps) turns negative.
source constraints/vrf.sdc
set_clock_uncertainty -hold 210 [get_clocks clk]
