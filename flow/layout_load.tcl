# a routed layout for the stages that edit it in place: kit views, the DEF, and timing only where a
# stage names its constraints
set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef} {
  read_lef $platform/lef/$lef
}

if {[info exists ::env(SDC_FILE)]} {
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT SLVT} {
      foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
      }
    }
    read_liberty {*}$scene $platform/lib/NLDM/fakeregfile_128x64.lib
  }
}

read_def $::env(IN_DEF)

if {[info exists ::env(SDC_FILE)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
}

# the cells that a stage must never change, found by function and connection: buffers on a port's
# net, hold delay cells, clock cells (clock gates and every cell on a clock net), tap cells
proc kept_cells {} {
  set block [ord::get_db_block]
  set kept [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        dict set kept [[$iterm getInst] getName] port_buffer
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match HB* $master]} {
      dict set kept [$inst getName] hold_cell
    } elseif {[string match ICG* $master] || [string match TAPCELL* $master]} {
      dict set kept [$inst getName] [expr {[string match ICG* $master] ? "clock_cell" : "tap"}]
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set kept [[$iterm getInst] getName] clock_cell
      }
    }
  }
  return $kept
}
