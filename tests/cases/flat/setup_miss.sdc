# A case of the flat run's self-test: the design's constraints with 200 ps more setup uncertainty
# than they give, so the flat setup slack (some 15 ps) turns negative.
source constraints/vrf.sdc
set_clock_uncertainty -setup 230 [get_clocks clk]
