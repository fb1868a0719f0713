set rda_grade [file dirname [file normalize [info script]]]
set rda_constraints [file dirname $rda_grade]

# The tester drives clk, reg_clk and tck from one clock in shift. The three share their edges, so every
# path between them is timed as synchronous.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name tck -period 10000 [get_ports tck]

# the clock path slew limit of the other modes
set_max_transition -clock_path 60 [get_clocks {clk reg_clk tck}]

source $rda_constraints/rda_margins.tcl

# test mode and scan enable on, so the chains shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $rda_constraints/rda_loads.tcl
source /opt/signoff/sdc.tcl

# core ports and test ports
set core [at_mean_arrival clk]
set inputs [get_ports {dfi0_* dfi1_* cmd_* ret0_ready ret1_ready test_mode scan_en scan_in*} -filter "direction == input"]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports {cmd_ready ret0_* ret1_* scan_out*} -filter "direction == output"]
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs

# register port
set register [at_mean_arrival reg_clk]
set request [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register -max 4000 $request
set_input_delay {*}$register -min 0 $request
set answer [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -max 4000 $answer
set_output_delay {*}$register -min 0 $answer

# test access port, with tdo launched on the falling edge of tck
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 4000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 4000 [get_ports {tdo tdo_en}]
set_output_delay {*}$tap -min 0 [get_ports {tdo tdo_en}]

# Scan enable selects SI on every scan flop in shift, so the data pins that take another clock's data
# capture nothing. Case analysis on scan enable cannot show that, because the scan flops' D pins carry
# an unconditional setup and hold arc beside the two that hold only while SE is low, and only those two
# go off. The hold checks from the other clock are therefore left out at these pins alone. Setup stays
# timed, which keeps every crossing bounded. The scan shift simulation covers it, since these flops are
# on the chains and shift a pseudo-random stream with scan_en high.

# register port request, address and write data into the core
set_false_path -hold -from [get_clocks reg_clk] \
  -to [get_pins {u_reg_port.u_req_sync.meta_q*/D u_regfile.write_q*/D u_regfile.addr_q*/D u_regfile.wdata_q*/D}]

# core acknowledge and read data back to the register port
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_reg_port.u_ack_sync.meta_q*/D u_reg_port.rdata_q*/D}]

# bist start bit from the tap into the core
set_false_path -hold -from [get_clocks tck] -to [get_pins u_mbist.u_start_sync.meta_q*/D]

# bist status bits from the core into the tap
set_false_path -hold -from [get_clocks clk] -to [get_pins u_tap.u_status_sync.meta_q*/D]

source $rda_grade/rda_resets.tcl
