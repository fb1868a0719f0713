source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQNx* DFFLQNx* DFFHQx4* DFFLQx4*}
# the delay cells serve hold repair
unset_dont_use {HB*xp67_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# The tree and its repair run in two sessions, so that the chains can be stitched again between them
# in the order of the tree's leaves.
switch $::env(CTS_STEP) {
  tree {
    # The macros' clock pins leave the tree builder, which would give them a tree of their own clocked
    # well ahead of their flops, and join the register tree once it stands.
    set macro_clocks {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        dict set macro_clocks $iterm [$iterm getNet]
        $iterm disconnect
      }
    }

    clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
      -root_buf BUFx12_ASAP7_75t_L -max_skew 40 -max_slew 40 -distance_between_buffers 40

    # Each macro clock pin gets a buffer of its own beside it, fed from the net of the register tree within
    # reach whose arrival, with the buffer's own delay, comes nearest to the registers' mean. The macros then
    # arrive with their flops, and no leaf of the tree carries their load.
    estimate_parasitics -placement
    set ::clock_tree_built 1
    set buffer_delay 20.0
    set feeds {}
    dict for {iterm root} $macro_clocks {
      if {[dict exists $feeds $root]} {
        continue
      }
      set nets {}
      set queue [list $root]
      while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
            lappend queue [[[$load getInst] findITerm Y] getNet]
          }
        }
      }
      dict set feeds $root $nets
    }
    dict for {iterm root} $macro_clocks {
      # the macros' clock pins sit on the net of the clock port itself
      set target [mean_clock_arrival [get_name [get_clocks [$root getName]]] SS]
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set best ""
      foreach net [dict get $feeds $root] {
        set driver ""
        foreach term [$net getITerms] {
          if {[$term isOutputSignal]} {
            set driver $term
          }
        }
        if {$driver eq ""} {
          continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
        if {$distance > 40.0} {
          continue
        }
        set arrival [get_property [get_pins "[string map {\\ ""} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"] arrival_max_rise]
        set miss [expr {abs($arrival + $buffer_delay - $target) + 0.1 * $distance}]
        if {$best eq "" || $miss < $best_miss} {
          set best $net
          set best_miss $miss
          set best_arrival $arrival
        }
      }
      set macro [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] [$macro getName]_${pin}_buffer]
      $buffer setLocation [expr {[$pin_box xMin] - 2 * $dbu}] $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $best
      set macro_net [odb::dbNet_create $block [$macro getName]_$pin]
      $macro_net setSigType CLOCK
      [$buffer findITerm Y] connect $macro_net
      $iterm connect $macro_net
      puts [format "cts: %s/%s fed from %s at %.1f ps, registers' mean %.1f ps" [$macro getName] $pin [$best getName] $best_arrival $target]
    }
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
    detailed_placement

    # the constraints are read again once the tree and its wires stand, so that port budgets count from
    # the register nearest the mean arrival
    estimate_parasitics -placement
    read_sdc $::env(SDC_FILE)
    report_clock_skew -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    # The tree is priced on M5, but its leaves route on M2 and M3, which read about 15 ps slower once
    # extracted. A clock net whose slowest pin is over 40 ps at the slow corner on these wires gets the next
    # stronger driver, so that every pin of the trees stays under 60 ps on the routed layout.
    set stronger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    for {set pass 0} {$pass < 2} {incr pass} {
      set upsized 0
      foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
          continue
        }
        set slowest 0.0
        set driver ""
        foreach iterm [$net getITerms] {
          set pin [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          } else {
            set slowest [expr {max($slowest, [get_property $pin slew_max])}]
          }
        }
        if {$slowest > 40.0 && $driver ne "" && [dict exists $stronger [[$driver getMaster] getName]]} {
          replace_cell [get_cells [string map {\\ ""} [$driver getName]]] [dict get $stronger [[$driver getMaster] getName]]
          incr upsized
        }
      }
      puts "cts: $upsized clock drivers made stronger"
      estimate_parasitics -placement
    }
    detailed_placement
  }
  repair {
    estimate_parasitics -placement
    read_sdc $::env(SDC_FILE)
    report_clock_skew -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    repair_timing -setup -setup_margin 10
    repair_hold 5
    detailed_placement
    check_placement
    estimate_parasitics -placement
    report_clock_skew -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
  }
}

write_def $::env(OUT_DEF)
