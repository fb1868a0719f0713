source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[ord::get_db] findLib asap7sc7p5t_28_L_1x_220121a] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# cell area counts each flop at the size of its scan twin, swapped in at the next stage
source [file dirname [info script]]/scan_map.tcl
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core rows for the starting utilization in a 2:1 die that the core fills, keep-out included: the largest
# core at or above the utilization given (rows rounded down, the area derivative), or a given row count.
# The release keeps the 359 rows that 54% of its first revision's cells gave, since its outline is frozen
# with the RTL.
set utilization [expr {[info exists ::env(FLOORPLAN_UTILIZATION)] ? $::env(FLOORPLAN_UTILIZATION) : 0.54}]
set rounding [expr {[info exists ::env(FLOORPLAN_ROWS)] ? $::env(FLOORPLAN_ROWS) : "nearest"}]
set core_space 0.0
set target [expr {($cell_area + $macro_area) / $utilization}]
set a [expr {2.0 * $row_height * $row_height}]
set b [expr {2.0 * $core_space * $row_height}]
set exact [expr {(-$b + sqrt($b * $b + 4.0 * $a * $target)) / (2.0 * $a)}]
if {[string is integer -strict $rounding]} {
  set rows $rounding
} else {
  switch $rounding {
    nearest {set rows [expr {round($exact)}]}
    down {set rows [expr {int(floor($exact))}]}
    default {error "floorplan: FLOORPLAN_ROWS is $rounding, not nearest, down or a row count"}
  }
}
set sites [expr {round((2.0 * $rows * $row_height + 2.0 * $core_space) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_space}]
set die_height [expr {$core_height + 2 * $core_space}]
puts [format "floorplan: cells %.1f um2 with scan flops, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr {$core_space + $core_width}] [expr {$core_space + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# keep-out for the monitor at the south-west corner
set keepout 25.0
create_blockage -region [list 0 0 $keepout $keepout]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    0 0 [expr {round($keepout * $dbu)}] [expr {round($keepout * $dbu)}]
}

# rows are cut back to the keep-out here, because tapcell cuts them only around macros
set keepout_dbu [expr {round($keepout * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $keepout_dbu || [$box yMin] >= $keepout_dbu} {
    continue
  }
  set row_site [$row getSite]
  set step [$row getSpacing]
  set skip [expr {($keepout_dbu - [$box xMin] + $step - 1) / $step}]
  set origin [$row getOrigin]
  set name [$row getName]
  set orient [$row getOrient]
  set count [expr {[$row getSiteCount] - $skip}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [expr {[lindex $origin 0] + $skip * $step}] [lindex $origin 1] \
    $orient HORIZONTAL $count $step
}

source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/pins.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

write_def $::env(OUT_DEF)
