# CLOCK-PIN SKEW
# The chip top may leave up to 30 ps of skew either way between the clk and lite_clk pins. The
# transfers between the two domains therefore keep 30 ps of hold slack beyond the 10 ps that every
# path keeps. An inter-clock uncertainty takes the place of each clock's own for these paths.
set_clock_uncertainty -hold 40 -from [get_clocks clk] -to [get_clocks lite_clk]
set_clock_uncertainty -hold 40 -from [get_clocks lite_clk] -to [get_clocks clk]
