# laypnr's own steps on the routed layout for the area derivative, sourced by flow/route.tcl and
# flow/repair_shift.tcl, which set hold_margin and drc_report: as routed_repair.tcl, with a hold repair
# that pads no end already meeting the margin
check_wiring
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -output_drc $drc_report] -hold_args [list -hold_missed_only]
