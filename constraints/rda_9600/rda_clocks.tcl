# core clock, the DDR5-9600 controller clock
create_clock -name clk -period 833 [get_ports clk]

# register port
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

# test access port
create_clock -name tck -period 20000 [get_ports tck]
