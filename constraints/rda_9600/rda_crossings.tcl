# Every path between two of the three asynchronous clocks ends on a synchronizer or carries data held stable
# by a synchronized handshake. Each is bounded to one core period and has no hold check.

# register port request, address and write data into the core
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# core acknowledge and read data back to the register port
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# bist start bit from the tap into the core
set_max_delay 833 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# bist status bits from the core into the tap
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
