# TAP AND CORE
# The BIST request enters mbist_ctrl through a synchronizer. One core period bounds it.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# The BIST result is captured behind its synchronized done bit and is steady while done is set.
# One TCK period bounds the spread.
set_max_delay -ignore_clock_latency $test_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
