set rda_grade [file dirname [file normalize [info script]]]
set rda_constraints [file dirname $rda_grade]

source $rda_grade/rda_clocks.tcl
source $rda_constraints/rda_margins.tcl

# test logic off, macros on their bist legs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
source $rda_constraints/rda_bist.tcl
bist_select 1

source $rda_constraints/rda_loads.tcl
source $rda_constraints/rda_ports.tcl
source $rda_grade/rda_crossings.tcl
source $rda_grade/rda_resets.tcl
