# the final layout at one corner, in one mode, with extracted parasitics, or a placed one with estimated wires
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)

foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef} {
  read_lef $platform/lef/$lef
}

# sequential cells from SEQ_LIBERTY_DIR where a check names a copy of them
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    set library $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    if {[string match SEQ_* $group] && [info exists ::env(SEQ_LIBERTY_DIR)]} {
      set library $::env(SEQ_LIBERTY_DIR)/[file tail $library]
    }
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_def $::env(IN_DEF)

# port delays count from the built tree; a placed layout (PARASITICS=placement) has ideal clocks and
# wires estimated from the placement
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  set_routing_layers -signal M2-M7
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  read_spef $::env(SPEF)
}
