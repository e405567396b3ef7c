# A clock-path slew limit far below what any tree reaches, so that the clock report must fail
set_max_transition -clock_path 5 [all_clocks]
