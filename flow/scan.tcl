set ::scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set ::scan_cells {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}

proc scan_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: port $name is missing or unconnected"
  }
  return [$bterm getNet]
}

proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc scan_is_buffer {inst} {
  regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]
}

# Each flop is replaced by its scan twin under the same name, with the
# enable on scan_en. The data input is stitched after the first placement.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} {
      if {[$inst findITerm CLK] ne "NULL" && ![regexp {gcp_} $master] && $master ni $::scan_cells} {
        error "scan: [$inst getName] ($master) has no scan twin"
      }
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master]] $name]
    foreach {pin net} $pins {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops replaced by scan flops"
}

# The RTL ends a chain either on a tail flop, which loads the scan input in
# function and drives the scan output, or on a clamp of the scan output whose
# data input it ties off. A chain is stitched in ahead of the tail flop, or
# into the tied input of the clamp.
proc scan_tail_flop {in_port out_port} {
  set net [scan_port_net $in_port]
  set tails {}
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] getName] in $::scan_cells} {
        lappend tails $inst
      } elseif {[scan_is_buffer $inst]} {
        set next [[$inst findITerm X] getNet]
      }
    }
    set net $next
  }
  if {[llength $tails] == 0} {
    return ""
  }
  if {[llength $tails] > 1} {
    error "scan: $in_port loads [llength $tails] tail flops, one at most expected"
  }
  set tail [lindex $tails 0]
  set reach [list [[$tail findITerm Q] getNet]]
  for {set depth 0} {$depth < 6} {incr depth} {
    set next {}
    foreach net $reach {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $out_port} {
          return $tail
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst findITerm CLK] ne "NULL"} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set reach $next
  }
  error "scan: the tail flop [$tail getName] of $in_port does not reach $out_port"
}

proc scan_tied_pin {out_port} {
  set net [scan_port_net $out_port]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    if {[scan_is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach source [[$iterm getNet] getITerms] {
        if {[$source isOutputSignal] && [regexp {^sg13g2_tie(lo|hi)$} [[[$source getInst] getMaster] getName]]} {
          return $iterm
        }
      }
    }
    break
  }
  error "scan: $out_port has neither a tail flop nor a clamp with a tied input"
}

# The first stage of a synchronizer may feed only its second stage, so it
# never ends a chain into a clamp.
proc scan_single_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set loads 0
  set flop_data 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[[$iterm getMTerm] getName] eq "D"} {
      incr flop_data
    }
  }
  expr {$loads == 1 && $flop_data == 1}
}

# serpentine order in horizontal bands
proc scan_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# A later release cuts the chains by sectors around the scan ports instead
# of bands. The ports stand together on the south edge, and banded chains
# ended up to 1.5 mm north of their output clamps, further than a flop can
# drive. Seen from the mean place of the scan ports on the die's south
# edge, the flops fall into as many sectors of equal count as there are
# chains, east to west; each chain runs out through one half of its sector
# and back through the other, each half in serpentine rings, so that both
# its ends lie near the ports. The chain whose output port stands furthest
# east takes the eastern sector.
proc scan_ring_order {items band} {
  set keyed [lmap item $items {
    lassign $item angle radius inst
    set ring [expr {int($radius / $band)}]
    list $ring [expr {$ring % 2 ? -$angle : $angle}] $inst
  }]
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}
}

# The x of a scan port in database units: its pin where the pins are
# placed, else the place that the released pin placement gives it, which a
# later release reads before its pins are placed.
proc scan_port_x {name} {
  set block [ord::get_db_block]
  foreach bpin [[$block findBTerm $name] getBPins] {
    if {[$bpin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
      set box [$bpin getBBox]
      return [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
  }
  if {[info exists ::env(CANGW_RELEASED_PINS)] && [file exists $::env(CANGW_RELEASED_PINS)]} {
    set file [open $::env(CANGW_RELEASED_PINS)]
    set text [read $file]
    close $file
    if {[regexp "place_pin -pin_name [string map {\[ \\\[ \] \\\]} $name] \[^\n\]*-location \\x7b(\[0-9.\]+) " $text -> x]} {
      return [expr {$x * [$block getDbUnitsPerMicron]}]
    }
  }
  error "scan: $name has no placed pin and no released place"
}

proc scan_order_sectors {insts band chains} {
  set block [ord::get_db_block]
  set port_x {}
  set xs {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set x [scan_port_x "scan_out\[$chain\]"]
    lappend port_x [list $chain $x]
    lappend xs $x [scan_port_x "scan_in\[$chain\]"]
  }
  set px [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set py [[$block getDieArea] yMin]
  set keyed [lmap inst $insts {
    lassign [$inst getLocation] x y
    list [expr {atan2($y - $py, $x - $px)}] [expr {hypot($x - $px, $y - $py)}] $inst
  }]
  set keyed [lsort -real -index 0 $keyed]
  set length [expr {([llength $keyed] + $chains - 1) / $chains}]
  set order [lmap item [lsort -real -decreasing -index 1 $port_x] {lindex $item 0}]
  set parts [lrepeat $chains {}]
  for {set sector 0} {$sector < $chains} {incr sector} {
    set items [lrange $keyed [expr {$sector * $length}] [expr {($sector + 1) * $length - 1}]]
    set half [expr {([llength $items] + 1) / 2}]
    set out [scan_ring_order [lrange $items 0 [expr {$half - 1}]] $band]
    set back [lreverse [scan_ring_order [lrange $items $half end] $band]]
    lset parts [lindex $order $sector] [concat $out $back]
  }
  puts [format "scan: chains in %d sectors around (%.1f, %.1f) um" $chains \
    [expr {$px / [$block getDbUnitsPerMicron]}] [expr {double($py) / [$block getDbUnitsPerMicron]}]]
  return $parts
}

proc scan_stitch {flops tail in_port out_port} {
  if {$tail ne ""} {
    lappend flops $tail
  } else {
    set last [expr {[llength $flops] - 1}]
    while {$last >= 0 && [scan_single_stage [lindex $flops $last]]} {
      incr last -1
    }
    if {$last < 0} {
      error "scan: no flop of the chain to $out_port may end it"
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
  }
  set net [scan_port_net $in_port]
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    set net [scan_output_net $flop Q]
  }
  if {$tail eq ""} {
    set pin [scan_tied_pin $out_port]
    set tie_net [$pin getNet]
    $pin disconnect
    $pin connect $net
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan: $in_port -> $out_port, [llength $flops] flops"
}

# Chains are cut by domain and clock: eight in the switched domain on clk,
# one in the always-on strip on ring_clk.
proc scan_stitch_chains {group_name} {
  set block [ord::get_db_block]
  set band [expr {40 * [$block getDbUnitsPerMicron]}]
  set domain {}
  foreach clock {clk ring_clk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] getName] ni $::scan_cells} continue
      set group [$inst getGroup]
      set key [expr {$group ne "NULL" && [$group getName] eq $group_name ? "aon" : "sw"}],$clock
      dict lappend domain $key $inst
    }
  }
  set count 0
  foreach flop [$block getInsts] {
    if {[[$flop getMaster] getName] in $::scan_cells} {
      incr count
    }
  }
  set grouped [tcl::mathop::+ {*}[lmap {key flops} $domain {llength $flops}]]
  if {$grouped != $count} {
    error "scan: $count scan flops, of which $grouped are on clk or ring_clk alone"
  }
  foreach key [dict keys $domain] {
    if {$key ni {sw,clk aon,ring_clk}} {
      error "scan: [llength [dict get $domain $key]] flops in $key have no chain"
    }
  }

  # the tails stay at the ends of their own chains
  set tails {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend tails [scan_tail_flop "scan_in\[$chain\]" "scan_out\[$chain\]"]
  }
  set aon_tail [scan_tail_flop scan_aon_in scan_aon_out]
  foreach tail $tails {
    if {$tail ne "" && $tail ni [dict get $domain sw,clk]} {
      error "scan: the tail flop [$tail getName] is not a switched flop on clk"
    }
  }
  if {$aon_tail ne "" && $aon_tail ni [dict get $domain aon,ring_clk]} {
    error "scan: the tail flop [$aon_tail getName] is not an always-on flop on ring_clk"
  }
  set flops {}
  foreach flop [dict get $domain sw,clk] {
    if {$flop ni $tails} {
      lappend flops $flop
    }
  }
  if {[info exists ::env(CANGW_SCAN_SECTORS)] && $::env(CANGW_SCAN_SECTORS)} {
    set parts [scan_order_sectors $flops $band 8]
  } else {
    set flops [scan_order $flops $band]
    set length [expr {([llength $flops] + 7) / 8}]
    set parts {}
    for {set chain 0} {$chain < 8} {incr chain} {
      lappend parts [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    }
  }
  for {set chain 0} {$chain < 8} {incr chain} {
    scan_stitch [lindex $parts $chain] [lindex $tails $chain] "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set flops [lsearch -all -inline -not -exact [dict get $domain aon,ring_clk] $aon_tail]
  scan_stitch [scan_order $flops $band] $aon_tail scan_aon_in scan_aon_out
}

# Loads of a control in the always-on strip get a tree of their own inside the
# strip, so that no switched cell drives them. The tree is fixed against later
# buffer removal and repair.
proc scan_domain_tree {net_name group_name {fanout 8}} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set group [$block findGroup $group_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getGroup] eq $group} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    return
  }
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set fixed {}
  set level 0
  while {[llength $loads] > 1 || $level == 0} {
    set keyed [lmap iterm $loads {list [lindex [[$iterm getInst] getLocation] 0] $iterm}]
    set loads [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set drivers {}
    for {set i 0} {$i < [llength $loads]} {incr i $fanout} {
      set part [lrange $loads $i [expr {$i + $fanout - 1}]]
      set name "u_aon.${net_name}_tree_${level}_[expr {$i / $fanout}]"
      set buffer [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm X] connect $out
      set xs [lmap iterm $part {lindex [[$iterm getInst] getLocation] 0}]
      set ys [lmap iterm $part {lindex [[$iterm getInst] getLocation] 1}]
      $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $buffer setPlacementStatus PLACED
      $group addInst $buffer
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $out
      }
      lappend fixed $buffer $out
      lappend drivers [$buffer findITerm A]
    }
    set loads $drivers
    incr level
  }
  [lindex $loads 0] connect $net
  foreach object $fixed {
    $object setDoNotTouch 1
  }
  puts "scan: $net_name drives the strip through $level levels of buffers"
}
