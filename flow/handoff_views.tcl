set platform $::env(PLATFORM_DIR)
set views $::env(HANDOFF_DIR)
set work $views/work

foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef} {
  read_lef $platform/lef/$lef
}

# one corner a session for the timing views, since with several loaded the fast view takes the slow
# corner's clock to output
if {$::env(HANDOFF_VIEW) eq "timing"} {
  set corner $::env(CORNER)
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
}

read_def $work/final.def
set block [ord::get_db_block]

switch $::env(HANDOFF_VIEW) {
  layout {
    # netlist with supplies, without the cells that have no logic
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -include_pwr_gnd -remove_cells $physical $views/rda_pg.v

    # The keep-out's routing blockages would become obstructions on M1 to M5, which must stay open for
    # the monitor, so they are taken out of the abstract. No wire of the block lies there.
    foreach blockage [$block getBlockages] {
      set keepout [$blockage getBBox]
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] >= [$keepout xMin] && [$box yMin] >= [$keepout yMin] &&
            [$box xMax] <= [$keepout xMax] && [$box yMax] <= [$keepout yMax]} {
          puts "abstract: keep-out open on [[$box getTechLayer] getName]"
          odb::dbObstruction_destroy $obstruction
        }
      }
    }

    # Supply pins are the M9 straps that the bumps feed, cut at the die's edge. The stubs of the lower
    # layers at the edge are no pins for the chip's grid.
    set die [$block getDieArea]
    foreach net {VDD VSS} {
      set bterm [$block findBTerm $net]
      set straps {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M9"} {
            lappend straps [list [$box getTechLayer] [$box xMin] [expr {max([$box yMin], [$die yMin])}] \
              [$box xMax] [expr {min([$box yMax], [$die yMax])}]]
          }
        }
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      foreach strap $straps {
        odb::dbBox_create $bpin {*}$strap
      }
      $bpin setPlacementStatus FIRM
      puts "abstract: $net pin of [llength $straps] M9 straps"
    }

    write_abstract_lef $views/rda.lef
  }

  timing {
    read_spef $views/rda_$corner.spef

    # A driving cell on the clock port would be counted into every arc of the model, so the model is
    # written from a copy of the functional constraints without them.
    set file [open $views/rda_func.sdc]
    set text [read $file]
    close $file
    set lines [lsearch -all -inline -not [split $text "\n"] set_driving_cell*]

    # The resets are the ports bounded by a set_max_delay from them alone. Each is asserted
    # asynchronously and released through a synchronizer inside the block, so the chip owes it no setup
    # or hold to a clock. The model writer would fold the clock insertion delay into a setup arc, which
    # reads the bound up to 230 ps optimistic at SS, so the resets are false paths in the model's
    # constraints alone. The hand-off constraints keep each bound.
    set resets {}
    foreach statement [split [string map [list "\\\n" " "] $text] "\n"] {
      if {[regexp {^set_max_delay } $statement] && [regexp { -from } $statement]
          && ![regexp { -(to|through|rise_to|fall_to|rise_through|fall_through) } $statement]
          && ![regexp {get_(pins|clocks|cells|nets)} $statement]} {
        lappend resets {*}[lmap {match name} [regexp -all -inline {get_ports \{([^ {}]+)\}} $statement] {set name}]
      }
    }
    if {![llength $resets]} {
      error "no reset bounded by set_max_delay in $views/rda_func.sdc"
    }
    puts "timing model: resets [lsort -unique $resets] are false paths in the model's constraints"
    lappend lines "# resets are asserted asynchronously and released through synchronizers inside the block:"
    lappend lines "# no timing arc to a clock in the model, the bound stays in the hand-off constraints"
    lappend lines "set_false_path -from \[get_ports {[lsort -unique $resets]}\]"

    set file [open $work/rda_func_model.sdc w]
    puts $file [join $lines "\n"]
    close $file
    read_sdc $work/rda_func_model.sdc

    write_timing_model -library_name rda_$corner -cell_name rda $views/rda_$corner.lib

    # The model writer puts the derates into the check arcs alone, in every form that set_timing_derate
    # takes, and writes the clock to output and clock tree arcs at nominal delay. Where asked, the derate
    # that a top must give those arcs is stated beside the models.
    if {[info exists ::env(DERATE_FILE)] && $::env(DERATE_FILE) ne ""} {
      set factors {}
      foreach line $lines {
        if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side factor]} {
          dict set factors $side $factor
        }
      }
      if {[dict size $factors] != 2} {
        error "no early and late derate for the whole design in $views/rda_func.sdc"
      }
      set file [open $::env(DERATE_FILE) w]
      puts $file "# rda timing models rda_SS.lib, rda_TT.lib and rda_FF.lib: their setup, hold, pulse width and period"
      puts $file "# checks carry the block's on-chip variation, but their clock to output and clock tree arcs are at"
      puts $file "# nominal delay, because the model writer applies derates to checks only. Read this file after the"
      puts $file "# chip's own derates, so that the block's delays take its derate and its checks take no second one."
      foreach kind {cell_delay cell_check} {
        foreach side {early late} {
          set factor [expr {$kind eq "cell_delay" ? [dict get $factors $side] : 1.0}]
          puts $file [format "set_timing_derate -%s -%s %.3f \[get_lib_cells {rda_*/rda}\]" $kind $side $factor]
        }
      }
      close $file
      puts "timing model: derate of the delay arcs stated in $::env(DERATE_FILE)"
    }
  }
}
