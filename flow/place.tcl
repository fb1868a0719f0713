source [file dirname [info script]]/load.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQNx* DFFLQNx* DFFHQx4* DFFLQx4*}
set_routing_layers -signal M2-M7

if {$::env(PLACE_STEP) eq "global"} {
  source [file dirname [info script]]/landing.tcl
  # The target density is release 1.0's fixed 0.60, or, where PLACE_DENSITY_MARGIN is given, the uniform
  # density of the free rows (cells over the rows' area less the fixed cells in them) plus that margin.
  set density 0.60
  if {[info exists ::env(PLACE_DENSITY_MARGIN)]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set rows [expr {$rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    set fixed 0.0
    set movable 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
        set fixed [expr {$fixed + $area}]
      } else {
        set movable [expr {$movable + $area}]
      }
    }
    set uniform [expr {$movable / ($rows - $fixed)}]
    set density [expr {$uniform + $::env(PLACE_DENSITY_MARGIN)}]
    puts [format "place: %.1f um2 of cells over %.1f um2 of free rows (%.1f um2 of rows, %.1f um2 fixed), uniform %.4f, target %.4f" \
      $movable [expr {$rows - $fixed}] $rows $fixed $uniform $density]
  }
  global_placement -timing_driven -routability_driven -density $density
} else {
  source [file dirname [info script]]/port_buffers.tcl
  estimate_parasitics -placement
  repair_design
  detailed_placement
  # Where IMPROVE_MAX_DISPLACEMENT is given (the area derivative, in row heights), the annealing moves no
  # cell farther, so that registers stay near the spare clusters placed before it.
  if {[info exists ::env(IMPROVE_MAX_DISPLACEMENT)]} {
    improve_placement -max_displacement $::env(IMPROVE_MAX_DISPLACEMENT)
  } else {
    improve_placement
  }
  check_placement
}

write_def $::env(OUT_DEF)
