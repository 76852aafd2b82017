# A setup uncertainty of most of the core period, so that every bank's read path misses
set_clock_uncertainty -setup 1000 [get_clocks core_clk]
