source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQNx* DFFLQNx* DFFHQx4* DFFLQx4*}
unset_dont_use {HB*xp67_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(CONE_TCL)

# master, origin and orientation of every cell
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $states
}

# the pins of every signal net
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set ends [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco cone: no cell $name in the layout"
  }
  return $inst
}

# A reference is a new net, a pin of a start cell, or a port; the last two name the start layout's net.
proc resolve {reference} {
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    net {
      set net [$block findNet [lindex $reference 1]]
    }
    pin {
      set iterm [[find_inst [lindex $reference 1]] findITerm [lindex $reference 2]]
      set net [$iterm getNet]
    }
    port {
      set net [[$block findBTerm [lindex $reference 1]] getNet]
      # an input port reaches the logic through its own buffer
      foreach iterm [$net getITerms] {
        if {[string match port_buffer* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
          set net [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
  }
  if {$net eq "NULL"} {
    error "eco cone: $reference has no net"
  }
  return $net
}

set start [cell_states]

# the fill gives way to the new cells and is placed again at the final stage, as in the first build
remove_fillers
set after_fill [cell_states]
set pins_before [net_pins]

# the start layout carries no route guides, so its global routes are made again before the edits
global_route
global_route -start_incremental

# the cones of the patched netlist
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco cone: net $name exists already"
  }
  odb::dbNet_create $block $name
}
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco cone: no master $master_name"
  }
  lappend new_insts [odb::dbInst_create $block $master $name]
}
foreach connection $eco_pins {
  lassign $connection name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco cone: $name has no pin $pin"
  }
  $iterm connect [resolve $reference]
}

# each changed register takes its new cone, and the old one loses this load
set old_nets {}
foreach root $eco_roots {
  lassign $root name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [resolve $reference]
  puts "eco cone: $name/$pin now on [[$iterm getNet] getName]"
}

# dead gates: logic cells whose outputs reach no pin and no port, swept until none is left
proc is_logic {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$inst isDoNotTouch] || [string match port_buffer* [$inst getName]]} {
    return 0
  }
  if {[regexp {^(S?DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} $name]} {
    return 0
  }
  return 1
}
set removed {}
set pending {}
foreach net $old_nets {
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  if {$driver ne ""} {
    lappend pending $driver
  }
}
while {[llength $pending]} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[lsearch -exact $removed [$inst getName]] >= 0 || ![is_logic $inst]} {
    continue
  }
  set used 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        set used 1
      }
    } else {
      lappend inputs $net
    }
  }
  if {$used} {
    continue
  }
  lappend removed [$inst getName]
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pending [$iterm getInst]
      }
    }
  }
}
puts "eco cone: [llength $new_insts] cells added, [llength $removed] dead cells removed: [join $removed {, }]"

# New cells start at the mean of the cells that they connect to, settled over a few passes, and are then
# legalized with every start cell locked.
set positions {}
set region [$block getCoreArea]
foreach inst $new_insts {
  dict set positions [$inst getName] [list [expr {([$region xMin] + [$region xMax]) / 2}] [expr {([$region yMin] + [$region yMax]) / 2}]]
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $positions [$neighbour getName]]} {
          lassign [dict get $positions [$neighbour getName]] x y
        } else {
          lassign [$neighbour getLocation] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set positions [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $new_insts {
  $inst setLocation {*}[dict get $positions [$inst getName]]
  $inst setPlacementStatus PLACED
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $after_fill [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets whose pins changed lose their wires and are routed again
set pins_after [net_pins]
set rerouted {}
dict for {name ends} $pins_before {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {![dict exists $pins_after $name] || [dict get $pins_after $name] ne $ends} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
}
set routed_new [llength [lmap name [dict keys $pins_after] {expr {[dict exists $pins_before $name] ? [continue] : $name}}]]
global_route -end_incremental
detailed_route -output_drc $reports/cone_drc.rpt -verbose 1
set drc [detailed_route_num_drvs]
if {$drc || ![design_is_routed]} {
  error "eco cone: the router left $drc violations[expr {[design_is_routed] ? {} : { and open nets}}], listed in $reports/cone_drc.rpt"
}

# what changed against the start layout, fill aside, which the final stage places again
set end [cell_states]
set file [open $reports/cone.changes w]
set counts {added 0 removed 0 moved 0 resized 0}
dict for {name state} $end {
  if {![dict exists $start $name]} {
    puts $file "added $name [lindex $state 0]"
    dict incr counts added
  } elseif {[lindex [dict get $start $name] 0] ne [lindex $state 0]} {
    puts $file "resized $name [lindex [dict get $start $name] 0] [lindex $state 0]"
    dict incr counts resized
  } elseif {[dict get $start $name] ne $state} {
    puts $file "moved $name"
    dict incr counts moved
  }
}
dict for {name state} $after_fill {
  if {![dict exists $end $name]} {
    puts $file "removed $name [lindex $state 0]"
    dict incr counts removed
  }
}
foreach name $rerouted {
  puts $file "rerouted $name"
}
close $file
puts [format "eco cone: %d cells added, %d removed, %d resized, %d moved, %d nets rerouted, %d new nets routed, %d router violations" \
  [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] [llength $rerouted] \
  $routed_new $drc]

write_def $::env(OUT_DEF)
