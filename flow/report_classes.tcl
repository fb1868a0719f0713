source [file dirname [info script]]/read_final.tcl

set mode $::env(MODE)
set out [open $::env(OUT_FILE) w]

# the speed grade's path classes: name, modes where timed, startpoints, endpoints
set classes {
  decode {func capture mbist tap} {u_sub*.u_buffer.g_macro*.u_sram.rdata*} {u_sub*.u_queue.*}
  head {func capture mbist tap} {u_sub*.u_release.head*} {u_sub*.u_release.count_q*}
  ready_gates {func capture mbist tap} {ret0_ready ret1_ready} {u_sub*.u_queue.*u_gate*}
  command {func capture mbist tap} {cmd_*} {u_intake.*}
  bist_write {capture mbist tap} {u_mbist.g_stage*.bist_*} {u_sub*.u_buffer.g_macro*.u_sram.u_macro}
  bist_compare {mbist tap} {u_sub*.u_buffer.g_macro*.u_sram.u_macro} {u_sub*.u_buffer.g_macro*.u_sram.* u_mbist.*}
}

proc objects {patterns} {
  set found {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports]} {
      lappend found {*}$ports
    } else {
      lappend found {*}[get_cells -quiet $pattern]
    }
  }
  return $found
}

proc describe {path} {
  format "%+.1f ps from %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# Each class: its worst setup path, and how many of its endpoints stay under 20 ps. A class that
# matches no path fails, so a renamed register never reads as met.
set missing {}
foreach {name modes from to} $classes {
  if {$mode ni $modes} {
    continue
  }
  set starts [objects $from]
  set ends [objects $to]
  set paths [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 20 -sort_by_slack]
  if {![llength $paths]} {
    set paths [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 1 -sort_by_slack]
  }
  if {![llength $paths]} {
    lappend missing $name
    puts $out "class $mode $::corner $name: no path"
    continue
  }
  set under [llength [lmap path $paths {expr {[get_property $path slack] < 20 ? 1 : [continue]}}]]
  puts $out "class $mode $::corner $name: [describe [lindex $paths 0]], $under ends under +20 ps"
}

# register clock pins that each clock's rising edge reaches, which shows whether the clock gates pass it
foreach clock {clk reg_clk tck} {
  set pins [all_registers -edge_triggered -clock $clock -clock_pins]
  set rising 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      incr rising
    }
  }
  puts $out "class $mode $::corner rising_$clock: $rising of [llength $pins] clock pins"
}

# the worst path of each clock, whatever its class
foreach clock {clk reg_clk tck} {
  set paths [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1 -sort_by_slack]
  if {[llength $paths]} {
    puts $out "class $mode $::corner worst_$clock: [describe [lindex $paths 0]]"
  }
}
foreach path [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] {
  puts $out "class $mode $::corner worst_hold: [describe $path]"
}
close $out
if {[llength $missing]} {
  error "report classes: no path in [join $missing {, }]"
}
