source [file dirname [info script]]/load.tcl

set reports $::env(REPORTS_DIR)
file mkdir $reports
set label $::env(ECO_LABEL)
set check_only [expr {[info exists ::env(ECO_CHECK)] && $::env(ECO_CHECK)}]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQNx* DFFLQNx* DFFHQx4* DFFLQx4*}
unset_dont_use {HB*xp67_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7

# The extraction reaches the timer through a SPEF. The constraints are read again on the new wires, so
# that the port budgets count from the register nearest the mean arrival.
proc extract_routes {} {
  set spef $::reports/$::label.spef
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
  read_sdc $::env(SDC_FILE)
}

# worst slack of each corner and check, the ends that miss, and the pins over a limit; a lockup latch
# that opens before its data arrives borrows the time and reads as a slack of 0, so it is left out of
# the worst slack
proc measure {} {
  set figures {}
  foreach corner $::corners {
    foreach side {max min} {
      set worst ""
      set at ""
      foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
        if {$slack >= 0.0 && [llength $cell] && [string match DLL* [get_property $cell ref_name]]} {
          continue
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set at [get_full_name [get_property $path endpoint]]
        }
      }
      set ends {}
      foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 -group_path_count 100000 \
                      -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$slack < 0.0} {
          lappend ends [list [get_full_name [get_property $path endpoint]] $slack]
        }
      }
      dict set figures $corner $side worst $worst
      dict set figures $corner $side at $at
      dict set figures $corner $side ends [lsort -real -index 1 $ends]
    }
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures cap [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  dict set figures antenna [check_antennas]
  return $figures
}

proc describe {figures} {
  set parts {}
  foreach side {max min} check {setup hold} {
    lappend parts "$check [join [lmap corner $::corners {format {%+.1f ps (%s)} [dict get $figures $corner $side worst] $corner}] {, }]"
  }
  foreach kind {slew cap fanout antenna} {
    lappend parts "[dict get $figures $kind] $kind"
  }
  join $parts {, }
}

# what is left to fix, each named by its worst end or first pin
proc misses {figures} {
  set left {}
  foreach corner $::corners {
    foreach side {max min} check {setup hold} {
      set ends [dict get $figures $corner $side ends]
      if {[llength $ends]} {
        lassign [lindex $ends 0] pin slack
        lappend left [format "%s at %s: %d ends, worst %.1f ps at %s" $check $corner [llength $ends] $slack $pin]
      }
    }
  }
  set kinds {slew max_slew cap max_capacitance fanout max_fanout}
  foreach {kind option} $kinds {
    if {[dict get $figures $kind]} {
      with_output_to_variable text {report_check_types -violators -$option}
      regexp -line {^(\S+)[ \t].*VIOLATED} $text -> first
      lappend left "$kind: [dict get $figures $kind] pins, such as $first"
    }
  }
  if {[dict get $figures antenna]} {
    lappend left "antenna: [dict get $figures antenna] nets"
  }
  return $left
}

proc tell_worst {figures} {
  foreach side {max min} check {setup hold} {
    foreach corner $::corners {
      puts [format "eco %s: worst %s at %s %+.1f ps at %s" $::label $check $corner [dict get $figures $corner $side worst] \
        [dict get $figures $corner $side at]]
    }
  }
}

proc worst {figures side} {
  tcl::mathfunc::min {*}[lmap corner $::corners {dict get $figures $corner $side worst}]
}

# master, origin and orientation of every cell
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $states
}

# the pins of every routed signal net, each with the state of its cell
proc net_pins {cells} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set ends [lmap iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      list $name [[$iterm getMTerm] getName] [dict get $cells $name]
    }]
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}

# The figures of each session go to a file of their own, and eco.txt joins those there are into one
# line, in the order the sessions ran.
proc record {label status before after changes left} {
  set figures [list label $label status $status changes $changes left $left]
  foreach name {before after} {
    set values [set $name]
    dict set figures $name [dict create setup [worst $values max] hold [worst $values min] \
      {*}[concat {*}[lmap kind {slew cap fanout antenna} {list $kind [dict get $values $kind]}]]]
  }
  set file [open $::reports/$label.fig w]
  puts $file $figures
  close $file
  set sessions {}
  foreach name [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} [lsort [glob -directory $::reports *.fig]]] {
    set file [open $name]
    lappend sessions [read $file]
    close $file
  }
  set kinds {slew cap fanout antenna}
  set clean [lmap session $sessions {expr {[dict get $session status] eq "clean" ? [dict get $session label] : [continue]}}]
  if {[llength $clean] == [llength $sessions]} {
    set setup [tcl::mathfunc::min {*}[lmap session $sessions {dict get $session after setup}]]
    set hold [tcl::mathfunc::min {*}[lmap session $sessions {dict get $session after hold}]]
    set counts [lmap kind $kinds {
      format "%d %s" [tcl::mathop::+ {*}[lmap session $sessions {dict get $session after $kind}]] $kind
    }]
    set line [format "eco: nothing to fix: setup %+.1f ps, hold %+.1f ps, %s at %s in %s" $setup $hold \
      [join $counts {, }] [join $::corners { and }] [join $clean { and }]]
  } else {
    set parts {}
    foreach session $sessions {
      set name [dict get $session label]
      set was [dict get $session before]
      set is [dict get $session after]
      switch [dict get $session status] {
        clean {
          lappend parts [format "nothing to fix in %s (setup %+.1f ps, hold %+.1f ps)" $name [dict get $is setup] [dict get $is hold]]
        }
        fixed {
          set counts [lmap kind $kinds {format "%s %d to %d" $kind [dict get $was $kind] [dict get $is $kind]}]
          lappend parts [format "fixed in %s (setup %+.1f to %+.1f ps, hold %+.1f to %+.1f ps, %s, with %s)" $name \
            [dict get $was setup] [dict get $is setup] [dict get $was hold] [dict get $is hold] [join $counts {, }] \
            [dict get $session changes]]
        }
        failed {
          lappend parts [format "FAILED in %s (%s; %s)" $name [join [dict get $session left] {; }] [dict get $session changes]]
        }
      }
    }
    set line "eco: [join $parts {; }]"
  }
  set file [open $::reports/eco.txt w]
  puts $file $line
  close $file
  puts $line
}

# timing, limits and antennas on the extracted routes
extract_routes
set before [measure]
puts "eco $label: routed layout: [describe $before]"
tell_worst $before
set antenna_layers [llength [lmap layer [[ord::get_db_tech] getLayers] {expr {[$layer hasDefaultAntennaRule] ? $layer : [continue]}}]]
if {!$antenna_layers} {
  puts "eco $label: the technology LEF holds no antenna rules, so check_antennas counts none"
}
set left [misses $before]

if {![llength $left]} {
  puts "eco: nothing to fix in $label at [join $corners { and }]: [describe $before]"
  record $label clean $before $before "no change" {}
  if {!$check_only} {
    file copy -force $::env(IN_DEF) $::env(OUT_DEF)
    puts "eco $label: $::env(OUT_DEF) is a copy of $::env(IN_DEF)"
  }
} elseif {$check_only} {
  foreach item $left {
    puts "eco $label: left: $item"
  }
  record $label failed $before $before "checked only, nothing repaired" $left
  error "eco $label: [join $left {; }]"
} else {
  foreach item $left {
    puts "eco $label: to fix: $item"
  }
  set block [ord::get_db_block]
  set start [cell_states]
  set figures $before
  set rerouted {}
  set routed_new 0
  set setup_margin 5
  set hold_margin 2
  set rounds 2
  for {set round 1} {$round <= $rounds && [llength [misses $figures]]} {incr round} {
    set cells [cell_states]
    set pins [net_pins $cells]

    # the DEF holds no route guides, so the global routes are made again before the edits
    global_route
    global_route -start_incremental

    # repairs of what misses
    if {[dict get $figures slew] + [dict get $figures cap] + [dict get $figures fanout]} {
      repair_design
    }

    # setup repair keeps the pins, the logic and every buffer, so that it sizes and buffers only and takes
    # out none of the hold padding
    if {[llength [concat {*}[lmap corner $corners {dict get $figures $corner max ends}]]]} {
      repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    }
    if {[llength [concat {*}[lmap corner $corners {dict get $figures $corner min ends}]]]} {
      repair_hold $hold_margin
    }

    # only new, resized and moved cells are placed; the others are locked around them
    set locked {}
    set states [cell_states]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $cells $name] && [dict get $cells $name] eq [dict get $states $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement

    # nets whose pins changed or moved lose their wires and are routed again
    set now [net_pins [cell_states]]
    dict for {name ends} $pins {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      if {![dict exists $now $name] || [dict get $now $name] ne $ends} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        if {$name ni $rerouted} {
          lappend rerouted $name
        }
      }
    }
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $pins [$net getName]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr routed_new
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/${label}_drc.rpt -verbose 1
    set drc [detailed_route_num_drvs]

    # antennas left by the route get a diode where the library has one, else a bridge
    if {[check_antennas]} {
      set diodes {}
      foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
          if {[$master getType] eq "CORE_ANTENNACELL"} {
            lappend diodes [$master getName]
          }
        }
      }
      if {[llength $diodes]} {
        repair_antennas [lindex $diodes 0]
      } else {
        repair_antennas -jumper_only
      }
      detailed_route -output_drc $reports/${label}_drc.rpt -verbose 1
      set drc [detailed_route_num_drvs]
    }
    set routed [design_is_routed]
    puts "eco $label: round $round: the router left $drc violations[expr {$routed ? {} : { and open nets}}]"
    if {$drc || !$routed} {
      set fault "router: $drc violations[expr {$routed ? {} : { and open nets}}] in round $round, listed in $reports/${label}_drc.rpt"
      record $label failed $before $figures "repair of round $round" [list $fault]
      error "eco $label: $fault"
    }

    extract_routes
    set figures [measure]
    puts "eco $label: after round $round: [describe $figures]"
  }

  # what the repair changed, cell by cell
  set end [cell_states]
  set added [lmap name [dict keys $end] {expr {[dict exists $start $name] ? [continue] : $name}}]
  set removed [lmap name [dict keys $start] {expr {[dict exists $end $name] ? [continue] : $name}}]
  set resized [lmap name [dict keys $start] {
    expr {[dict exists $end $name] && [lindex [dict get $start $name] 0] ne [lindex [dict get $end $name] 0] ? $name : [continue]}
  }]
  set moved [lmap name [dict keys $start] {
    expr {[dict exists $end $name] && [lindex [dict get $start $name] 0] eq [lindex [dict get $end $name] 0] &&
          [dict get $start $name] ne [dict get $end $name] ? $name : [continue]}
  }]
  set file [open $reports/$label.changes w]
  foreach name $added {
    puts $file "added $name [lindex [dict get $end $name] 0]"
  }
  foreach name $resized {
    puts $file "resized $name [lindex [dict get $start $name] 0] [lindex [dict get $end $name] 0]"
  }
  foreach name $moved {
    puts $file "moved $name"
  }
  foreach name $removed {
    puts $file "removed $name [lindex [dict get $start $name] 0]"
  }
  foreach name $rerouted {
    puts $file "rerouted $name"
  }
  close $file
  set changes [format "%d cells added, %d resized, %d moved, %d removed, %d nets rerouted, %d new nets routed" \
    [llength $added] [llength $resized] [llength $moved] [llength $removed] [llength $rerouted] $routed_new]
  puts "eco $label: $changes; the list is in $reports/$label.changes"

  tell_worst $figures
  set left [misses $figures]
  if {[llength $left]} {
    foreach item $left {
      puts "eco $label: left after the repair: $item"
    }
    record $label failed $before $figures $changes $left
    error "eco $label: left after the repair: [join $left {; }]"
  }
  record $label fixed $before $figures $changes {}
  write_def $::env(OUT_DEF)
}
