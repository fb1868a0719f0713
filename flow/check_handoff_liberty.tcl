set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set model $::env(LIBERTY)
set out $::env(OUT_DIR)
set label "handoff-liberty [file tail $model]"

proc fail {message} {
  puts "FAIL $::label: $message"
  exit 1
}

# Both sides read the functional constraints with every port delay counted from its clock's edge at the
# port, as a chip would give them, since the model has no register to refer to.
if {[catch {open $::env(SDC)} file]} {
  fail "cannot read $::env(SDC)"
}
set statements [split [string map [list "\\\n" " "] [read $file]] "\n"]
close $file
set statements [lmap statement $statements {regsub { -reference_pin \[get_pins \{[^{}]*\}\]} $statement ""}]

# {port bound}: the resets, ports bounded by a set_max_delay from them alone
set resets {}
foreach statement $statements {
  if {[regexp {^set_max_delay } $statement] && [regexp { -from } $statement]
      && ![regexp { -(to|through|rise_to|fall_to|rise_through|fall_through) } $statement]
      && ![regexp {get_(pins|clocks|cells|nets)} $statement]
      && [regexp {\s(-?[0-9.]+)\s*$} $statement -> bound]} {
    foreach {match name} [regexp -all -inline {get_ports \{([^ {}]+)\}} $statement] {
      dict set resets $name $bound
    }
  }
}
if {![dict size $resets]} {
  fail "no reset bounded by set_max_delay in $::env(SDC)"
}

# {late early}: of an output, the arrivals from the clock edge at the port; of an input, the latest
# arrival that setup allows and the earliest that hold allows. Only after port_slacks, since the timer
# crashes on an arrival asked for before the constants are known.
set arc_ports {cmd_ready dfi0_rddata[0]}
proc arc_times {name} {
  set pin [sta::get_port_pin [get_ports $name]]
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                    slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e20} {
      fail "$name has no $property ($value)"
    }
    set $property $value
  }
  if {[get_property [get_ports $name] direction] eq "output"} {
    return [list [expr {max($arrival_max_rise, $arrival_max_fall)}] [expr {min($arrival_min_rise, $arrival_min_fall)}]]
  }
  return [list [expr {min($arrival_max_rise + $slack_max_rise, $arrival_max_fall + $slack_max_fall)}] \
    [expr {max($arrival_min_rise - $slack_min_rise, $arrival_min_fall - $slack_min_fall)}]]
}

proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    dict set slacks [get_full_name $port] [list [get_property $port direction] [get_property $port slack_max] \
      [get_property $port slack_min]]
  }
  return $slacks
}

if {$::env(SIDE) eq "flat"} {
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_verilog $::env(NETLIST)
  link_design rda
  read_spef $::env(SPEF)
  set file [open $out/flat_$corner.sdc w]
  puts $file [join $statements "\n"]
  close $file
  log_begin $out/flat_$corner.read.log
  set status [catch {read_sdc $out/flat_$corner.sdc} message]
  log_end
  set file [open $out/flat_$corner.read.log]
  set warnings [lsearch -all -inline -regexp [split [read $file] "\n"] {^(Warning|Error)}]
  close $file
  if {$status || [llength $warnings]} {
    fail "the constraints did not fit the layout: [expr {$status ? $message : [lindex $warnings 0]}]"
  }

  # an input that nothing reads has no path
  set file [open $out/flat_$corner.tsv w]
  dict for {name figures} [port_slacks] {
    set net [[[sta::get_port_pin [get_ports $name]] term] net]
    if {[lindex $figures 0] eq "input" && ($net eq "NULL" || ![llength [get_pins -of_objects $net]])} {
      lset figures 1 INF
      lset figures 2 INF
    }
    puts $file [join [list $name {*}$figures] "\t"]
  }
  close $file

  # each reset's paths in the layout: every one on its bound, and none to an output, which the model's
  # false path would hide
  set file [open $::env(RESETS) w]
  dict for {name bound} $resets {
    set ends [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 100 -endpoint_path_count 1]
    set bounded [expr {[llength $ends] > 0}]
    foreach end $ends {
      if {![$end is_path_delay]} {
        set bounded 0
      }
    }
    set outputs [lsort -unique [lmap end [find_timing_paths -from [get_ports $name] -to [all_outputs] -unconstrained \
      -path_delay min_max -group_path_count 100] {get_full_name [$end pin]}]]
    puts $file [join [list $name $bound [get_property [get_ports $name] slack_max] $bounded [llength $ends] [join $outputs ,]] "\t"]
  }
  close $file

  set file [open $out/arcs_$corner.tsv w]
  foreach name $arc_ports {
    puts $file [join [list $name {*}[arc_times $name]] "\t"]
  }
  close $file
  puts "flat: port slacks of [llength [get_ports *]] ports and paths of [dict size $resets] resets at $corner"
  exit 0
}

# the model behind a top that only wires its ports, with the block's own OCV applied to its arcs as a
# chip applies its own
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
if {[catch {read_liberty $model} message]} {
  fail "read_liberty stopped: $message"
}
set cells [get_lib_cells -quiet */rda]
if {[llength $cells] != 1} {
  fail "[llength $cells] cells named rda"
}
set ranges {}
set directions {}
foreach pin [get_lib_pins */rda/*] {
  set name [get_name $pin]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend ranges $bus $bit
    dict set directions $bus [get_property $pin direction]
  } elseif {![dict exists $ranges $name]} {
    dict set ranges $name {}
    dict set directions $name [get_property $pin direction]
  }
}
set declarations {}
set connections {}
dict for {name bits} $ranges {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections "    .$name\($name\)"
}
set file [open $out/top_$corner.v w]
puts $file "module top ([join [dict keys $ranges] {, }]);"
puts $file [join $declarations "\n"]
puts $file "  rda u_rda (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file
read_verilog $out/top_$corner.v
link_design top

# constraints on the block's inside have nothing to hold at the top
set file [open $out/model_$corner.sdc w]
puts $file [join [lsearch -all -inline -not -regexp $statements {get_pins|get_cells|get_lib_cells|^current_design}] "\n"]
close $file
log_begin $out/model_$corner.read.log
set status [catch {read_sdc $out/model_$corner.sdc} message]
log_end
set file [open $out/model_$corner.read.log]
set warnings [lsearch -all -inline -regexp [split [read $file] "\n"] {^(Warning|Error)}]
close $file
if {$status || [llength $warnings]} {
  fail "the constraints did not fit the model: [expr {$status ? $message : [lindex $warnings 0]}]"
}

# Under a derate statement the top keeps its own derates off the block and applies the statement alone,
# so that a statement without the block's derate shows.
set derate [expr {[info exists ::env(DERATE)] ? $::env(DERATE) : ""}]
if {$derate ne ""} {
  foreach kind {-cell_delay -cell_check} {
    foreach side {-early -late} {
      set_timing_derate $kind $side 1.0 $cells
    }
  }
  log_begin $out/derate_$corner.read.log
  set status [catch {read_sdc $derate} message]
  log_end
  set file [open $out/derate_$corner.read.log]
  set warnings [lsearch -all -inline -regexp [split [read $file] "\n"] {^(Warning|Error)}]
  close $file
  if {$status || [llength $warnings]} {
    fail "the derate statement $derate did not read: [expr {$status ? $message : [lindex $warnings 0]}]"
  }
}
set model_slacks [port_slacks]

# A reset is asserted asynchronously and released through a synchronizer inside the block, so the model
# must carry no arc to or from it. The block's own bound on its paths stands in the hand-off constraints,
# and the layout must meet it.
set faults {}
foreach arcs [[lindex $cells 0] timing_arc_sets] {
  set from [$arcs from]
  set from [expr {$from eq "NULL" ? "" : [get_name $from]}]
  set to [get_name [$arcs to]]
  if {[dict exists $resets $to]} {
    lappend faults "reset $to has a [$arcs role] arc to $from in the model"
  } elseif {[dict exists $resets $from]} {
    lappend faults "reset $from has a [$arcs role] arc to $to in the model"
  }
}
if {[catch {open $::env(RESETS)} file]} {
  fail "cannot read $::env(RESETS)"
}
set reset_lines [lsearch -all -inline -not [split [read $file] "\n"] {}]
close $file
set reset_slacks {}
foreach line $reset_lines {
  lassign [split $line "\t"] name bound slack bounded ends outputs
  dict set reset_slacks $name $slack
  if {![dict exists $resets $name] || [dict get $resets $name] != $bound} {
    fail "the layout's figures give reset $name a bound of $bound ps, which the constraints do not"
  }
  if {!$bounded} {
    lappend faults "reset $name: [expr {$ends ? "a path not on its bound" : "no timed path"}] in the layout"
  } elseif {![string is double -strict $slack] || $slack < 0} {
    lappend faults "reset $name: its bound of $bound ps fails in the layout (slack $slack ps)"
  }
  if {$outputs ne ""} {
    lappend faults "reset $name reaches $outputs in the layout, which the model leaves out"
  }
  if {![dict exists $model_slacks $name]} {
    fail "reset $name is missing from the model"
  }
}
if {[lsort [dict keys $reset_slacks]] ne [lsort [dict keys $resets]]} {
  fail "resets [lsort [dict keys $reset_slacks]] in the layout's figures, [lsort [dict keys $resets]] in the constraints"
}

# The model may promise at most 2 ps more slack than the layout, about the error of interpolating its
# tables between the sampled slews. It may promise less by up to 2% of the core period, which only costs
# the chip margin that its repair can make up.
set optimistic 2.0
set pessimistic [expr {0.02 * [get_property [get_clocks clk] period]}]

set file [open $::env(FLAT)]
set lines [lsearch -all -inline -not [split [read $file] "\n"] {}]
close $file
if {[llength $lines] != [dict size $model_slacks]} {
  fail "[llength $lines] ports in the layout, [dict size $model_slacks] in the model"
}
set report [open $out/compare_$corner.tsv w]
puts $report "port\tcheck\tflat_ps\tmodel_ps\tmodel_minus_flat_ps"
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks [get_full_name $source]
  }
}
set compared 0
set worst {optimistic {-1e9 {}} pessimistic {1e9 {}}}
foreach line $lines {
  lassign [split $line "\t"] name direction flat_max flat_min
  if {![dict exists $model_slacks $name]} {
    fail "port $name is missing from the model"
  }
  lassign [dict get $model_slacks $name] model_direction model_max model_min
  # a clock port's slack is that of the paths inside the block, which the model leaves out
  if {$name in $clocks || [dict exists $resets $name]} continue
  if {$model_direction ne $direction} {
    fail "$name is $direction in the layout and $model_direction in the model"
  }
  foreach check {setup hold} flat [list $flat_max $flat_min] modelled [list $model_max $model_min] {
    set flat_timed [string is double -strict $flat]
    set model_timed [string is double -strict $modelled]
    if {$flat_timed && abs($flat) > 1e20} { set flat_timed 0 }
    if {$model_timed && abs($modelled) > 1e20} { set model_timed 0 }
    if {!$flat_timed && !$model_timed} continue
    if {$flat_timed != $model_timed} {
      lappend faults "$name $check: [expr {$flat_timed ? "no arc in the model" : "an arc in the model but no path in the layout"}]"
      continue
    }
    set difference [expr {$modelled - $flat}]
    puts $report [format "%s\t%s\t%.2f\t%.2f\t%.2f" $name $check $flat $modelled $difference]
    incr compared
    if {$difference > [lindex [dict get $worst optimistic] 0]} {
      dict set worst optimistic [list $difference "$name $check"]
    }
    if {$difference > $optimistic} {
      lappend faults [format "%s %s: model %.1f ps, layout %.1f ps" $name $check $modelled $flat]
    }
    if {$difference < [lindex [dict get $worst pessimistic] 0]} {
      dict set worst pessimistic [list $difference "$name $check"]
    }
    if {$difference < -$pessimistic} {
      lappend faults [format "%s %s: model %.1f ps, layout %.1f ps" $name $check $modelled $flat]
    }
  }
}
close $report

# One clock to output and one input's checks, model under the derate statement against the layout's
# paths under the sign-off's derates, within 2 ps either way.
set arc_figures {}
if {$derate ne ""} {
  set tolerance 2.0
  if {[catch {open $::env(FLAT_ARCS)} file]} {
    fail "cannot read $::env(FLAT_ARCS)"
  }
  set flat_arcs {}
  foreach line [lsearch -all -inline -not [split [read $file] "\n"] {}] {
    lassign [split $line "\t"] name late early
    dict set flat_arcs $name [list $late $early]
  }
  close $file
  foreach name $arc_ports {
    if {![dict exists $flat_arcs $name]} {
      fail "arc $name is missing from the layout's figures"
    }
    if {[get_property [get_ports $name] direction] eq "output"} {
      set kinds {{clock to output late} {clock to output early}}
    } else {
      set kinds {{setup latest arrival} {hold earliest arrival}}
    }
    foreach kind $kinds modelled [arc_times $name] flat [dict get $flat_arcs $name] {
      if {![string is double -strict $flat]} {
        fail "arc $name $kind: no figure in the layout's file ($flat)"
      }
      set text [format "arc %s %s: model %.2f ps, layout %.2f ps from the clock edge at the port" $name $kind $modelled $flat]
      lappend arc_figures [format "%s %s %.2f ps (layout %.2f)" $name $kind $modelled $flat]
      if {abs($modelled - $flat) > $tolerance} {
        lappend faults "$text, more than $tolerance ps apart"
      }
    }
  }
}

foreach fault $faults {
  puts "FAIL $label: $fault"
}
if {[llength $faults]} {
  fail "[llength $faults] faults in [dict size $resets] resets and $compared port checks (within +$optimistic /\
 -[format %.1f $pessimistic] ps) at $corner"
}
set reset_figures [lmap {name slack} $reset_slacks {format "%s %+.1f ps" $name $slack}]
set verdict [format "PASS %s: %d port checks at %s within +%.1f / -%.1f ps of the layout; most optimistic %+.2f ps (%s),\
 most pessimistic %+.2f ps (%s); resets without an arc in the model, each bound met in the layout (%s)" $label $compared \
  $corner $optimistic $pessimistic {*}[dict get $worst optimistic] {*}[dict get $worst pessimistic] [join $reset_figures {, }]]
if {$derate ne ""} {
  append verdict "; under [file tail $derate], within $tolerance ps of the layout: [join $arc_figures {, }]"
}
puts $verdict
