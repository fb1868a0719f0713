# the first iterations of detailed routing on a globally routed layout, with the markers written after
# each, to read where the router starts from; the layout itself is not written
source [file dirname [info script]]/load.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/drc.rpt -drc_report_iter_step 1 -droute_end_iter 1 -verbose 1
