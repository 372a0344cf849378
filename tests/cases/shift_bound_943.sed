# One crossing bound of the shift constraints left at the 1.06 GHz period
0,/^set_max_delay \$clk_period -ignore_clock_latency -from \[get_clocks pclk\]/s//set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk]/
