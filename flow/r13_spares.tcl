# Spare cells for metal-only fixes. Islands stand on a regular grid over the
# switched rows and in a row along the always-on strip. Each island holds a
# mix taken from the block's own cell histogram, its inputs tied through tie
# cells of its own and its outputs left open. The spare flops of an island
# take their clock from a gate of its own on the root of their domain's clock.
# The gate's enable comes from a register that resets to 0, loads its
# tie-low and is clocked through the same gate, so that the flops see no edge
# in function while timing still sees them clocked. A gate with its enable
# tied off would leave them unclocked for timing, which the constraints
# checks refuse. Scan enable opens the gate, so that the spare flops and the
# enable register shift in their domain's chains.
set ::spare_pitch $::env(CANGW_SPARE_PITCH)
set ::spare_tie_fanout 8

# families that a fix needs in every island
set ::spare_required {inv nand2 nor2 aoi mux2 buf sdfrbpq}

proc spare_family {master} {
  if {![regexp {^sg13g2_([a-z0-9]+?)(_[0-9]+)?$} $master -> family]} {
    return ""
  }
  if {[regexp {^s?dfr} $family]} {
    return sdfrbpq
  }
  if {[regexp {^(tie|fill|decap|antenna|slgcp|lgcp|dlygate|sighold|IOPad)} $family]} {
    return ""
  }
  return $family
}

# cell count by family over the logic of the block
proc spare_histogram {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set family [spare_family [$master getName]]
    if {$family ne ""} {
      dict incr counts $family
    }
  }
  return $counts
}

# Slots go by largest remainder over the histogram's shares, after one slot
# for each required family. AOI or OAI is met by the most used of them.
proc spare_mix {counts slots} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set complex {}
  dict for {family count} $counts {
    if {[regexp {^[ao][0-9]+[ao]i$} $family]} {
      lappend complex [list $family $count]
    }
  }
  set mix {}
  foreach family $::spare_required {
    if {$family eq "aoi"} {
      set family [lindex [lsort -integer -decreasing -index 1 $complex] 0 0]
    }
    dict set mix $family 1
  }
  while {[tcl::mathop::+ {*}[dict values $mix]] < $slots} {
    set best ""
    set best_deficit -1e9
    foreach family [lsort [dict keys $counts]] {
      set have [expr {[dict exists $mix $family] ? [dict get $mix $family] : 0}]
      set deficit [expr {double([dict get $counts $family]) / $total * $slots - $have}]
      if {$deficit > $best_deficit} {
        set best $family
        set best_deficit $deficit
      }
    }
    dict incr mix $best
  }
  return $mix
}

proc spare_master {family} {
  set master [[ord::get_db] findMaster sg13g2_${family}_1]
  if {$master eq "NULL"} {
    error "spares: no cell sg13g2_${family}_1 for the family $family"
  }
  return $master
}

# macros, their halos and the read register regions, in database units
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach region [$block getRegions] {
    if {[string match read_* [$region getName]]} {
      lappend boxes {*}[$region getBoundaries]
    }
  }
  lmap box $boxes {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}
}

proc spare_box_free {x_low y_low x_high y_high} {
  foreach box $::spare_keepouts {
    lassign $box box_x_low box_y_low box_x_high box_y_high
    if {$x_low < $box_x_high && $x_high > $box_x_low && $y_low < $box_y_high && $y_high > $box_y_low} {
      return 0
    }
  }
  return 1
}

# the two row segments, one above the other, that hold [x_low, x_high] from y_low
proc spare_rows_for {x_low x_high y_low} {
  set rows {}
  foreach level {0 1} {
    set found ""
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      if {[$box xMin] <= $x_low && [$box xMax] >= $x_high && [$box yMin] == $y_low + $level * [$box dy]} {
        set found $row
      }
    }
    if {$found eq ""} {
      return ""
    }
    lappend rows $found
  }
  return $rows
}

# input pins of the mix that a tie-low and a tie-high cell hold, with the
# enable register's data input
proc spare_tied_pins {mix} {
  set low 1
  set high 0
  foreach family [dict keys $mix] {
    foreach mterm [[spare_master $family] getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      switch -- [$mterm getName] {
        CLK - SCE - SCD {}
        RESET_B {incr high [dict get $mix $family]}
        default {incr low [dict get $mix $family]}
      }
    }
  }
  list $low $high
}

# Tie cells for a number of held pins. A tie-high always keeps one load free,
# for the gate's enable in a fix.
proc spare_tie_count {kind pins} {
  if {$kind eq "hi"} {
    return [expr {$pins / $::spare_tie_fanout + 1}]
  }
  expr {($pins + $::spare_tie_fanout - 1) / $::spare_tie_fanout}
}

# Width of each of an island's two rows, in database units. The enable
# register goes into the room that the mix leaves, so the islands keep the
# size they had without it, and one that would not fit stops the flow.
proc spare_row_width {mix site_width} {
  lassign [spare_tied_pins $mix] low high
  set db [ord::get_db]
  set width [expr {[spare_tie_count lo $low] * [[$db findMaster sg13g2_tielo] getWidth] +
                   [spare_tie_count hi $high] * [[$db findMaster sg13g2_tiehi] getWidth]}]
  foreach family [dict keys $mix] {
    incr width [expr {[dict get $mix $family] * [[spare_master $family] getWidth]}]
  }

  set widest [tcl::mathfunc::max {*}[lmap family [dict keys $mix] {[spare_master $family] getWidth}]]
  expr {(($width / 2 + $widest + $site_width - 1) / $site_width + 2) * $site_width}
}

# the net at the head of the buffers and inverters that lead to a net, and
# whether they invert it
proc spare_net_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$driver getMaster] getName] -> kind]} {
      break
    }
    set inverted [expr {$inverted ^ ($kind eq "inv")}]
    set net [[$driver findITerm A] getNet]
  }
  list $net $inverted
}

# The reset of the registers inside or outside the strip arrives through a
# tree of buffers and inverters. Its leaves are the nets on the reset pins
# that lead back, with one parity of inversions, to the root with the most
# registers, tie cells aside, and each is listed with the place of one of its
# registers. Synthesis may build the root of the switched reset from the test
# bypass as a gate and an inverter, so the parity is taken as found.
proc spare_reset_leaves {aon_group fenced} {
  set counts {}
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {([$inst getGroup] eq $aon_group) != $fenced} continue
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {![info exists root($net)]} {
      set root($net) [spare_net_root $net]
    }
    lassign $root($net) head inverted
    set key [list $head $inverted]
    dict incr counts $key
    dict lappend leaves $key [list {*}[$inst getLocation] $net]
  }
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    set net [lindex $key 0]
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      set nets [lsort -unique [lmap leaf [dict get $leaves $key] {lindex $leaf 2}]]
      puts "spares: reset root [$net getName], [llength $nets] leaf nets on $count registers"
      return [dict get $leaves $key]
    }
  }
  error "spares: no register [expr {$fenced ? "inside" : "outside"}] the strip has a reset"
}

proc spare_nearest_leaf {leaves x y} {
  set best ""
  set best_distance ""
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# An island's cells, tie cells first, packed into two rows from x. Inputs
# that are held low go to tie-low cells of at most the fanout limit, and each
# spare flop's reset to a tie-high cell. The spare flops hang on the island's
# clock gate, whose enable register sits next to the tie cells.
# the group of the placement region, other than the strip, that holds a point
proc spare_region_group {x y} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    if {[$region getName] eq "aon" || [string match read_* [$region getName]]} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [$block findGroup [$region getName]]
      }
    }
  }
  return NULL
}

proc spare_island {name start rows row_width mix clock_net enable_net reset_leaves group} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells {}
  foreach family [dict keys $mix] {
    for {set index 0} {$index < [dict get $mix $family]} {incr index} {
      lappend cells [odb::dbInst_create $block [spare_master $family] $name.${family}_$index]
    }
  }

  # clock gate and enable register
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_slgcp_1] $name.slgcp_0]
  set register [odb::dbInst_create $block [spare_master sdfrbpq] $name.enable_0]
  set gated_net [odb::dbNet_create $block $name.slgcp_0_net]
  set gate_enable_net [odb::dbNet_create $block $name.enable_0_net]
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm SCE] connect $enable_net
  [$gate findITerm GATE] connect $gate_enable_net
  [$gate findITerm GCLK] connect $gated_net
  [$register findITerm CLK] connect $gated_net
  [$register findITerm SCE] connect $enable_net
  [$register findITerm RESET_B] connect [spare_nearest_leaf $reset_leaves $start [[[lindex $rows 0] getBBox] yMin]]
  [$register findITerm Q] connect $gate_enable_net

  # The enable register resets to 0 and takes no edge while the gate is
  # closed, so the gate stays closed in function. A fix that needs a spare
  # flop moves the gate's GATE pin from the register to the island's tie-high,
  # which opens the gate from then on.
  set low_pins [list [$register findITerm D]]
  set high_pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
      switch -- [[$iterm getMTerm] getName] {
        CLK {$iterm connect $gated_net}
        SCE {$iterm connect $enable_net}
        SCD {}
        RESET_B {lappend high_pins $iterm}
        default {lappend low_pins $iterm}
      }
    }
  }
  set ties {}
  set tie_nets {}
  foreach {pins kind master pin} [list $low_pins lo sg13g2_tielo L_LO $high_pins hi sg13g2_tiehi L_HI] {
    for {set index 0} {$index < [spare_tie_count $kind [llength $pins]]} {incr index} {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name.tie${kind}_$index]
      set net [odb::dbNet_create $block $name.tie${kind}_${index}_net]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $pins [expr {$index * $::spare_tie_fanout}] [expr {($index + 1) * $::spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend ties $tie
      lappend tie_nets $net
    }
  }

  set row_index 0
  set cursor $start
  foreach inst [concat $ties [list $register] $cells] {
    set master_width [[$inst getMaster] getWidth]
    if {$row_index == 0 && $cursor + $master_width > $start + $row_width} {
      set row_index 1
      set cursor $start
    }
    set row [lindex $rows $row_index]
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
    incr cursor $master_width
  }
  if {$cursor > $start + $row_width} {
    error "spares: $name does not fit its two rows"
  }

  # The flow moves every clock gate onto its registers after repair, and a
  # fixed gate would then overlap a spare flop, so the gate stays movable and
  # is legalized beside the island.
  set row [lindex $rows $row_index]
  $gate setOrient [$row getOrient]
  $gate setLocation $cursor [[$row getBBox] yMin]
  $gate setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $gate
  } else {
    # An island inside a placement region keeps its gate there: the placer
    # keeps cells that are not a region's members out of it.
    set region_group [spare_region_group $cursor [[$row getBBox] yMin]]
    if {$region_group ne "NULL"} {
      $region_group addInst $gate
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  set contents [lmap family [dict keys $mix] {format "%s x%d" $family [dict get $mix $family]}]
  puts [format "spares: %s at (%.2f, %.2f) um, %d cells, %d ties, gate and enable register: %s" $name \
    [expr {double($start) / $dbu}] [expr {double([[[lindex $rows 0] getBBox] yMin]) / $dbu}] \
    [llength $cells] [llength $ties] [join $contents ", "]]
  list [llength $cells] [llength $ties]
}

# The island must stay clear of macros, their halos and the read register
# regions. A grid point that falls on one moves to the nearest clear place
# within half a pitch, in steps of two rows.
proc spare_find_place {x y row_width y_low y_high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set first_row [lindex [$block getRows] 0]
  set site_width [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]
  set core_bottom [[$block getCoreArea] yMin]
  set core_left [[$block getCoreArea] xMin]
  set step [expr {2 * $row_height}]
  set x_step [expr {($step + $site_width - 1) / $site_width * $site_width}]
  set reach [expr {round($::spare_pitch / 2.0 * $dbu)}]
  set x [expr {$core_left + (round($x * $dbu) - $core_left) / $site_width * $site_width}]
  set y [expr {$core_bottom + (round($y * $dbu) - $core_bottom) / $row_height * $row_height}]
  set best ""
  for {set dy 0} {$dy <= $reach} {incr dy $step} {
    for {set dx 0} {$dx <= $reach} {incr dx $x_step} {
      if {$best ne "" && $dx + $dy >= [lindex $best 3]} continue
      foreach {sx sy} {1 1 -1 1 1 -1 -1 -1} {
        set cx [expr {$x + $sx * $dx}]
        set cy [expr {$y + $sy * $dy}]
        if {$cy < $y_low || $cy + $step > $y_high} continue
        set rows [spare_rows_for $cx [expr {$cx + $row_width}] $cy]
        if {$rows eq "" || ![spare_box_free $cx $cy [expr {$cx + $row_width}] [expr {$cy + $step}]]} continue
        set best [list $cx $cy $rows [expr {$dx + $dy}]]
        break
      }
    }
  }
  return $best
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip [lindex [[$block findRegion aon] getBoundaries] 0]
set aon_group [$block findGroup aon]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set strip_bottom [expr {double([$strip yMin]) / $dbu}]
set strip_top [expr {double([$strip yMax]) / $dbu}]

set ::spare_keepouts [spare_keepouts]
set histogram [spare_histogram]
# A later release keeps the mix of the release that set it, given by family
# and count, since its own netlist would shift the histogram's remainders.
if {[info exists ::env(CANGW_SPARE_MIX)]} {
  set mix $::env(CANGW_SPARE_MIX)
  set aon_mix $::env(CANGW_SPARE_AON_MIX)
} else {
  set mix [spare_mix $histogram $::env(CANGW_SPARE_SLOTS)]
  set aon_mix [spare_mix $histogram $::env(CANGW_SPARE_AON_SLOTS)]
}
puts "spares: histogram [lsort -stride 2 -index 1 -integer -decreasing $histogram]"
puts "spares: island mix $mix"
puts "spares: strip island mix $aon_mix"

set clk_net [[$block findBTerm clk] getNet]
set ring_clk_net [[$block findBTerm ring_clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set reset_leaves [spare_reset_leaves $aon_group 0]
set aon_reset_leaves [spare_reset_leaves $aon_group 1]

# Switched islands stand on an even grid over the core above the strip,
# with as many columns and rows as the pitch needs to cover it, and never on
# the row that shares the fence's rail.
set row_width [spare_row_width $mix $site_width]
set switched_low [expr {[$strip yMax] - round(0.7 * $dbu) + $row_height}]
set columns [expr {int(ceil(($core_right - $core_left) / $::spare_pitch))}]
set rows [expr {int(ceil(($core_top - $strip_top) / $::spare_pitch))}]
set step_x [expr {($core_right - $core_left) / $columns}]
set step_y [expr {($core_top - $strip_top) / $rows}]
puts [format "spares: %d x %d islands, %.1f um apart east-west and %.1f um north-south" $columns $rows $step_x $step_y]
set islands 0
set spare_cells 0
set tie_cells 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_left + ($column + 0.5) * $step_x - double($row_width) / 2 / $dbu}]
    set y [expr {$strip_top + ($row + 0.5) * $step_y}]
    set place [spare_find_place $x $y $row_width $switched_low [$core yMax]]
    if {$place eq ""} {
      puts [format "spares: no island within half a pitch of (%.1f, %.1f) um" $x $y]
      continue
    }
    lassign $place start bottom island_rows
    lassign [spare_island [format "spare.x%02d_y%02d" $column $row] $start $island_rows $row_width $mix $clk_net $enable_net $reset_leaves NULL] \
      cells ties
    incr islands
    incr spare_cells $cells
    incr tie_cells $ties
  }
}

# Strip islands sit on its middle rows, under u_aon, so that the strip's
# supply and fence take them.
set aon_row_width [spare_row_width $aon_mix $site_width]
set aon_islands 0
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$core_left + ($column + 0.5) * $step_x - double($aon_row_width) / 2 / $dbu}]
  set y [expr {$strip_bottom + 4 * double($row_height) / $dbu}]
  set place [spare_find_place $x $y $aon_row_width [$strip yMin] [expr {[$strip yMax] - round(0.7 * $dbu)}]]
  if {$place eq ""} {
    error [format "spares: no room for a strip island near (%.1f, %.1f) um" $x $y]
  }
  lassign $place start bottom island_rows
  lassign [spare_island [format "u_aon.spare.x%02d" $column] $start $island_rows $aon_row_width $aon_mix $ring_clk_net $enable_net $aon_reset_leaves $aon_group] \
    cells ties
  incr aon_islands
  incr spare_cells $cells
  incr tie_cells $ties
}
global_connect

set area 0.0
foreach inst [$block getInsts] {
  if {[string match *spare.* [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "spares: %d switched and %d always-on islands, %d spare cells, %d tie cells and %d clock gates with their enable registers, %.0f um2" \
  $islands $aon_islands $spare_cells $tie_cells [expr {$islands + $aon_islands}] $area]
