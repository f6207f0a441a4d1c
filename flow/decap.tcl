# Decoupling cells go in on the global routes, ahead of detailed routing, so
# that the router sees their Metal1 and keeps its spacing to them. They are
# placed first where the grid's drop is highest, which is where the charge is
# drawn, and then in the free sites that remain. Each gap keeps a share of
# its sites for the repair of the routed layout, and fill cells close the
# rest at the end.
source $::env(CANGW_FLOW)/domains.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group [$block findGroup aon]
set strip [lindex [[$block findRegion aon] getBoundaries] 0]
set decap_cells $::env(CANGW_DECAP_CELLS)
set decap_masters [lmap {name capacitance} $decap_cells {[ord::get_db] findMaster $name}]

proc decap_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Decaps in the strip join it and its supply. The row above the strip
# shares its VSS rail with the fence and holds no cell of either domain.
proc decap_sort_domains {} {
  set block [ord::get_db_block]
  set group [$block findGroup aon]
  set strip [lindex [[$block findRegion aon] getBoundaries] 0]
  set fenced 0
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(decap|fill)_} [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} continue
    set box [$inst getBBox]
    if {[$box yMin] >= [$strip yMin] && [$box yMax] <= [$strip yMax]} {
      $group addInst $inst
      aon_take $inst
      incr fenced
    } elseif {[$box yMin] < [$strip yMax]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  list $fenced $removed
}

# first, near the largest drops of the switched rail
analyze_power_grid -net VDD_SW
insert_decap -target_cap $::env(CANGW_DECAP_TARGET) -cells $decap_cells -net VDD_SW
puts "decap: [decap_count] cells near the drops of VDD_SW"
lassign [decap_sort_domains] fenced removed
puts "decap: $fenced of them in the strip, $removed removed from the row above it"

# Then the gaps left in every row, widest cell first. A gap keeps a share of
# its sites free, at its east end, for buffers of the routed repair.
set reserve $::env(CANGW_DECAP_RESERVE)
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_masters(1) [[ord::get_db] findMaster sg13g2_fill_1]
set fill_masters(2) [[ord::get_db] findMaster sg13g2_fill_2]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {$y < [$strip yMax] && [$box yMax] > [$strip yMax]} continue
  set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
  foreach keepout $keepouts {
    lassign $keepout x_low y_low x_high y_high
    if {$y_low < [$box yMax] && $y_high > $y} {
      lappend taken [list $x_low $x_high]
    }
  }
  set cursor [$box xMin]
  foreach span [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
    lassign $span low high
    set low [expr {min($low, [$box xMax])}]
    if {$low > $cursor} {
      set sites [expr {($low - $cursor) / $site_width}]
      set usable [expr {int($sites * (1.0 - $reserve))}]
      set start [expr {[$box xMin] + (($cursor - [$box xMin]) + $site_width - 1) / $site_width * $site_width}]

      # the most sites that whole decap cells can cover within the usable ones
      set wide [lindex $decap_masters 0]
      set narrow [lindex $decap_masters 1]
      set wide_sites [expr {[$wide getWidth] / $site_width}]
      set narrow_sites [expr {[$narrow getWidth] / $site_width}]
      set best_wide 0
      set best_narrow 0
      for {set count_wide [expr {$usable / $wide_sites}]} {$count_wide >= 0 && $count_wide >= $usable / $wide_sites - $narrow_sites} {incr count_wide -1} {
        set count_narrow [expr {($usable - $count_wide * $wide_sites) / $narrow_sites}]
        if {$count_wide * $wide_sites + $count_narrow * $narrow_sites > $best_wide * $wide_sites + $best_narrow * $narrow_sites} {
          set best_wide $count_wide
          set best_narrow $count_narrow
        }
      }
      set chosen [concat [lrepeat $best_wide $wide] [lrepeat $best_narrow $narrow]]
      set used [expr {$best_wide * $wide_sites + $best_narrow * $narrow_sites}]

      # The routed repair lays fillers again after it has placed its cells,
      # from the spacer cells that the layout holds. Fill cells close the
      # narrow ends of the gaps now, so that it finds them among those, and
      # no gap of one site is left.
      if {$sites - $used <= 3} {
        foreach width_sites {2 1} {
          while {$sites - $used >= $width_sites} {
            lappend chosen $fill_masters($width_sites)
            incr used $width_sites
          }
        }
      }
      foreach master $chosen {
        set prefix [expr {[string match sg13g2_fill_* [$master getName]] ? "fill_early" : "decap_fill"}]
        set inst [odb::dbInst_create $block $master ${prefix}_$added]
        $inst setOrient [$row getOrient]
        $inst setLocation $start $y
        $inst setPlacementStatus FIRM
        incr start [$master getWidth]
        incr added
      }
    }
    set cursor [expr {max($cursor, $high)}]
  }
}
puts "decap: $added cells in the remaining gaps"
lassign [decap_sort_domains] fenced removed
puts "decap: $fenced of them in the strip, $removed removed from the row above it"
global_connect

# Detailed placement takes movable decaps for cells to legalize and moves
# them by the thousand, so they are fixed ahead of the routed repair.
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
  }
}

set totals {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_decap_* $master]} continue
  set net [expr {[$inst getGroup] eq $group ? "VDD_AON" : "VDD_SW"}]
  dict set totals $net [expr {([dict exists $totals $net] ? [dict get $totals $net] : 0.0) + [dict get $decap_cells $master]}]
}
dict for {net capacitance} $totals {
  puts [format "decap: %s %.1f pF" $net [expr {$capacitance / 1000.0}]]
}
check_placement -verbose
