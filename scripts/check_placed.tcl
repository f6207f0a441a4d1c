set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc fail {message} {
  lappend ::failures $message
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# starting utilization: synthesized cells and macros over the core
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {100.0 * $::env(CHECK_SYNTH_AREA) / $core_area}]
puts "utilization at start [format %.1f $start]%"
if {abs($start - 53.0) > 1.5} {
  fail "utilization at start is [format %.1f $start]%, not 53%"
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 1.5) > 0.05} {
  fail "core aspect is [format %.2f $aspect]:1, not 1.5:1"
}

# macros: unrotated, pin edge facing a band or the logic, halos kept
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 15} {
  fail "[llength $macros] macros, 15 expected"
}
set blockages [lmap blockage [$block getBlockages] {box_of [$blockage getBBox]}]
set pin_halo [expr {round(6.0 * $dbu)}]
set side_halo [expr {round(12.0 * $dbu)}]
set band [expr {round(80.0 * $dbu)}]
set halos {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    fail "macro $name is placed $orient"
    continue
  }
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  if {$orient eq "R0"} {
    set front [list $x0 [expr {$y0 - $band}] $x1 $y0]
    set halo [list [expr {$x0 - $side_halo}] [expr {$y0 - $pin_halo}] [expr {$x1 + $side_halo}] [expr {$y1 + $side_halo}]]
  } else {
    set front [list $x0 $y1 $x1 [expr {$y1 + $band}]]
    set halo [list [expr {$x0 - $side_halo}] [expr {$y0 - $side_halo}] [expr {$x1 + $side_halo}] [expr {$y1 + $pin_halo}]]
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $front [box_of [$other getBBox]]]} {
      fail "macro $name has [$other getName] within 80 um of its pin edge"
    }
  }
  set halo [list [expr {max([lindex $halo 0], [$core xMin])}] [expr {max([lindex $halo 1], [$core yMin])}] \
    [expr {min([lindex $halo 2], [$core xMax])}] [expr {min([lindex $halo 3], [$core yMax])}]]
  set covered 0
  foreach blockage $blockages {
    if {[lindex $blockage 0] <= [lindex $halo 0] && [lindex $blockage 1] <= [lindex $halo 1] &&
        [lindex $blockage 2] >= [lindex $halo 2] && [lindex $blockage 3] >= [lindex $halo 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "macro $name has no placement blockage over its halo"
  }
  lappend halos $halo
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [box_of [$inst getBBox]]
  foreach halo $halos {
    if {[overlaps $box $halo]} {
      fail "[$inst getName] lies in a macro halo"
      break
    }
  }
}

proc is_sequential {inst} {
  expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}
}

# whether the logic before a cell reaches a switched register or macro
proc switched_source {inst group} {
  if {[info exists ::switched($inst)]} {
    return $::switched($inst)
  }
  set ::switched($inst) 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {[$source getGroup] eq $group} continue
      if {[is_sequential $source] || [switched_source $source $group]} {
        set ::switched($inst) 1
        return 1
      }
    }
  }
  return 0
}

# always-on cells inside the strip, all others outside
set region [$block findRegion aon]
if {$region eq "NULL"} {
  fail "no always-on region"
} else {
  set strip [box_of [lindex [$region getBoundaries] 0]]
  set group [$block findGroup aon]
  set fenced 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [box_of [$inst getBBox]]
    set inside [expr {[lindex $box 0] >= [lindex $strip 0] && [lindex $box 1] >= [lindex $strip 1] &&
                      [lindex $box 2] <= [lindex $strip 2] && [lindex $box 3] <= [lindex $strip 3]}]
    set aon [expr {[string match u_aon.* [$inst getName]] || [string match u_aon/* [$inst getName]]}]
    if {$aon != ([$inst getGroup] eq $group)} {
      fail "[$inst getName] is [expr {$aon ? "not " : ""}]in the always-on group"
    }
    if {$aon && !$inside} {
      fail "always-on [$inst getName] lies outside the strip"
    }
    if {!$aon && [overlaps $box $strip]} {
      fail "switched [$inst getName] lies in the strip"
    }
    incr fenced $aon
  }
  puts "always-on cells in the strip: $fenced"

  # Logic outside the strip that feeds it must reach back to a switched
  # register or macro. Logic fed only from the strip or the ports belongs to
  # the always-on domain and has lost it.
  set stray 0
  foreach inst [$group getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[$source getGroup] eq $group || [is_sequential $source] || [switched_source $source $group]} continue
        incr stray
        if {$stray <= 20} {
          fail "[$source getName] outside the strip is fed from the strip or the ports alone"
        }
      }
    }
  }
  if {$stray > 20} {
    fail "[expr {$stray - 20}] more such cells"
  }
}

# pin edges
proc edge_of {bpin} {
  set box [$bpin getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set supply_taps {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    set edge [edge_of $bpin]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {$layer ne "TopMetal2"} {
        fail "supply pin $name is on $layer"
      }
      dict lappend supply_taps $name,$edge $bpin
      continue
    }
    if {[regexp {^ring_(clk|rst_n|in)} $name]} {
      set expected west
    } elseif {[regexp {^ring_out} $name]} {
      set expected east
    } else {
      set expected south
    }
    if {$edge ne $expected} {
      fail "pin $name is on the $edge edge, not $expected"
    }
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
      fail "pin $name is on $layer"
    }
    if {$expected in {west east}} {
      set box [$bpin getBBox]
      if {[$box yMin] < [lindex $strip 1] || [$box yMax] > [lindex $strip 3]} {
        fail "pin $name is not beside the strip"
      }
    }
    if {$name eq "clk"} {
      set centre [expr {([$die xMin] + [$die xMax]) / 2}]
      if {abs([[$bpin getBBox] xCenter] - $centre) > 0.02 * [$die dx]} {
        fail "clk is not at the centre of the south edge"
      }
    }
  }
}
foreach {tap count} {VDD_SW,north 3 VDD_SW,south 2 VDD_AON,south 4 VSS,north 3 VSS,south 6} {
  set found [expr {[dict exists $supply_taps $tap] ? [llength [dict get $supply_taps $tap]] : 0}]
  if {$found != $count} {
    fail "$found $tap taps, $count expected"
  }
}
if {[dict exists $supply_taps VDD_AON,south]} {
  foreach bpin [dict get $supply_taps VDD_AON,south] {
    set box [$bpin getBBox]
    if {[$box xMin] < [lindex $strip 0] || [$box xMax] > [lindex $strip 2]} {
      fail "a VDD_AON tap lies outside the strip's width"
    }
  }
}

# TopMetal2 lines wider than 5 um keep 5 um from neighbours that run beside them over 50 um
set lines {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend lines [box_of $box]
      }
    }
  }
}
set wide [expr {round(5.0 * $dbu)}]
set run [expr {round(50.0 * $dbu)}]
set widest 0
foreach a $lines {
  lassign $a ax0 ay0 ax1 ay1
  set width [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
  set widest [expr {max($widest, $width)}]
  if {$width <= $wide} continue
  foreach b $lines {
    if {$a eq $b} continue
    lassign $b bx0 by0 bx1 by1
    set along_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set along_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$along_x > $run && $along_y < 0 && -$along_y < $wide} {
      fail "TopMetal2 lines at [um $ay0] and [um $by0] um run side by side [um $along_x] um, [um [expr {-$along_y}]] um apart"
    }
    if {$along_y > $run && $along_x < 0 && -$along_x < $wide} {
      fail "TopMetal2 lines at [um $ax0] and [um $bx0] um run side by side [um $along_y] um, [um [expr {-$along_x}]] um apart"
    }
  }
}
puts "widest TopMetal2 line [um $widest] um"

# routing layers of the flow
set config [open $::env(FLOW_CONFIG)]
set settings [read $config]
close $config
foreach {name expected} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  if {![regexp "export $name = (\\S+)" $settings -> value] || $value ne $expected} {
    fail "$name is not $expected"
  }
}

# scan chains: eight on clk in the switched domain, one on ring_clk in the strip
set clock_of {}
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set on_chain {}

# the scan inputs and output nets that a net reaches through repeaters, with
# the number of inversions on the way
proc reach {net {inverted 0} {depth 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName] $inverted]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list scan $inst $inverted]
    } elseif {$depth < 64 && [regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [[$inst getMaster] getName] -> kind]} {
      set out [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[reach $out [expr {$inverted ^ ($kind eq "inv")}] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc follow_chain {in_port} {
  set net [[[ord::get_db_block] findBTerm $in_port] getNet]
  set flops {}
  while {[llength $flops] < 100000} {
    set next [lsearch -all -inline -index 0 [reach $net] scan]
    if {[llength $next] != 1} {
      if {[llength $next] > 1} {
        fail "a scan path after [expr {[llength $flops] ? [[lindex $flops end] getName] : $in_port}] forks"
      }
      break
    }
    lassign [lindex $next 0] kind flop inverted
    if {$inverted} {
      fail "the scan path into [$flop getName] is inverted"
    }
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }
  return $flops
}

# forward through combinational cells, such as the clamp, to the port
proc reaches_port {inst port} {
  set nets [list [[$inst findITerm Q] getNet]]
  for {set depth 0} {$depth < 12} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || [$cell findITerm CLK] ne "NULL"} continue
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return 0
}

set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]" sw clk
}
lappend chains scan_aon_in scan_aon_out aon ring_clk
foreach {in_port out_port domain clock} $chains {
  set flops [follow_chain $in_port]
  if {![llength $flops]} {
    fail "no chain starts at $in_port"
    continue
  }
  if {![reaches_port [lindex $flops end] $out_port]} {
    fail "the chain from $in_port does not reach $out_port"
  }
  foreach flop $flops {
    set name [$flop getName]
    set flop_domain [expr {[string match u_aon.* $name] ? "aon" : "sw"}]
    set flop_clock [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "none"}]
    if {$flop_domain ne $domain || $flop_clock ne $clock} {
      fail "$name ($flop_domain, $flop_clock) is on the $domain chain at $in_port on $clock"
    }
    dict incr on_chain $name
  }
  puts "chain $in_port: [llength $flops] flops"
}
# through buffers and an even number of inverters to the port; the bound
# only ends the walk, and release 1.3's placement reaches some flops through
# 32 repair buffers on scan_en
proc from_port {iterm port} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 128 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {!$inverted}]
      }
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [[[$other getInst] getMaster] getName] -> kind]} {
        set driver [[$other getInst] findITerm A]
        set inverted [expr {$inverted ^ ($kind eq "inv")}]
      }
    }
    if {$driver eq "NULL"} break
    set net [$driver getNet]
  }
  return 0
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set name [$inst getName]
  if {![from_port [$inst findITerm SCE] scan_en]} {
    fail "scan flop $name does not take its enable from scan_en"
  }
  if {![dict exists $on_chain $name]} {
    fail "scan flop $name is on no chain"
  } elseif {[dict get $on_chain $name] > 1} {
    fail "scan flop $name is on several chains"
  }
}
foreach inst [$block getInsts] {
  if {[$inst findITerm D] ne "NULL" && [$inst findITerm CLK] ne "NULL" && [$inst findITerm SCD] eq "NULL"} {
    fail "flop [$inst getName] has no scan input"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 end] {
    puts "FAIL: $failure"
  }
  puts "[llength $failures] failures"
  exit 1
}
puts "placed design: passed"
