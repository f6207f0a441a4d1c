source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(CANGW_FLOW)/eco.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set step $::env(ECO_STEP)
set results $::env(RESULTS_DIR)
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)]

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

proc report_moves {places} {
  set moved 0
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
      incr added
    } elseif {[dict get $places $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  puts "eco: $moved cells of the step's input moved, $added cells added"
}

if {$step eq "edit"} {
  remove_fillers
  set places [cell_places]
  set pins_before [net_pins]

  global_route -start_incremental
  source $::env(ECO_EDITS)
  foreach list {eco_added_cells eco_removed_cells eco_changed_nets} {
    if {![info exists $list]} {
      error "eco: the edits set no $list"
    }
  }

  # new and removed cells
  source $::env(CANGW_FLOW)/scan.tcl
  set added [dict create]
  foreach name $eco_added_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: added cell $name is not in the design"
    }
    set master [$inst getMaster]
    if {![$master isCore] || [string match u_aon* $name]} {
      error "eco: $name ([$master getName]) is no standard cell of the switched domain"
    }
    if {[$inst findITerm CLK] ne "NULL" && ([$master getName] ni $::scan_cells
        || [[$inst findITerm SCE] getNet] eq "NULL" || [[$inst findITerm SCD] getNet] eq "NULL")} {
      error "eco: the new register $name must be a scan flop stitched into a chain of the switched domain"
    }
    dict set added $name $inst
  }
  foreach name $eco_removed_cells {
    if {[$block findInst $name] ne "NULL"} {
      error "eco: removed cell $name is still in the design"
    }
  }

  # Each new cell starts at the mean of the centres of its nets' other
  # cells, each net weighed alike so that a wide net does not pull it away.
  # A cell that joins only new cells waits for a second pass. The fence of
  # the strip reaches 0.7 um into the row above it, so cells are kept above
  # the last whole row of the strip.
  set strip [lindex [[$block findRegion aon] getBoundaries] 0]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set strip_top [expr {[$strip yMin] + ([$strip yMax] - [$strip yMin]) / $row_height * $row_height}]
  set core [$block getCoreArea]
  set targets [dict create]
  set raised 0
  set unplaced [dict keys $added]
  for {set pass 0} {$pass < 2 && [llength $unplaced]} {incr pass} {
    set waiting {}
    foreach name $unplaced {
      set inst [dict get $added $name]
      set centres {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set boxes {}
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst && [[$other getInst] getPlacementStatus] ne "NONE"} {
            lappend boxes [[$other getInst] getBBox]
          }
        }
        foreach bterm [$net getBTerms] {
          foreach pin [$bterm getBPins] {
            lappend boxes [$pin getBBox]
          }
        }
        if {[llength $boxes]} {
          set x [tcl::mathop::+ {*}[lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2.0}}]]
          set y [tcl::mathop::+ {*}[lmap box $boxes {expr {([$box yMin] + [$box yMax]) / 2.0}}]]
          lappend centres [expr {$x / [llength $boxes]}] [expr {$y / [llength $boxes]}]
        }
      }
      if {![llength $centres]} {
        lappend waiting $name
        continue
      }
      set master [$inst getMaster]
      set count [expr {[llength $centres] / 2}]
      set x [expr {[tcl::mathop::+ {*}[lmap {x y} $centres {set x}]] / $count - [$master getWidth] / 2.0}]
      set y [expr {[tcl::mathop::+ {*}[lmap {x y} $centres {set y}]] / $count - [$master getHeight] / 2.0}]
      if {$y < $strip_top} {
        incr raised
      }
      set x [expr {round(min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]))}]
      set y [expr {round(min(max($y, $strip_top), [$core yMax] - [$master getHeight]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set targets $name [list $x $y]
    }
    set unplaced $waiting
  }
  if {[llength $unplaced]} {
    error "eco: [llength $unplaced] new cells join no placed cell, such as [lindex $unplaced 0]"
  }
  puts "eco: $raised new cells raised out of the strip"

  # legalize the new cells alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set dbu [$block getDbUnitsPerMicron]
  set distances [lmap {name target} $targets {
    lassign [[dict get $added $name] getLocation] x y
    expr {(abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])) / double($dbu)}
  }]
  puts [format "eco: %d new cells legalized, %.1f um on average and %.1f um at most from their targets" \
    [llength $distances] [expr {[tcl::mathop::+ 0 {*}$distances] / max(1, [llength $distances])}] \
    [tcl::mathfunc::max 0 {*}$distances]]
  report_moves $places

  # The new cells carry synthesis's sizes, and the released nets that they
  # borrow now drive more. Both are repaired on the placed wires while the
  # released cells keep their sizes and places, and the strip's nets stay
  # unbuffered.
  set held [eco_hold_strip_nets]
  set kept {}
  foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  estimate_parasitics -placement
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  unset_dont_touch [get_nets $held]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  report_moves $places
  set added [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $places [$inst getName]]} {
      dict set added [$inst getName] $inst
    }
  }

  # supplies and domain of the new cells
  global_connect
  foreach inst [dict values $added] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set expected [expr {$type eq "POWER" ? "VDD_SW" : "VSS"}]
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $expected} {
        error "eco: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
    if {[$inst getGroup] ne "NULL" || [[$inst getBBox] yMin] < $strip_top} {
      error "eco: [$inst getName] lies in the always-on strip"
    }
  }

  # Every net whose pins changed or moved loses its wires, so that the
  # incremental global route and the detailed router take it anew. Nets
  # whose pins differ from before the edits are taken too, since a stale
  # wire would still run to a removed pin.
  set changed [dict create]
  foreach name $eco_changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set changed $name $net
    }
  }
  set unlisted 0
  dict for {name pins} [net_pins] {
    if {![dict exists $changed $name] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins)} {
      dict set changed $name [$block findNet $name]
      incr unlisted
    }
  }
  puts "eco: $unlisted nets with changed pins are missing from eco_changed_nets"
  set unwired 0
  foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "eco: [dict size $changed] nets changed, $unwired of them lost their wires"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  write_db $results/eco_1_edit.odb
}

if {$step eq "route"} {
  detailed_route {*}$route_args
  puts "eco: [check_antennas] antenna violations after detailed routing"
  write_db $results/eco_2_route.odb
}

# The flow's hook after detailed routing repairs the extracted layout and
# routes again with the arguments that it reads from all_args, the name
# under which the flow's routing step keeps them.
# Released cells stay where they are during the repair: only the new cells
# and the repair's own buffers are legalized.
if {$step eq "repair"} {
  set places [cell_places]
  set released {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco1_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend released $inst
    }
  }
  set ::all_args $route_args
  source $::env(POST_DETAIL_ROUTE_TCL)
  foreach inst $released {
    $inst setPlacementStatus PLACED
  }
  report_moves $places

  # The kit's diode also ties to the supply, so new diodes on nets that are
  # high in sleep are taken out again, as in the flow's antenna repair.
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    set diodes [aon_diodes]
    repair_antennas sg13g2_antennanp -ratio_margin 10
    aon_sort_diodes [lmap diode [aon_diodes] {expr {$diode in $diodes ? [continue] : $diode}}]
    detailed_route {*}$route_args
  }
  puts "eco: [check_antennas] antenna violations left"
  check_placement -verbose
  write_db $results/eco_3_repair.odb
}

if {$step eq "fill"} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  write_db $results/6_1_fill.odb
  write_sdc -no_timestamp $results/6_1_fill.sdc
  file copy -force $results/6_1_fill.sdc $results/6_final.sdc
}
