# Spare cells for metal-only fixes. Islands stand on a regular grid over the
# switched rows and in a row along the always-on strip. Each island holds a
# mix taken from the block's own cell histogram, its inputs tied through tie
# cells of its own and its outputs left open. Spare flops are clocked from
# the root of their domain's clock, so that the tree builder takes them, and
# join the scan chains of their domain. A clock gate with its enable tied off
# would leave them unclocked for timing in function, which the constraints
# checks refuse.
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

# input pins of the mix that a tie-low and a tie-high cell hold
proc spare_tied_pins {mix} {
  set low 0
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

# width of each of an island's two rows, in database units
proc spare_row_width {mix site_width} {
  lassign [spare_tied_pins $mix] low high
  set db [ord::get_db]
  set width [expr {(($low + $::spare_tie_fanout - 1) / $::spare_tie_fanout) * [[$db findMaster sg13g2_tielo] getWidth] +
                   (($high + $::spare_tie_fanout - 1) / $::spare_tie_fanout) * [[$db findMaster sg13g2_tiehi] getWidth]}]
  foreach family [dict keys $mix] {
    incr width [expr {[dict get $mix $family] * [[spare_master $family] getWidth]}]
  }

  set widest [tcl::mathfunc::max {*}[lmap family [dict keys $mix] {[spare_master $family] getWidth}]]
  expr {(($width / 2 + $widest + $site_width - 1) / $site_width + 2) * $site_width}
}

# An island's cells, tie cells first, packed into two rows from x. Inputs
# that are held low go to tie-low cells of at most the fanout limit, and each
# spare flop's reset to a tie-high cell.
proc spare_island {name start rows row_width mix clock_net enable_net group} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells {}
  foreach family [dict keys $mix] {
    for {set index 0} {$index < [dict get $mix $family]} {incr index} {
      lappend cells [odb::dbInst_create $block [spare_master $family] $name.${family}_$index]
    }
  }

  set low_pins {}
  set high_pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
      switch -- [[$iterm getMTerm] getName] {
        CLK {$iterm connect $clock_net}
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
    for {set index 0} {$index * $::spare_tie_fanout < [llength $pins]} {incr index} {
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
  foreach inst [concat $ties $cells] {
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
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  set contents [lmap family [dict keys $mix] {format "%s x%d" $family [dict get $mix $family]}]
  puts [format "spares: %s at (%.2f, %.2f) um, %d cells, %d ties: %s" $name \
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
set mix [spare_mix $histogram $::env(CANGW_SPARE_SLOTS)]
set aon_mix [spare_mix $histogram $::env(CANGW_SPARE_AON_SLOTS)]
puts "spares: histogram [lsort -stride 2 -index 1 -integer -decreasing $histogram]"
puts "spares: island mix $mix"
puts "spares: strip island mix $aon_mix"

set clk_net [[$block findBTerm clk] getNet]
set ring_clk_net [[$block findBTerm ring_clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]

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
    lassign [spare_island [format "spare.x%02d_y%02d" $column $row] $start $island_rows $row_width $mix $clk_net $enable_net NULL] \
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
  lassign [spare_island [format "u_aon.spare.x%02d" $column] $start $island_rows $aon_row_width $aon_mix $ring_clk_net $enable_net $aon_group] \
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
puts [format "spares: %d switched and %d always-on islands, %d spare cells and %d tie cells, %.0f um2" \
  $islands $aon_islands $spare_cells $tie_cells $area]
