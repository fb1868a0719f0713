source [file dirname [info script]]/layout_load.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports
set routed {}
foreach name [split [string trim [exec cat $::env(ROUTE_NETS)]] \n] {
  dict set routed $name 1
}

# The router moves untouched wires to make way, so every net that is not routed here is held: its
# wires become special wires of the same net, which the router leaves where they are.
set held 0
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $routed [$net getName]]} {
    dict set routed [$net getName] 2
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
dict for {name state} $routed {
  if {$state != 2} {
    error "held route: no signal net $name"
  }
}
puts "held route: $held nets held with $shapes shapes, [dict size $routed] nets to route"

# areas where a new wire must not go, such as those that the base's abstract leaves free
if {[info exists ::env(BLOCKAGES)]} {
  set blocked 0
  foreach line [split [string trim [exec cat $::env(BLOCKAGES)]] \n] {
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    incr blocked
  }
  puts "held route: $blocked routing blockages"
}

# only the listed nets are left to route, on the stage's layers
lassign [split $::env(ROUTE_LAYERS) -] bottom top
set_routing_layers -signal $::env(ROUTE_LAYERS)
# a few short nets: the guides may cross a full edge, and the detailed route must end clean
global_route -verbose -allow_congestion
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/held_drc.rpt -no_timing -verbose 1
# Violations between held wires and the session's blockages alone are not in the layout, since neither
# moves and the blockages are not written; only those on a routed net count.
set drc [detailed_route_num_drvs]
if {$drc} {
  set report [read [open $reports/held_drc.rpt]]
  set own 0
  foreach violation [lrange [split [string map [list "violation type:" \x01] $report] \x01] 1 end] {
    foreach name [dict keys $routed] {
      if {[string first "net:$name " [string map {\n " "} "$violation "]] >= 0} {
        incr own
        break
      }
    }
  }
  if {$own || ![info exists ::env(BLOCKAGES)]} {
    error "held route: the router left $drc violations, $own of them on routed nets, listed in $reports/held_drc.rpt"
  }
  puts "held route: $drc violations between held wires and the blockages alone, none on a routed net"
}

# the routed nets' wires, checked for layers and opens
set bad 0
foreach name [dict keys $routed] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    puts "held route: $name has no wire"
    incr bad
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {![$shape isVia]} {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level < [[[ord::get_db_tech] findLayer $bottom] getRoutingLevel] - 1 ||
          $level > [[[ord::get_db_tech] findLayer $top] getRoutingLevel]} {
        puts "held route: $name has wire on [[$shape getTechLayer] getName]"
        incr bad
        break
      }
    }
  }
}
if {$bad} {
  error "held route: $bad routed nets are open or off their layers"
}
puts "held route: [dict size $routed] nets routed on $bottom to $top with no violation"

write_def $::env(OUT_DEF)
