source [file dirname [info script]]/load.tcl

set reports $::env(REPORTS_DIR)
file mkdir $reports
set margin $::env(SETUP_MARGIN)
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQNx* DFFLQNx* DFFHQx4* DFFLQx4*}

# port buffers, found by their nets rather than their names: every buffer on the net of a port
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      incr kept
    }
  }
}
puts "vt swap: $kept port buffers kept"

# Hold cells share a footprint with the buffers, and the repair would take one for the other, so they
# are kept as they are.
set hold_cells [get_cells -quiet -filter "ref_name =~ HB*" *]
set_dont_touch $hold_cells
puts "vt swap: [llength $hold_cells] hold cells kept"

set spef $reports/routed.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
read_sdc $::env(SDC_FILE)

proc worst {side corner} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

proc masters {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $states
}

set before [masters]
foreach {side corner} {max SS min FF} {
  puts [format "vt swap: before, worst %s at %s %+.1f ps at %s" $side $corner {*}[worst $side $corner]]
}

# Only threshold swaps are allowed: a cell keeps its footprint and its place, so no wire of the routed
# layout changes.
repair_timing -setup -setup_margin $margin -sequence vt_swap -match_cell_footprint -skip_cell_moves -skip_last_gasp

# The repair takes no clock cell, so a clock gate that drives a pin over the tree's slew limit, or
# whose own output is over it, takes the faster threshold here.
with_output_to_variable text {report_check_types -violators -max_slew}
set over {}
foreach {line pin} [regexp -all -inline -line {^(\S+)[ \t].*VIOLATED} $text] {
  dict set over $pin 1
}
set gates {}
foreach cell [get_cells -filter "ref_name =~ ICG*_ASAP7_75t_L" *] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set pins [concat $output [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
  foreach pin $pins {
    if {[dict exists $over [get_full_name $pin]]} {
      dict set gates [get_full_name $cell] [list $cell [get_property $cell ref_name]]
    }
  }
}
dict for {name gate} $gates {
  lassign $gate cell master
  replace_cell $cell [regsub {_L$} $master {_SL}]
}
puts "vt swap: [dict size $gates] clock gates over the clock slew limit made faster"

set after [masters]
set swapped {}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    error "vt swap: new cell $name"
  }
  set old [dict get $before $name]
  if {$old eq $state} {
    continue
  }
  set old_master [lindex $old 0]
  set new_master [lindex $state 0]
  if {[lrange $old 1 end] ne [lrange $state 1 end] || [regsub {_ASAP7_75t_S?L$} $old_master {}] ne [regsub {_ASAP7_75t_S?L$} $new_master {}]} {
    error "vt swap: $name changed from $old to $state, which is more than a threshold swap"
  }
  lappend swapped [list $name $old_master $new_master]
}
if {[dict size $after] != [dict size $before]} {
  error "vt swap: [expr {[dict size $before] - [dict size $after]}] cells removed"
}

set file [open $reports/vt_swap.changes w]
foreach change $swapped {
  puts $file [join $change " "]
}
close $file
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER)} $name] || [[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
puts [format "vt swap: %d cells swapped; SLVT %d of %d standard cells (%.2f%%)" [llength $swapped] $slvt $cells \
  [expr {100.0 * $slvt / $cells}]]
foreach {side corner} {max SS min FF} {
  puts [format "vt swap: after, worst %s at %s %+.1f ps at %s" $side $corner {*}[worst $side $corner]]
}
file delete $spef
write_def $::env(OUT_DEF)
