# Regions that hold chosen units apart from the south central part of the
# die, where the supply droop of one cycle is worst. Each entry names a
# region, an instance name prefix and a box in um; the region is inclusive,
# so that other cells may share it. Names are compared without the escapes
# of their brackets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name prefix left bottom right top} $::env(CANGW_CHARGE_REGIONS) {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    if {[string equal -length [string length $prefix] $prefix $inst_name] && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "regions: no instance begins with $prefix"
  }
  puts [format "regions: %s holds %d instances of %s in (%.1f, %.1f) to (%.1f, %.1f) um" \
    $name $members $prefix $left $bottom $right $top]
}

# Synthesis gives most gates a generated name, and a region that held only
# the named cells kept their logic outside it, packed along its edge. Every
# named cell is labelled with its region or its unit, and each gate with a
# generated name takes the label that most of its labelled neighbours carry,
# front by front outward from the named cells, as the layout pictures do.
# Gates that end with a region's label join it. Nets of more than 40 pins
# (clocks, resets, scan enable) say nothing about the unit.
proc region_unit_label {name} {
  foreach {region prefix left bottom right top} $::env(CANGW_CHARGE_REGIONS) {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      return $region
    }
  }
  if {[regexp {^(g_engine\[[0-9]+\]\.(u_engine|g_context\[[0-9]+\])|u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

set label {}
set unnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[string match clkbuf* $name] || [string match clkload* $name]} continue
  set unit [region_unit_label $name]
  if {$unit eq ""} {
    lappend unnamed $inst
  } else {
    dict set label $inst $unit
  }
}

set front $unnamed
set rounds 0
while {[llength $front]} {
  set chosen {}
  foreach inst $front {
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pins [$net getITerms]
      if {[llength $pins] > 40} continue
      foreach other $pins {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [dict exists $label $other_inst]} {
          dict incr votes [dict get $label $other_inst]
        }
      }
    }
    if {[dict size $votes]} {
      dict set chosen $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  if {![dict size $chosen]} break
  set label [dict merge $label $chosen]
  set rest {}
  foreach inst $front {
    if {![dict exists $chosen $inst]} {
      lappend rest $inst
    }
  }
  set front $rest
  incr rounds
}

set joined 0
foreach inst $unnamed {
  if {![dict exists $label $inst]} continue
  set group [$block findGroup [dict get $label $inst]]
  if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
    $group addInst $inst
    incr joined
  }
}
puts "regions: $joined gates with generated names joined a region, labelled in $rounds fronts"
