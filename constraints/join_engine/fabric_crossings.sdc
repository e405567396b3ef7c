# FABRIC AND CORE
# cfg_sync passes requests and acknowledges through two-flop synchronizers and holds the transfer and snapshot
# data while they cross. One period of the receiving clock bounds the spread between data and request.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $fabric_period -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
