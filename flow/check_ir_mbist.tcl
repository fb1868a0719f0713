source [file dirname [info script]]/read_final.tcl

set out $::env(CHECKS_DIR)
set supply 0.63
set limit_pct 3.0
set load_factor 1.25
set macro_mw [expr {[info exists ::env(MACRO_MW)] ? $::env(MACRO_MW) : 3.0}]

# The mesh layers have no entry in the platform's RC table; the value is the one sign-off takes.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Cells at the activity of the BIST run through the TAP on the final netlist, every macro at its BIST
# power. The dump covers the BIST window alone, and every pin must take its activity from it.
with_output_to_variable annotation {read_vcd -scope bist_netlist_tb/dut $::env(ACTIVITY_VCD)}
with_output_to_variable coverage {report_activity_annotation}
puts $annotation
puts $coverage
if {![regexp {Annotated (\d+) pin activities} $annotation -> annotated] || $annotated == 0
    || ![regexp {unannotated\s+(\d+)} $coverage -> unannotated] || $unannotated != 0} {
  error "ir-mbist: the BIST run does not give every pin its activity"
}
report_power
set scene [sta::cmd_scene]
set design_mw [expr {1e3 * [lindex [sta::design_power $scene] 3]}]

# The solver adds a user power to the timer's own power of the instance, so each macro gets the
# difference, and carries exactly the BIST power.
set odb_names {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set odb_names [string map {\\ ""} [$inst getName]] [$inst getName]
}
set macros 0
set liberty_mw 0.0
foreach cell [get_cells -filter "ref_name == fakeregfile_128x64" *] {
  set own_mw [expr {1e3 * [lindex [sta::instance_power $cell $scene] 3]}]
  set liberty_mw [expr {$liberty_mw + $own_mw}]
  set_pdnsim_inst_power -inst [dict get $odb_names [get_full_name $cell]] -power [expr {($macro_mw - $own_mw) * 1e-3}]
  incr macros
}
if {$macros != 10} {
  error "ir-mbist: $macros macros found, ten expected"
}
set cells_mw [expr {$design_mw - $liberty_mw}]
set load_mw [expr {$cells_mw + $macros * $macro_mw}]
puts [format "ir-mbist: load %.1f mW (cells %.1f mW, macros %d x %.1f mW in place of their Liberty's %.1f mW)" \
  $load_mw $cells_mw $macros $macro_mw $liberty_mw]

# bumps on the 50 um checkerboard, VDD nearest the block origin at (25, 25) um, each a 16 um square on M9
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set bumps {VDD {} VSS {}}
for {set x 25.0} {$x - 8.0 < $width} {set x [expr {$x + 50.0}]} {
  for {set y 25.0} {$y - 8.0 < $height} {set y [expr {$y + 50.0}]} {
    set net [expr {(round(($x - 25.0) / 50.0) + round(($y - 25.0) / 50.0)) % 2 ? "VSS" : "VDD"}]
    dict lappend bumps $net [list $x $y]
  }
}

set worst {}
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  set file [open $out/$net.vsrc w]
  foreach bump [dict get $bumps $net] {
    puts $file "[lindex $bump 0], [lindex $bump 1], 16.0, $volts"
  }
  close $file
  puts "ir-mbist: $net fed at [llength [dict get $bumps $net]] bumps: [dict get $bumps $net]"
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt

  # worst node of the grid, from the solver's node voltages
  set drop 0.0
  set nodes 0
  set file [open $out/$net.voltage.csv]
  gets $file header
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set value [string trim [lindex $fields end]]
    if {![string is double -strict $value]} {
      error "ir-mbist: unparsed line in $net.voltage.csv: $line"
    }
    set drop [expr {max($drop, $net eq "VDD" ? $supply - $value : $value)}]
    incr nodes
  }
  close $file
  if {$nodes == 0} {
    error "ir-mbist: no node voltages for $net"
  }
  dict set worst $net $drop
}

set failed 0
set lines {}
foreach net {VDD VSS} {
  set drop [dict get $worst $net]
  set scaled_pct [expr {100.0 * $load_factor * $drop / $supply}]
  lappend lines [format "%s %.2f mV at the load, %.2f mV (%.2f%%) at %.2f times" $net [expr {1e3 * $drop}] \
    [expr {1e3 * $load_factor * $drop}] $scaled_pct $load_factor]
  if {$scaled_pct > $limit_pct} {
    set failed 1
  }
}
set figure [format "%s; limit %.1f%% of %.2f V (%.1f mV); load %.1f mW: %d macros at %.1f mW, cells %.1f mW at the BIST run's activity on %d pins in the mbist mode, %s corner" \
  [join $lines "; "] $limit_pct $supply [expr {10.0 * $limit_pct * $supply}] $load_mw $macros $macro_mw $cells_mw $annotated $corner]
if {$failed} {
  puts "FAIL ir-mbist: $figure"
  exit 1
}
puts "PASS ir-mbist: $figure"
