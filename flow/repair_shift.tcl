source [file dirname [info script]]/load.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQNx* DFFLQNx* DFFHQx4* DFFLQx4*}
unset_dont_use {HB*xp67_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Hold in shift, with the three clocks in step and scan enable held high, at both corners. The
# functional repair before it cannot see these paths, since the crossings between the clocks carry no
# hold check there and the scan inputs are held low. The constraints are read again on the wires, so
# that port budgets count from the register nearest the mean arrival.
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
    read_sdc $::env(SDC_FILE)
    repair_hold $::env(HOLD_MARGIN)
    detailed_placement
    check_placement
  }
  global_route {
    global_route
    estimate_parasitics -global_routing
    read_sdc $::env(SDC_FILE)
    repair_hold $::env(HOLD_MARGIN)
    detailed_placement
    check_placement
  }
  extracted {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    read_sdc $::env(SDC_FILE)
    set hold_margin $::env(HOLD_MARGIN)
    set drc_report $::env(REPORTS_DIR)/route_drc_shift.rpt
    source $::env(ROUTED_REPAIR_TCL)
  }
}

write_def $::env(OUT_DEF)
