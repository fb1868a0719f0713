source [file dirname [info script]]/layout_load.tcl

set block [ord::get_db_block]
set work $::env(WORK_DIR)
file mkdir $work

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $states
}

proc find_iterm {reference} {
  set cut [string last / $reference]
  set inst [[ord::get_db_block] findInst [string range $reference 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    error "metal fix: no cell [string range $reference 0 [expr {$cut - 1}]]"
  }
  set iterm [$inst findITerm [string range $reference [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "metal fix: no pin $reference"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a spare is free while each input is on a tie-low cell's net and no output has a net
proc tie_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
      return $net
    }
  }
  return ""
}
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal] && [tie_net $iterm] eq ""} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
  }
  return $pins
}

set start [cell_states]
set pins_before [net_pins]

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [is_free $inst]} {
    lappend spares $inst
  }
}
puts "metal fix: [llength $spares] free spare cells"

# each gate of the fix on the nearest free spare of its kind
set used {}
set report [open $work/fix.txt w]
puts $report "label spare master x_um y_um pins reach_um"
set fix [open $::env(FIX_FILE)]
while {[gets $fix line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split [regsub -all {\s+} $line " "] " "]
  set kind [lindex $fields 0]
  set label [lindex $fields 1]
  set inputs {}
  set loads {}
  foreach field [lrange $fields 2 end] {
    if {![regexp {^([A-Z][A-Z0-9]*)=(.+)$} $field -> pin reference]} {
      error "metal fix: cannot read '$field'"
    }
    if {$pin eq "Y"} {
      lappend loads [find_iterm $reference]
    } else {
      set net [[find_iterm $reference] getNet]
      if {$net eq "NULL"} {
        error "metal fix: $reference has no net"
      }
      lappend inputs $pin $net
    }
  }
  if {![llength $loads]} {
    error "metal fix: $label moves no load"
  }

  set xs {}
  set ys {}
  foreach iterm [concat $loads [lmap {pin net} $inputs {lindex [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0}]] {
    if {$iterm eq ""} {
      continue
    }
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set target [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set best ""
  set best_distance ""
  foreach inst $spares {
    if {![regexp "^spare_\[0-9\]+_${kind}(_\[0-9\]+)?\$" [$inst getName]] || [lsearch -exact $used [$inst getName]] >= 0} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal fix: no free spare of kind $kind for $label"
  }
  lappend used [$best getName]

  foreach {pin net} $inputs {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal fix: [$best getName] has no pin $pin"
    }
    $iterm disconnect
    $iterm connect $net
  }
  set output [odb::dbNet_create $block metal_$label]
  [$best findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [centre $best] x y
  puts $report [format "%s %s %s %.3f %.3f %d %.2f" $label [$best getName] [[$best getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {[llength $inputs] / 2 + [llength $loads]}] \
    [expr {double($best_distance) / $dbu}]]
  puts "metal fix: $label on [$best getName], [format %.2f [expr {double($best_distance) / $dbu}]] um from its pins' centre"
}
close $fix

# Every net whose pins changed loses its wires, which the held-wire session routes again; no cell
# has moved, and only spare cells and the fix's loads have changed pins.
set pins_after [net_pins]
set changed {}
dict for {name ends} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $ends} {
    lappend changed $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
foreach name [dict keys $pins_before] {
  if {![dict exists $pins_after $name]} {
    error "metal fix: net $name is gone"
  }
}
if {[cell_states] ne $start} {
  error "metal fix: a cell moved, changed or left"
}
# the area of the changed nets' pins, 5 um around
set dbu [$block getDbUnitsPerMicron]
set box {}
foreach name $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    set cell [[$iterm getInst] getBBox]
    if {$box eq ""} {
      set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    }
    set box [list [expr {min([lindex $box 0], [$cell xMin])}] [expr {min([lindex $box 1], [$cell yMin])}] \
      [expr {max([lindex $box 2], [$cell xMax])}] [expr {max([lindex $box 3], [$cell yMax])}]]
  }
}
set die [$block getDieArea]
set file [open $work/region.txt w]
puts $file [format "%.3f %.3f %.3f %.3f" [expr {max([$die xMin], [lindex $box 0] - 5 * $dbu) / double($dbu)}] \
  [expr {max([$die yMin], [lindex $box 1] - 5 * $dbu) / double($dbu)}] [expr {min([$die xMax], [lindex $box 2] + 5 * $dbu) / double($dbu)}] \
  [expr {min([$die yMax], [lindex $box 3] + 5 * $dbu) / double($dbu)}]]
close $file

set file [open $work/changed_nets.txt w]
puts $file [join $changed \n]
close $file
foreach name $changed {
  puts $report "net $name"
}
close $report
puts "metal fix: [llength $used] spare cells used, [llength $changed] nets to route: [join $changed {, }]"

write_def $::env(OUT_DEF)
