# core clock, the DDR5-9600 controller clock
create_clock -name clk -period 833 [get_ports clk]

# register port
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

# test access port
create_clock -name tck -period 20000 [get_ports tck]

# The kit's clock pin slew limit of 60 ps is held on the whole of each tree, buffers and gates too, at
# every corner, so that the slow corner keeps the same edges as the typical one.
set_max_transition -clock_path 60 [get_clocks {clk reg_clk tck}]
