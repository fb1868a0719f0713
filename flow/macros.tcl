set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro row, subchannel 0 to the west, each macro over the DFI pins of its own lanes
set macro_master fakeregfile_128x64
set macro_x0 31.04
set macro_pitch 14.4
# the row may sit lower in a smaller outline, since it lies east of the keep-out
set macro_y [expr {[info exists ::env(MACRO_ROW_Y)] ? $::env(MACRO_ROW_Y) : 25.92}]
set macro_orient MX

# subchannel from u_sub<s>, index from the one other number in the name (5s+j also accepted)
proc macro_slot {name} {
  if {![regexp {u_sub([01])(.*)$} $name -> sub rest]} {
    error "macro $name: no subchannel u_sub0 or u_sub1 in its name"
  }
  set numbers [lsort -unique -integer [regexp -all -inline {\d+} $rest]]
  if {[llength $numbers] != 1} {
    error "macro $name: cannot tell its index from the numbers {$numbers}"
  }
  set index [lindex $numbers 0]
  if {$index >= 5} {
    set index [expr {$index - 5 * $sub}]
  }
  if {$index < 0 || $index > 4} {
    error "macro $name: index out of 0..4"
  }
  return [expr {5 * $sub + $index}]
}

set core [$block getCoreArea]
set macro_width [expr {double([[[ord::get_db] findMaster $macro_master] getWidth]) / $dbu}]
set row_end [expr {$macro_x0 + 9 * $macro_pitch + $macro_width}]
if {$row_end > double([$core xMax]) / $dbu} {
  error [format "the macro row ends at %.2f um, beyond the core's east edge at %.2f um" $row_end [expr {double([$core xMax]) / $dbu}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  set slot [macro_slot $name]
  if {[dict exists $placed $slot]} {
    error "macros [dict get $placed $slot] and $name both map to position $slot"
  }
  dict set placed $slot $name
  set x [expr {$macro_x0 + $slot * $macro_pitch}]
  place_macro -macro_name $name -location [list $x $macro_y] -orientation $macro_orient
  $inst setPlacementStatus FIRM
}
if {[dict size $placed] != 10} {
  error "expected 10 $macro_master macros, found [dict size $placed]"
}
