source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 16
set chains_dir $::env(CHAINS_DIR)
file mkdir $chains_dir
set stitch_step $::env(STITCH_STEP)

# scan elements and the clock and edge that launch them
set domains {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach edge {rise fall} {
    foreach cell [all_registers -${edge}_clock $clock -cells -edge_triggered] {
      set name [string map {\\ ""} [get_full_name $cell]]
      if {[get_property $cell is_macro]} {
        continue
      }
      if {[dict exists $domains $name]} {
        error "scan stitch: $name is clocked by both [dict get $domains $name] and $clock_name $edge"
      }
      dict set domains $name [list $clock_name $edge]
    }
  }
}

# the timer's names carry no escapes
proc domain {inst} {
  return [dict get $::domains [string map {\\ ""} [$inst getName]]]
}

set elements {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm SI] eq "NULL" && ![string match DFFASR* $master]} {
    continue
  }
  if {![dict exists $domains [string map {\\ ""} [$inst getName]]]} {
    error "scan stitch: [$inst getName] ($master) has no clock"
  }
  lappend elements $inst
}

# The synchronizer wrappers are found by module. The netlist is flat and keeps the hierarchy only in its
# instance names, so the modules come from the elaborated RTL, which keeps its hierarchy. A flop under
# a wrapper's instance is a first stage when no register of that same instance feeds its data input.
set synchronizer_modules {rda_sync rda_reset_sync}
set file [open $::env(HIERARCHY)]
set children {}
set module ""
foreach line [split [read $file] \n] {
  if {[regexp {^module (\w+)} $line -> module]} {
    continue
  }
  if {[regexp {^ +(\w+) +\\?(\S+) *\($} $line -> type name]} {
    dict lappend children $module [list $type $name]
  }
}
close $file

# parameterized copies of a module carry a suffix after two underscores
set synchronizers {}
set pending [list [list [$block getName] ""]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item module path
  if {![dict exists $children $module]} {
    continue
  }
  foreach child [dict get $children $module] {
    lassign $child type name
    set full [string trimleft $path.$name .]
    if {[regsub {__[0-9a-f]+$} $type ""] in $synchronizer_modules} {
      lappend synchronizers $full
    }
    lappend pending [list $type $full]
  }
}

set first_stages {}
foreach path $synchronizers {
  set found 0
  foreach inst $elements {
    set name [string map {\\ ""} [$inst getName]]
    if {[string first $path. $name] != 0} {
      continue
    }
    set data [get_pins -quiet $name/D]
    if {![llength $data]} {
      error "scan stitch: $name of synchronizer $path has no data input"
    }
    set inside 0
    foreach cell [get_fanin -to $data -startpoints_only -only_cells -flat] {
      if {[string first $path. [get_full_name $cell]] == 0} {
        set inside 1
      }
    }
    if {!$inside} {
      dict set first_stages [$inst getName] $path
      incr found
    }
  }
  if {!$found} {
    error "scan stitch: synchronizer $path has no first stage among the scan elements"
  }
}
puts "scan stitch: [dict size $first_stages] synchronizer first stages in [llength $synchronizers] instances of [join $synchronizer_modules { and }]"

# placement order: a serpentine of stripes down the north band, of columns across the macro row and
# its channels, and of stripes down the south band, so that no chain crosses a macro but at its ends
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set row_bottom 1e9
set row_top -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set row_bottom [expr {min($row_bottom, double([$box yMin]) / $dbu)}]
    set row_top [expr {max($row_top, double([$box yMax]) / $dbu)}]
  }
}
set stripe 1.62
set places {}
foreach inst $elements {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y >= $row_top} {
    set region 0
    set lane [expr {int(($core_y1 - $y) / $stripe)}]
  } elseif {$y >= $row_bottom} {
    set region 1
    set lane [expr {int(($x - $core_x0) / $stripe)}]
  } else {
    set region 2
    set lane [expr {int(($row_bottom - $y) / $stripe)}]
  }
  dict lappend places $region [list $inst $lane $x $y]
}

# the north band starts at its east end, and every later lane starts where the last one ended
set order {}
set side east
foreach region {0 1 2} {
  if {![dict exists $places $region]} {
    continue
  }
  set lanes [lsort -integer -unique [lmap place [dict get $places $region] {lindex $place 1}]]
  if {$region == 1 && $side eq "east"} {
    set lanes [lreverse $lanes]
  }
  set rank {}
  set k 0
  foreach lane $lanes {
    dict set rank $lane [incr k]
  }
  foreach place [dict get $places $region] {
    lassign $place inst lane x y
    set k [dict get $rank $lane]
    if {$region == 1} {
      set along [expr {$k % 2 ? -$y : $y}]
    } else {
      set along [expr {($k % 2 == 1) == ($side eq "east") ? -$x : $x}]
    }
    lappend order [list $inst [expr {$region * 1e7 + $k * 1e4 + $along}]]
  }
  if {$region == 1 || [llength $lanes] % 2 == 1} {
    set side [expr {$side eq "east" ? "west" : "east"}]
  }
}
set order [lmap item [lsort -real -index 1 $order] {lindex $item 0}]

proc hop {from to} {
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Once the tree stands, the flops of each leaf stay together and the leaves follow one another in the
# order of their middle flops, so that neighbours on a chain share their clock arrival and the shift
# paths need no hold buffers. The clock gates' leaves interleave, so inside a leaf each next flop is
# the nearest one left, which takes a quarter less wire than the serpentine order inside the leaf.
if {$stitch_step eq "tree"} {
  set leaves {}
  set position 0
  foreach inst $order {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list [incr position] $inst]
  }
  set ranked {}
  dict for {leaf list} $leaves {
    lappend ranked [list [lindex $list [expr {[llength $list] / 2}] 0] [lmap member $list {lindex $member 1}]]
  }
  set order {}
  set last ""
  foreach item [lsort -integer -index 0 $ranked] {
    set rest [lindex $item 1]
    while {[llength $rest]} {
      set best 0
      if {$last ne ""} {
        set nearest [hop $last [lindex $rest 0]]
        for {set k 1} {$k < [llength $rest]} {incr k} {
          set distance [hop $last [lindex $rest $k]]
          if {$distance < $nearest} {
            set best $k
            set nearest $distance
          }
        }
      }
      set last [lindex $rest $best]
      lappend order $last
      set rest [lreplace $rest $best $best]
    }
  }
  puts "scan stitch: [llength $order] flops on [dict size $leaves] leaves of the clock trees"
}

# The largest domain fills fifteen chains and the rest of the last. The small domains go at the head of
# the last chain. In shift the three clocks share their edges, so a falling-edge flop behind a rising one
# would take its data in the same cycle, and a rising one behind a falling one too: the pair would hold
# one bit. The clock with falling-edge flops therefore leads with one rising flop, then a latch of that
# clock open while it is low, which holds the bit until the falling edge, then its falling-edge flops,
# which its other rising flops follow half a period later. Each change of clock after that is a rising
# launch into a rising capture, behind a latch of the launching clock open while it is low, which holds
# the capture for half a period.
set groups {}
foreach inst $order {
  dict lappend groups [domain $inst] $inst
}
set main [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {group list} $groups {llength $list}]] 0]
set falling_clocks {}
foreach group [dict keys $groups] {
  if {[lindex $group 1] eq "fall"} {
    lappend falling_clocks [lindex $group 0]
  }
}
if {[llength $falling_clocks] > 1 || [lindex $main 1] eq "fall"} {
  error "scan stitch: falling-edge flops on [join $falling_clocks { and }] cannot all lead the last chain"
}
set leading {}
foreach clock $falling_clocks {
  if {![dict exists $groups [list $clock rise]]} {
    error "scan stitch: the falling-edge flops of $clock have no rising flop of their clock to lead them"
  }
  set rising [dict get $groups [list $clock rise]]
  foreach inst $rising {
    if {![dict exists $first_stages [$inst getName]]} {
      lappend leading [list $clock lead] [list $inst]
      dict set groups [list $clock rise] [lsearch -all -inline -not -exact $rising $inst]
      break
    }
  }
}
set sequence {}
foreach {group list} $leading {
  lappend sequence [list [lindex $group 0] lead] [list [lindex $group 0] fall] [list [lindex $group 0] rise]
}
foreach group [lsort [dict keys $groups]] {
  if {$group ne $main && [lindex $group 0] ni $falling_clocks} {
    lappend sequence $group
  }
}
set groups [dict merge $groups $leading]

# the last flop of each small domain feeds a lockup latch, which a synchronizer's first stage must not
# drive, so such a flop trades places with the nearest other flop of its domain
set small {}
foreach group $sequence {
  set list [dict get $groups $group]
  if {[dict exists $first_stages [[lindex $list end] getName]]} {
    for {set k [expr {[llength $list] - 2}]} {$k >= 0} {incr k -1} {
      if {![dict exists $first_stages [[lindex $list $k] getName]]} {
        set list [lreplace [lreplace $list $k $k [lindex $list end]] end end [lindex $list $k]]
        break
      }
    }
  }
  lappend small {*}$list
}
set mains [dict get $groups $main]
set total [llength $elements]
set members {}
set from 0
set sequence [list [expr {$chains - 1}]]
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  lappend sequence $chain
}
foreach chain $sequence {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set head [expr {$chain == $chains - 1 ? $small : {}}]
  set take [expr {$length - [llength $head]}]
  if {$take < 1} {
    error "scan stitch: [llength $small] flops of the small domains do not fit one chain of $length"
  }
  dict set members $chain [concat $head [lrange $mains $from [expr {$from + $take - 1}]]]
  incr from $take
}

# a chain never ends on the first stage of a synchronizer
set moved 0
dict for {chain list} $members {
  set last [lindex $list end]
  if {![dict exists $first_stages [$last getName]]} {
    continue
  }
  for {set k [expr {[llength $list] - 2}]} {$k >= 0} {incr k -1} {
    set other [lindex $list $k]
    if {![dict exists $first_stages [$other getName]] && [domain $other] eq [domain $last]} {
      dict set members $chain [lreplace [lreplace $list $k $k $last] end end $other]
      incr moved
      break
    }
  }
}

# stitching
proc new_cell {master name near} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$near
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# the cell that drives a net, behind the buffers that repair put on it
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![is_repair_buffer [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# the scan element that a net feeds, through repair buffers and scan multiplexers
proc sink_of {net} {
  while {$net ne "NULL"} {
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
      }
    }
    if {$load eq ""} {
      return ""
    }
    if {![is_repair_buffer $load] && ![is_scan_mux $load]} {
      return $load
    }
    set net [[$load findITerm Y] getNet]
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# a port's own buffer sits on the port's net
proc is_port_buffer {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]]} {
      return [is_buffer $inst]
    }
  }
  return 0
}

proc is_repair_buffer {inst} {
  return [expr {[is_buffer $inst] && ![is_port_buffer $inst]}]
}

# cells found by their function: the kit's latches, and the and-or gate that selects the scan leg
proc is_latch {inst} {
  return [regexp {^DLL|^DHL} [[$inst getMaster] getName]]
}

proc is_scan_mux {inst} {
  return [expr {[dict exists $::scan_mux_cells [$inst getName]]}]
}

# the gate on a chain's scan out, behind the port's buffer
proc scan_out_gate {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq "" || ![string match AND2* [[$driver getMaster] getName]]} {
    error "scan stitch: no and gate drives scan_out\[$chain\]"
  }
  return $driver
}

# a repair buffer that drives nothing goes, and so on back towards the cell that fed it
proc prune {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![is_repair_buffer [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::pruned
    set net $input
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net [$inst getName]_q]
        $iterm connect $net
      }
      return $net
    }
  }
  error "scan stitch: [$inst getName] has no output"
}

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_enable_low ""
set lockups {}
set muxes 0

# After the tree the chains come apart at every scan input and are stitched again. The scan
# multiplexers, the gates on scan out and the lockup latches stay. Each latch stays on the tree of its
# launching domain, and the launching and capturing domains, which change once in the chains, name it.
set scan_mux_cells {}
if {$stitch_step eq "tree"} {
  set heads {}
  set latches {}
  set scan_muxes {}
  set cut {}

  # The scan multiplexer of a flop without a scan input is the and-or gate that drives its data input.
  foreach inst $elements {
    if {[$inst findITerm SI] eq "NULL"} {
      set driver [source_of [[$inst findITerm D] getNet]]
      if {$driver eq "" || ![string match AO22* [[[$driver getInst] getMaster] getName]]} {
        error "scan stitch: [$inst getName] has no scan multiplexer"
      }
      dict set scan_muxes [$inst getName] [$driver getInst]
      dict set scan_mux_cells [[$driver getInst] getName] 1
    }
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach iterm [$head getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set head [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    dict set heads $chain $head
    lappend cut [[scan_out_gate $chain] findITerm A]
  }
  foreach inst [$block getInsts] {
    if {[is_latch $inst]} {
      set launching [source_of [[$inst findITerm D] getNet]]
      if {$launching eq ""} {
        error "scan stitch: nothing drives [$inst getName]"
      }
      set capturing [sink_of [[$inst findITerm Q] getNet]]
      if {$capturing eq ""} {
        error "scan stitch: [$inst getName] drives nothing"
      }
      dict set latches [list [domain [$launching getInst]] [domain $capturing]] $inst
      lappend cut [$inst findITerm D]
    }
  }
  foreach inst $elements {
    if {[$inst findITerm SI] ne "NULL"} {
      lappend cut [$inst findITerm SI]
    } else {
      lappend cut [[dict get $scan_muxes [$inst getName]] findITerm A1]
    }
  }
  set pruned 0
  set loose {}
  foreach iterm $cut {
    lappend loose [[$iterm getNet] getName]
    $iterm disconnect
  }
  foreach name [lsort -unique $loose] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      prune $net
    }
  }
  puts "scan stitch: [llength $cut] scan inputs cut, $pruned buffers that fed only them removed"
}
dict for {chain list} $members {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$stitch_step eq "tree"} {
    set previous [dict get $heads $chain]
  } else {
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [new_net "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
  }
  set step 0
  set count 0
  foreach inst $list {
    set domain [domain $inst]
    if {$step > 0 && $domain ne $launch && [lindex $launch 1] eq "fall"} {
      if {[lindex $domain 0] ne [lindex $launch 0] || [lindex $domain 1] ne "rise"} {
        error "scan stitch: chain $chain changes from [join $launch /] to [join $domain /], which no lockup latch can hold"
      }
    } elseif {$step > 0 && $domain ne $launch && [lindex $domain 0] ne [lindex $launch 0] && [lindex $domain 1] eq "fall"} {
      error "scan stitch: chain $chain changes from [join $launch /] to [join $domain /], which no lockup latch can hold"
    } elseif {$step > 0 && $domain ne $launch && $stitch_step eq "tree"} {
      if {![dict exists $latches [list $launch $domain]]} {
        error "scan stitch: no lockup latch behind [join $launch /], which now changes to [join $domain /]"
      }
      set latch [dict get $latches [list $launch $domain]]
      $latch setLocation {*}[$launch_inst getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      set previous [[$latch findITerm Q] getNet]
      dict lappend lockups $chain [list $step [$latch getName] $launch $domain]
    } elseif {$step > 0 && $domain ne $launch} {
      # the latch opens while the launching clock is low, half a period after a rising launch
      set clock_net [[$block findBTerm [get_full_name [get_property [get_clocks [lindex $launch 0]] sources]]] getNet]
      set latch [new_cell DLLx1_ASAP7_75t_L scan_chain${chain}_lockup[llength [dict get $lockups $chain]] [$launch_inst getLocation]]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $clock_net
      set previous [new_net [$latch getName]_q]
      [$latch findITerm Q] connect $previous
      dict lappend lockups $chain [list $step [$latch getName] $launch $domain]
    }
    if {![dict exists $lockups $chain]} {
      dict set lockups $chain {}
    }
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL"} {
      $scan_input connect $previous
    } elseif {$stitch_step eq "tree"} {
      [[dict get $scan_muxes [$inst getName]] findITerm A1] connect $previous
      incr muxes
    } else {
      # flops with an asynchronous reset have no scan twin, so scan enable selects their input by a gate
      if {$scan_enable_low eq ""} {
        set inverter [new_cell INVx2_ASAP7_75t_L scan_enable_inverter [$inst getLocation]]
        [$inverter findITerm A] connect $scan_enable
        set scan_enable_low [new_net scan_enable_low]
        [$inverter findITerm Y] connect $scan_enable_low
      }
      set data [$inst findITerm D]
      set functional [$data getNet]
      $data disconnect
      set mux [new_cell AO22x1_ASAP7_75t_L scan_mux$muxes [$inst getLocation]]
      [$mux findITerm A1] connect $previous
      [$mux findITerm A2] connect $scan_enable
      [$mux findITerm B1] connect $functional
      [$mux findITerm B2] connect $scan_enable_low
      set selected [new_net scan_mux${muxes}_y]
      [$mux findITerm Y] connect $selected
      $data connect $selected
      incr muxes
    }
    set previous [output_net $inst]
    set launch $domain
    set launch_inst $inst
    incr step
  }

  # scan out switches only in shift
  if {$stitch_step eq "tree"} {
    [[scan_out_gate $chain] findITerm A] connect $previous
    continue
  }
  set out_net [$scan_out getNet]
  set old_drivers {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend old_drivers [$iterm getInst]
    }
  }
  foreach inst $old_drivers {
    odb::dbInst_destroy $inst
  }
  set pin_box [$scan_out getBBox]
  set gate [new_cell AND2x2_ASAP7_75t_L scan_chain${chain}_out \
    [list [expr {[$core xMax] - 2 * $dbu}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $out_net
}

# the tie cell that held scan out low drives nothing now
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && ![llength [$net getBTerms]] && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    set tie_inst [[lindex $iterms 0] getInst]
    puts "scan stitch: removed [$tie_inst getName], which drove nothing"
    odb::dbInst_destroy $tie_inst
    odb::dbNet_destroy $net
  }
}

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# chain definitions: a scan DEF of the ordered chains, lockup latches as elements of no bits, and a table
set scandef [open $chains_dir/scan_chains.scandef w]
set table [open $chains_dir/scan_chains.tsv w]
set summary [open $chains_dir/scan_chains_summary.tsv w]
puts $summary "chain\tscan_in\tscan_out\tflops\tlockup_latches\tdomains\tscan_out_polarity"
puts $scandef "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN rda ;\n\nSCANCHAINS $chains ;"
puts $table "chain\tposition\tinstance\tcell\tclock\tedge\tscan_in_pin\tscan_out_pin\tinverts"
set lengths {}
set wire {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set list [dict get $members $chain]
  set latches [dict get $lockups $chain]
  puts $scandef "  - chain$chain\n    + START PIN scan_in\[$chain\]\n    + ORDERED"
  set position 0
  set hops 0.0
  set last ""
  foreach inst $list {
    foreach latch $latches {
      if {[lindex $latch 0] == $position} {
        lassign $latch -> name launch capture
        puts $scandef "      $name ( IN D ) ( OUT Q ) ( BITS 0 )"
        puts $table "$chain\t-\t$name\tDLLx1_ASAP7_75t_L\t[lindex $launch 0]\tlow\tD\tQ\t0"
      }
    }
    lassign [domain $inst] clock edge
    set in_pin [expr {[$inst findITerm SI] ne "NULL" ? "SI" : "D"}]
    puts $scandef "      [$inst getName] ( IN $in_pin ) ( OUT QN )"
    puts $table "$chain\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t$clock\t$edge\t$in_pin\tQN\t1"
    if {$last ne ""} {
      set hops [expr {$hops + (abs([lindex [$inst getLocation] 0] - [lindex [$last getLocation] 0]) \
        + abs([lindex [$inst getLocation] 1] - [lindex [$last getLocation] 1])) / double($dbu)}]
    }
    set last $inst
    incr position
  }
  puts $scandef "    + STOP PIN scan_out\[$chain\] ;"
  set order {}
  foreach inst $list {
    if {[lindex $order end] ne [domain $inst]} {
      lappend order [domain $inst]
    }
  }
  puts $summary "$chain\tscan_in\[$chain\]\tscan_out\[$chain\]\t$position\t[llength $latches]\t[join [lmap group $order {join $group /}] { > }]\t[expr {$position % 2 ? "inverted" : "true"}]"
  lappend lengths $position
  lappend wire $hops
  puts [format "scan stitch: chain %2d, %d flops, %d lockup latches, %.0f um between flops, last %s" \
    $chain $position [llength $latches] $hops [[lindex $list end] getName]]
}
puts $scandef "END SCANCHAINS\n\nEND DESIGN"
close $scandef
close $table
close $summary

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set latch_count [tcl::mathop::+ {*}[lmap chain [dict keys $lockups] {llength [dict get $lockups $chain]}]]
puts [format "scan stitch: %d chains of %d to %d flops (spread %.2f%%), %d lockup latches, %d scan multiplexers, %d chain ends moved off a synchronizer" \
  $chains $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $latch_count $muxes $moved]
foreach group [dict keys $groups] {
  puts "scan stitch: [llength [dict get $groups $group]] flops launched by $group"
}

# the latches moved beside their launching flops
if {$stitch_step eq "tree"} {
  detailed_placement
  check_placement
}

# the chains also go into the layout's DEF, which later stages read and write with them
write_def $::env(OUT_DEF)
set text [read [set file [open $::env(OUT_DEF)]]]
close $file
set chains_text [read [set file [open $chains_dir/scan_chains.scandef]]]
close $file
set first [string first "SCANCHAINS" $chains_text]
set last [expr {[string first "END SCANCHAINS" $chains_text] + [string length "END SCANCHAINS"] - 1}]
set at [string first "\nSCANCHAINS " $text]
if {$at >= 0} {
  set after [expr {[string first "END SCANCHAINS" $text $at] + [string length "END SCANCHAINS"]}]
  set text "[string range $text 0 $at][string range $chains_text $first $last][string range $text $after end]"
} else {
  set at [string last "END DESIGN" $text]
  set text "[string range $text 0 [expr {$at - 1}]][string range $chains_text $first $last]\n\n[string range $text $at end]"
}
set file [open $::env(OUT_DEF) w]
puts -nonewline $file $text
close $file
