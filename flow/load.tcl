set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# cell libraries ahead of the macro, since the first library sets the units; after the tree the fast
# corner joins the slow one for hold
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

if {[info exists ::env(IN_DEF)]} {
  read_def $::env(IN_DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

# The ports' own buffers are kept through every repair, which no DEF records. The releases find them by
# the name that the port buffer stage gives them; where PORT_BUFFERS is "net" (the area derivative) they are
# the buffers on a port's net, found by cell function and connection.
if {[info exists ::env(PORT_BUFFERS)] && $::env(PORT_BUFFERS) eq "net"} {
  set port_buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend port_buffers [string map {\\ ""} [[$iterm getInst] getName]]
      }
    }
  }
  if {[llength $port_buffers]} {
    set_dont_touch [get_cells [lsort -unique $port_buffers]]
  }
} elseif {[info exists ::env(PORT_BUFFERS)] && $::env(PORT_BUFFERS) ne "name"} {
  error "load: PORT_BUFFERS is $::env(PORT_BUFFERS), not name or net"
} else {
  set_dont_touch [get_cells -quiet port_buffer*]
}

# spare cells and their tie nets, named spare_* as the specification names them, are kept by every repair
if {[llength [get_cells -quiet spare_*]]} {
  set_dont_touch [get_cells spare_*]
}
if {[llength [get_nets -quiet spare_*]]} {
  set_dont_touch [get_nets spare_*]
}

# Hold repair at a margin: the router's own step that pads no end already meeting the margin, in the file
# that HOLD_REPAIR_TCL names (the area derivative), or repair_timing as the releases ran it.
proc repair_hold {margin} {
  if {[info exists ::env(HOLD_REPAIR_TCL)]} {
    set ::hold_margin $margin
    uplevel #0 [list source $::env(HOLD_REPAIR_TCL)]
  } else {
    repair_timing -hold -hold_margin $margin
  }
}

# port budgets count from the tree's mean arrival once it is built
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
