source [file dirname [info script]]/load.tcl

set reports $::env(REPORTS_DIR)
file mkdir $reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQNx* DFFLQNx* DFFHQx4* DFFLQx4*}
unset_dont_use {HB*xp67_ASAP7*}

# signals stay below M8 and M9, which carry the bump mesh; clock trunks keep to the upper layers
set_routing_layers -signal M2-M7 -clock M4-M7

switch $::env(ROUTE_STEP) {
  global {
    global_route -congestion_report_file $reports/congestion.rpt -verbose
    estimate_parasitics -global_routing
    read_sdc $::env(SDC_FILE)
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    repair_timing -setup -setup_margin 5
    repair_hold 5
    detailed_placement
    check_placement
    global_route -congestion_report_file $reports/congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1

    # detailed routing follows only a route without overflow, which global_route ensures, and setup
    # within 2% of the shortest period
    set shortest [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
      if {[get_property $path slack] < -0.02 * $shortest} {
        error "global route: setup misses by [get_property $path slack] ps at [get_full_name [get_property $path endpoint]]"
      }
    }
  }
  detail {
    global_route -congestion_report_file $reports/congestion_route.rpt
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    read_sdc $::env(SDC_FILE)

    # repair on the extracted wires, by the router's own step that the make include names, at a hold
    # margin of 2 ps (the releases) or the one that ROUTED_HOLD_MARGIN gives
    set hold_margin [expr {[info exists ::env(ROUTED_HOLD_MARGIN)] ? $::env(ROUTED_HOLD_MARGIN) : 2}]
    set drc_report $reports/route_drc.rpt
    source $::env(ROUTED_REPAIR_TCL)
  }
  final {
    # every row is filled and the taps stay
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
    check_placement
    # the netlist leaves out the cells that have no logic
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $::env(OUT_NETLIST)
  }
}

write_def $::env(OUT_DEF)
