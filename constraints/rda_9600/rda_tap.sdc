set rda_grade [file dirname [file normalize [info script]]]
set rda_constraints [file dirname $rda_grade]

source $rda_grade/rda_clocks.tcl
source $rda_constraints/rda_margins.tcl

# the tap starts and reads the bist, so both legs of every bist multiplexer are timed
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $rda_constraints/rda_loads.tcl
source $rda_constraints/rda_ports.tcl
source $rda_grade/rda_crossings.tcl
source $rda_grade/rda_resets.tcl
