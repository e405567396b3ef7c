# A hold uncertainty of a nanosecond on every clock, so that flat timing must report hold misses
set_clock_uncertainty -hold 1000 [all_clocks]
