set_clock_uncertainty -hold 600 [all_clocks]
