set platform $::env(PLATFORM_DIR)
set views $::env(HANDOFF_DIR)
set work $views/work
set mode $::env(MODE)

# both sign-off corners, so that each budget's reference register is the one nearest its tree's mean
# arrival at either
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_verilog $views/rda.v
link_design rda
foreach corner {SS FF} {
  read_spef -corner $corner $views/rda_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/rda_$mode.sdc
write_sdc -no_timestamp -digits 3 $work/rda_$mode.written.sdc

# the macros' derate comes once for each corner
set file [open $work/rda_$mode.written.sdc]
set lines {}
set derates {}
foreach line [split [read $file] "\n"] {
  if {[string match set_timing_derate* $line]} {
    if {$line in $derates} continue
    lappend derates $line
  }
  lappend lines $line
}
close $file
set file [open $views/rda_$mode.sdc w]
puts $file "# rda, mode $mode, written by the timer from the project's constraints on the routed layout"
puts $file "# Port delays count from the clock arrival at the -reference_pin register, the one nearest the"
puts $file "# mean arrival of its clock's tree at SS and FF, which stands for the budgets' reference."
puts -nonewline $file [join $lines "\n"]
close $file
