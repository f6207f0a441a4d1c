# Timing ECO of release 1.3 on its routed layout. The sign-off's extraction
# read a few paths and nets worse than the routed repair's own (Specification,
# Timing ECO), so this stage repairs on the sign-off's
# parasitics of the final layout, moves only new and resized cells, and
# routes again only the nets whose pins changed.
#   repair: sign-off parasitics, repair, legalization, incremental global route
#   route:  detailed routing and antenna repair of the changed nets
#   fill:   fill cells, then the flow's final report and GDS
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

proc cell_masters {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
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

proc eco_figures {label} {
  puts [format "eco: %s: worst setup %.3f ns, setup TNS %.3f ns, worst hold %.3f ns" \
    $label [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}]]
}

# nets whose standard cell pins break a slew or capacitance limit at a corner
proc eco_violating_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# nets on the paths that miss a setup margin, whose driver's output slew at
# the slow corner is over a bound
proc eco_slow_path_nets {margin slew} {
  set nets {}
  foreach end [find_timing_paths -path_delay max -group_path_count 50 -slack_max $margin -sort_by_slack] {
    foreach pin [[$end path] pins] {
      if {[sta::pin_direction $pin] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [string match clkbuf* [$inst getName]]} continue
      if {[get_property $pin slew_max] < $slew} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# the slew and capacitance repair on the given nets alone
proc eco_repair_nets {nets slew_margin cap_margin} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && $net ni $nets} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# sizes of a cell's own function that the flow may use
proc eco_sizes {master} {
  if {![regexp {^(sg13g2_.*_)([0-9]+)$} [$master getName] -> stem drive]} {
    return {}
  }
  set sizes {}
  foreach other {1 2 4 8 16} {
    set name $stem$other
    if {$other == $drive || [lsearch -exact $::env(DONT_USE_CELLS) $name] >= 0} continue
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      lappend sizes $name
    }
  }
  return $sizes
}

proc eco_slacks {} {
  list [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}]
}

# Sizing by trial on the worst path: each driver on it is tried at every
# other size of its function, the timer reads the whole design again, and
# the one change that gains most in worst slack, then in total negative
# slack, without taking hold under its margin, is kept. The sign-off's
# parasitics stay on every net whose pins are unchanged.
proc eco_trial_sizing {setup_margin hold_margin most} {
  set kept 0
  set tried 0
  while {$kept < $most} {
    lassign [eco_slacks] wns tns whs
    if {$wns >= $setup_margin} break
    set end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set best ""
    set best_score {0 0}
    foreach pin [[$end path] pins] {
      if {[sta::pin_direction $pin] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
      if {[string match clkbuf* $name] || [string match clkload* $name] || [string match *lgcp* [[$inst getMaster] getName]]} continue
      set own [[$inst getMaster] getName]
      foreach size [eco_sizes [$inst getMaster]] {
        replace_cell [get_cells $name] $size
        lassign [eco_slacks] new_wns new_tns new_whs
        replace_cell [get_cells $name] $own
        incr tried
        if {$new_whs < min($hold_margin, $whs)} continue
        set score [list [expr {round(($new_wns - $wns) * 1000)}] [expr {round(($new_tns - $tns) * 1000)}]]
        if {[lindex $score 0] < 0} continue
        if {[lindex $score 0] > [lindex $best_score 0] ||
            ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] > [lindex $best_score 1])} {
          set best [list $name $own $size]
          set best_score $score
        }
      }
    }
    if {$best eq ""} break
    lassign $best name own size
    replace_cell [get_cells $name] $size
    incr kept
    lassign [eco_slacks] wns tns whs
    puts [format "eco: sized %s from %s to %s: worst setup %.3f ns, TNS %.3f ns, worst hold %.3f ns" $name $own $size $wns $tns $whs]
  }
  puts "eco: $kept cells sized by trial, $tried trials"
}

# the clock pins of the core clock's registers and macros
proc eco_clock_sinks {} {
  set sinks [all_registers -clock [get_clocks clk] -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sinks [get_pins "[$inst getName]/A_CLK"]
    }
  }
  return $sinks
}

proc eco_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  expr {[string is double -strict $arrival] ? $arrival : 0.0}
}

# the clock buffers between the clock port and a sink, in order from the sink
proc eco_clock_buffers {pin} {
  set buffers {}
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      lappend buffers $driver
      set iterm [$driver findITerm A]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set iterm [$driver findITerm CLK]
    } else {
      break
    }
  }
  return $buffers
}

# Insertion delay: the late clock arrival at the slow corner of every sink
# stays within the Specification's limit less a margin. The clock buffers
# on the way to the latest sink are tried at every other size; the change
# that lowers the latest arrival most, without taking setup or hold under
# their margins, is kept.
proc eco_trial_clock_sizing {limit setup_margin hold_margin most} {
  set sinks [eco_clock_sinks]
  set latest_arrival 0.0
  foreach pin $sinks {
    set latest_arrival [expr {max($latest_arrival, [eco_arrival $pin])}]
  }
  set watched [lmap pin $sinks {expr {[eco_arrival $pin] > $limit - 0.4 ? $pin : [continue]}}]
  puts [format "eco: latest clock arrival %.3f ns, %d sinks within 0.4 ns of the %.3f ns aim" $latest_arrival [llength $watched] $limit]
  set kept 0
  set tried 0
  while {$kept < $most} {
    set latest ""
    set latest_arrival 0.0
    foreach pin $watched {
      set arrival [eco_arrival $pin]
      if {$arrival > $latest_arrival} {
        set latest_arrival $arrival
        set latest $pin
      }
    }
    if {$latest_arrival <= $limit} break
    lassign [eco_slacks] wns tns whs
    set best ""
    set best_arrival $latest_arrival
    foreach buffer [eco_clock_buffers $latest] {
      set name [$buffer getName]
      set own [[$buffer getMaster] getName]
      if {[$buffer isDoNotTouch]} continue
      foreach size [eco_sizes [$buffer getMaster]] {
        replace_cell [get_cells $name] $size
        incr tried
        set arrival 0.0
        foreach pin $watched {
          set arrival [expr {max($arrival, [eco_arrival $pin])}]
        }
        lassign [eco_slacks] new_wns new_tns new_whs
        replace_cell [get_cells $name] $own
        if {$new_wns < min($setup_margin, $wns) || $new_whs < min($hold_margin, $whs)} continue
        if {$arrival < $best_arrival - 0.001} {
          set best [list $name $own $size]
          set best_arrival $arrival
        }
      }
    }
    if {$best eq ""} break
    lassign $best name own size
    replace_cell [get_cells $name] $size
    incr kept
    lassign [eco_slacks] wns tns whs
    puts [format "eco: clock buffer %s from %s to %s: latest clock arrival %.3f ns, worst setup %.3f ns, worst hold %.3f ns" \
      $name $own $size $best_arrival $wns $whs]
  }
  puts "eco: $kept clock buffers sized by trial, $tried trials"
}

if {$step eq "repair"} {
  # The sign-off's parasitics of this very layout, for each corner.
  foreach {corner spef} $::env(ECO_SPEF) {
    read_spef -corner $corner $spef
  }
  eco_figures "sign-off parasitics, before"
  report_checks -path_delay max -group_path_count 5 -format end
  report_check_types -max_slew -max_capacitance -violators

  # Fill cells go, so that new and resized cells find room; decoupling
  # cells are placed cells of the layout and stay.
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "eco: $removed fill cells removed"
  # Decap cells that the fill pass placed outside the strip's group stay
  # fixed, as the flow's own are, so that legalization does not take one off
  # its rail; those of the strip's group stay inside its fence anyway.
  set fixed 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"
        && [$inst getGroup] eq "NULL"} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  puts "eco: $fixed decap cells of the fill pass fixed"
  set before [cell_masters]
  set pins_before [net_pins]

  global_route -start_incremental

  # Slew and capacitance: only the nets over a limit are repaired, since the
  # repair of every net also rebuilds nets ahead of reset pins whose new
  # wires it can only estimate. Pins of the macros, whose Liberty gives their
  # outputs no load, are left out, as the sign-off leaves them.
  set over [eco_violating_nets]
  puts "eco: [llength $over] nets over a slew or capacitance limit: [lmap net $over {$net getName}]"
  eco_repair_nets $over $::env(CANGW_ECO_SLEW_MARGIN) $::env(CANGW_ECO_CAP_MARGIN)
  eco_figures "after the slew and capacitance repair"

  # Setup: the repair's own passes read each changed net from its estimate
  # and took every move back. The late paths are slow where a weak driver
  # runs a long wire, so those nets get the slew repair with a tight target.
  for {set round 1} {$round <= 2 && [sta::worst_slack_cmd max] * 1e9 < $::env(CANGW_ECO_SETUP_MARGIN)} {incr round} {
    set slow [eco_slow_path_nets $::env(CANGW_ECO_SETUP_MARGIN) $::env(CANGW_ECO_PATH_SLEW)]
    puts "eco: round $round, [llength $slow] slow nets on late paths: [lmap net $slow {$net getName}]"
    if {![llength $slow]} break
    eco_repair_nets $slow $::env(CANGW_ECO_PATH_SLEW_MARGIN) $::env(CANGW_ECO_CAP_MARGIN)
    eco_figures "after round $round on late paths"
  }
  report_checks -path_delay max -slack_max $::env(CANGW_ECO_SETUP_MARGIN) -group_path_count 3 -fields {cap slew fanout} -digits 3
  if {[sta::worst_slack_cmd min] * 1e9 < $::env(CANGW_ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(CANGW_ECO_HOLD_MARGIN)
  }

  eco_trial_sizing $::env(CANGW_ECO_SETUP_MARGIN) $::env(CANGW_ECO_HOLD_MARGIN) $::env(CANGW_ECO_MOST_SIZINGS)
  eco_trial_clock_sizing $::env(CANGW_ECO_INSERTION_AIM) $::env(CANGW_ECO_SETUP_MARGIN) $::env(CANGW_ECO_HOLD_MARGIN) \
    $::env(CANGW_ECO_MOST_SIZINGS)
  report_checks -path_delay max -slack_max $::env(CANGW_ECO_SETUP_MARGIN) -group_path_count 3 -fields {cap slew fanout} -digits 3
  eco_figures "after repair, changed nets estimated"

  # A repeater on a net into the strip joins the strip, as in every stage.
  aon_adopt_repeaters

  # New and resized cells move, and so may the cells within a few microns of
  # them, so that a larger cell finds room beside its place; every other
  # cell is locked. A cell legalized far from its place would undo the
  # repair, so the stage stops on one.
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(CANGW_ECO_NEIGHBOURHOOD) * $dbu)}]
  set changed_boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      set box [$inst getBBox]
      lappend changed_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  # With CANGW_ECO_HOLD_CLOCK set, an unchanged cell on a clock net stays
  # where it is too, so that no clock net loses its wires: a rerouted leaf
  # net read up to 0.15 ns later at sign-off than the tree's own.
  set hold_clock [expr {[info exists ::env(CANGW_ECO_HOLD_CLOCK)] && $::env(CANGW_ECO_HOLD_CLOCK)}]
  set locked {}
  set movable [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set near 0
    foreach area $changed_boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set near 1
        break
      }
    }
    set name [$inst getName]
    if {$near && $hold_clock && [dict exists $before $name] \
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set near 0
          break
        }
      }
    }
    if {$near} {
      dict set movable $inst [$inst getLocation]
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  set farthest 0.0
  set farthest_name ""
  dict for {inst place} $movable {
    lassign $place x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name [$inst getName]
    }
  }
  puts [format "eco: %d cells free to move near %d new or changed cells, %d locked; the farthest, %s, moved %.1f um" \
    [dict size $movable] [llength $changed_boxes] [llength $locked] $farthest_name $farthest]
  if {$farthest > $::env(CANGW_ECO_MOST_MOVE)} {
    error "eco: $farthest_name moved $farthest um in legalization, more than $::env(CANGW_ECO_MOST_MOVE) um"
  }
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend moved $inst
    }
  }
  set added 0
  set resized 0
  foreach inst $moved {
    if {[dict exists $before [$inst getName]]} {
      incr resized
    } else {
      incr added
    }
  }
  puts "eco: $added cells added, $resized resized or moved"
  foreach inst [lrange $moved 0 30] {
    set name [$inst getName]
    puts "eco: moved [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [expr {[dict exists $before $name] ? [dict get $before $name] : "new"}]"
  }

  # Every net whose pins changed or whose cells moved loses its wires, so
  # that the incremental global route and the detailed router take it anew.
  set changed [dict create]
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set changed $name [$block findNet $name]
    }
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  set unwired 0
  foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "eco: [dict size $changed] nets changed, $unwired of them lost their wires"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  write_db $results/eco_1_repair.odb
}

# The kit's diode also ties to the supply, so new diodes on nets that are
# high in sleep are taken out again, as in the flow's antenna repair.
if {$step eq "route"} {
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    set diodes [aon_diodes]
    repair_antennas sg13g2_antennanp -ratio_margin 10
    aon_sort_diodes [lmap diode [aon_diodes] {expr {$diode in $diodes ? [continue] : $diode}}]
    detailed_route {*}$route_args
  }
  puts "eco: [check_antennas] antenna violations left"
  check_placement -verbose
  write_db $results/eco_2_route.odb
}

if {$step eq "fill"} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  write_db $results/6_1_fill.odb
  write_sdc -no_timestamp $results/6_1_fill.sdc
  file copy -force $results/6_1_fill.sdc $results/6_final.sdc
}
