source [file dirname [info script]]/read_final.tcl

set mode $::env(MODE)
set out $::env(CHECKS_DIR)
set spread_pct 5.0
set port_groups {
  clk {inputs {dfi0_* dfi1_* cmd_* ret0_ready ret1_ready} outputs {cmd_ready ret0_* ret1_*}}
  reg_clk {inputs {reg_req reg_write reg_addr* reg_wdata*} outputs {reg_ack reg_rdata*}}
  tck {inputs {tms tdi} outputs {tdo tdo_en}}
}

# clock path slew limits as the timer holds them
write_sdc $out/$mode.$corner.sdc
set limits {}
set file [open $out/$mode.$corner.sdc]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_max_transition\s.*-clock_path\s+(?:-\S+\s+)*([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value clocks]} {
    foreach clock $clocks {
      dict set limits $clock [expr {[dict exists $limits $clock] ? min([dict get $limits $clock], $value) : $value}]
    }
  }
}
close $file

# the tree, from the port through buffers, inverters and clock gates to the clock pins of registers, latches and macros
proc walk_tree {port} {
  set tree [list $port 0]
  set sinks {}
  set others {}
  set queue [list [list [get_nets [get_full_name $port]] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      lappend tree $pin $inversions
      if {[get_property $pin is_register_clock] || [[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
        lappend sinks $pin $inversions
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set parity [expr {$inversions + [get_property $cell is_inverter]}]
        lappend tree $output $parity
        lappend queue [list [get_nets -of_objects $output] $parity]
      } else {
        lappend others $pin
      }
    }
  }
  return [list $tree $sinks $others]
}

proc sequential {cell} {
  set master [get_property $cell ref_name]
  if {![info exists ::sequential($master)]} {
    set ::sequential($master) 0
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        set ::sequential($master) 1
      }
    }
  }
  return $::sequential($master)
}

# registers reached from ports through logic, forward from inputs or backward from outputs
proc cone {ports direction} {
  set found {}
  set seen {}
  set queue [lmap port $ports {get_nets [get_full_name $port]}]
  set toward [expr {$direction eq "output" ? "input" : "output"}]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $toward"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[sequential $cell]} {
        lappend found $cell
        continue
      }
      foreach next [get_pins -quiet -of_objects $cell -filter "direction == $direction"] {
        set next_net [get_nets -quiet -of_objects $next]
        if {$next_net ne ""} {
          lappend queue $next_net
        }
      }
    }
  }
  return $found
}

proc stats {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $high $mean]
}

set faults {}
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set period [get_property $clock period]
  set port [lindex [get_property $clock sources] 0]
  lassign [walk_tree $port] tree sinks others
  if {![llength $sinks]} {
    lappend faults "$name reaches no register"
    continue
  }

  # Insertion of the rising edge at each clock pin, counted from the source edge that causes it. A pin
  # that the rising edge does not reach is a fault, such as one behind a clock gate whose rising arc the
  # timer has turned off under case analysis.
  set insertion {}
  set unclocked 0
  set unclocked_pins {}
  foreach {pin inversions} $sinks {
    set rise [get_property $pin arrival_max_rise]
    if {[string is double -strict $rise] && abs($rise) < 1e6} {
      dict set insertion [get_full_name $pin] [expr {$rise - ($inversions % 2 ? $period / 2.0 : 0.0)}]
    } elseif {[incr unclocked] <= 2} {
      lappend unclocked_pins [get_full_name $pin]
    }
  }
  if {$unclocked} {
    lappend faults "$name has $unclocked clock pins that no rising edge reaches, such as [join $unclocked_pins {, }]"
    continue
  }
  lassign [stats [dict values $insertion]] low high mean

  # registers on the ports of this clock, against the mean of all its registers
  set port_registers {}
  if {[dict exists $port_groups $name]} {
    set inputs [get_ports -quiet [dict get $port_groups $name inputs] -filter "direction == input"]
    set outputs [get_ports -quiet [dict get $port_groups $name outputs] -filter "direction == output"]
    foreach cell [concat [cone $inputs output] [cone $outputs input]] {
      dict set port_registers [get_full_name $cell] 1
    }
  }
  set furthest 0.0
  set counted 0
  dict for {pin time} $insertion {
    if {[dict exists $port_registers [file dirname $pin]]} {
      set furthest [expr {max($furthest, abs($time - $mean))}]
      incr counted
    }
  }

  # slew at every pin of the tree
  set worst_slew 0.0
  set worst_pin ""
  foreach {pin inversions} $tree {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      lappend faults "$name: no slew at [get_full_name $pin]"
      continue
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : ""}]
  if {$limit ne "" && $worst_slew > $limit} {
    lappend faults [format "%s: clock path slew %.1f ps at %s over the limit of %.1f ps" $name $worst_slew $worst_pin $limit]
  }

  puts [format "clocks: %s %s %s: %d clock pins, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps;\
port registers %d, furthest %.1f ps from the mean (%.0f%% of the period is %.1f ps, %s); tree slew worst %.1f ps over %d pins at %s, %s; %d other loads" \
    $mode $corner $name [dict size $insertion] $low $high $mean [expr {$high - $low}] \
    $counted $furthest $spread_pct [expr {$period * $spread_pct / 100.0}] \
    [expr {$furthest <= $period * $spread_pct / 100.0 ? "within" : "outside"}] \
    $worst_slew [expr {[llength $tree] / 2}] $worst_pin [expr {$limit eq "" ? "no -clock_path limit in the constraints" : "limit $limit ps"}] \
    [llength $others]][expr {[llength $others] ? " ([join [lmap pin [lrange $others 0 2] {get_full_name $pin}] {, }])" : ""}]
}

if {[llength $faults]} {
  puts "FAIL clocks $mode $corner: [join $faults {; }]"
  exit 1
}
puts "PASS clocks $mode $corner"
