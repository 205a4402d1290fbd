# Every core_clk capture loses 3 ns, as with a 5.316 ns period. The uncertainty is raised
# instead of the clock being defined anew, which would drop the exceptions that name it.
set_clock_uncertainty -setup 3.25 [get_clocks core_clk]
