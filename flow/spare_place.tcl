source [file dirname [info script]]/layout_load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set work $::env(WORK_DIR)
file mkdir $work

# master, origin and orientation of every cell
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $states
}

# SPARE_STAGE is "routed" (the spare cell base: clusters on the free sites of a routed layout) or
# "placement" (the area derivative: clusters after global placement, fixed in place before detailed
# placement, which gives way to them)
set stage [expr {[info exists ::env(SPARE_STAGE)] ? $::env(SPARE_STAGE) : "routed"}]
if {$stage ni {routed placement}} {
  error "spare place: SPARE_STAGE is $stage, not routed or placement"
}

# the fill gives way to the spares and is placed again at the final stage
if {$stage eq "routed"} {
  remove_fillers
}
set start [cell_states]
set kept [kept_cells]

# cluster mix, inputs on the tie-low cell and outputs open
set mix {
  inv_0 INVx1 inv_1 INVx1 buf_0 BUFx2 buf_1 BUFx2 nand_0 NAND2x1 nand_1 NAND2x2 nor_0 NOR2x1 nor_1 NOR2x2
  and AND2x2 or OR2x2 aoi AOI22x1 oai OAI22x1 xor XOR2x1 tiehi TIEHIx1 tielo TIELOx1
}

# free sites from the placed rows: rows, cells, hard blockages and macros, and the registers of the
# control units by module; after global placement only the fixed cells (taps) take sites, since the
# others are still to be legalized around the clusters
set units {u_regfile. u_reg_port. u_tap. u_mbist. u_intake. u_sub0.u_release. u_sub1.u_release. u_sub0.u_queue.
  u_sub1.u_queue. u_sub0.u_tracker. u_sub1.u_tracker.}
set dump [open $work/sites.txt w]
puts $dump "dbu [$block getDbUnitsPerMicron]"
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] x y
  puts $dump "row [$row getName] $x $y [$row getOrient] [$row getSpacing] [$row getSiteCount] [$site getHeight]"
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "inst"}]
  if {$kind eq "macro" || $stage eq "routed" || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    puts $dump "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  if {$kind eq "inst" && [regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    foreach unit $units {
      if {[string first $unit [$inst getName]] == 0} {
        puts $dump "register [string trimright $unit .] [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
        break
      }
    }
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    puts $dump "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
# signal wires on M1, which the spares' pins must keep clear of
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [lmap box [$via getBoxes] {[$box getTechLayer] getName}]
    } else {
      set layers [[$shape getTechLayer] getName]
    }
    foreach layer [lsort -unique $layers] {
      if {$layer eq "M1"} {
        puts $dump "wire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
}
foreach {kind master} $mix {
  set cell [$db findMaster ${master}_ASAP7_75t_L]
  if {$cell eq "NULL"} {
    error "spare place: no master ${master}_ASAP7_75t_L"
  }
  puts $dump "mix $kind ${master}_ASAP7_75t_L [expr {[$cell getWidth] / [[lindex [$block getRows] 0] getSpacing]}]"
}
close $dump

set avoid [expr {[file exists $work/avoid.txt] ? [list --avoid $work/avoid.txt --keep $work/keep.txt] : {}}]
set cover [expr {[info exists ::env(SPARE_PLAN_ARGS)] ? $::env(SPARE_PLAN_ARGS) : {}}]
exec python3 [file dirname [info script]]/spare_plan.py --sites $work/sites.txt --plan $work/plan.txt \
  --report $work/clusters.txt {*}$avoid {*}$cover >@ stdout 2>@ stderr

# the clusters
set plan [open $work/plan.txt]
set tie_nets {}
set spares {}
while {[gets $plan line] >= 0} {
  lassign $line name master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus [expr {$stage eq "routed" ? "PLACED" : "FIRM"}]
  lappend spares $inst
}
close $plan
foreach inst $spares {
  if {![regexp {^(spare_[0-9]+)_tielo$} [$inst getName] -> cluster]} {
    continue
  }
  set net [odb::dbNet_create $block ${cluster}_low]
  lappend tie_nets ${cluster}_low
  [$inst findITerm L] connect $net
  foreach other $spares {
    if {[string first ${cluster}_ [$other getName]] != 0 || [string match *_tie* [$other getName]]} {
      continue
    }
    foreach iterm [$other getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }
}
add_global_connection -net VDD -inst_pattern {spare_.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {spare_.*} -pin_pattern {^VSS$} -ground
global_connect
# after global placement the other cells are not legal yet, and the plan keeps the clusters off the taps
# and off each other
if {$stage eq "routed"} {
  check_placement
}

# no start cell moved, resized or removed, and none of the kept cells touched
set end [cell_states]
set changed 0
dict for {name state} $start {
  if {![dict exists $end $name] || [dict get $end $name] ne $state} {
    puts "spare place: start cell $name changed"
    incr changed
  }
}
if {$changed} {
  error "spare place: $changed start cells changed"
}
set file [open $work/tie_nets.txt w]
puts $file [join $tie_nets \n]
close $file
puts "spare place: [llength $spares] cells in [llength $tie_nets] clusters, [dict size $kept] kept cells found by function and net, none changed"

write_def $::env(OUT_DEF)
