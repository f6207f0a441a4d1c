# Buffers, inverters and ties outside u_aon join no domain. Every one that
# drives a load in the always-on strip is moved into it and renamed under
# u_aon, so that its supply and fence take it. One fed from the switched domain
# with loads on both sides is split instead, and a copy in the strip takes the
# strip's loads. A net with a load in the strip is then never buffered in the
# switched domain, which loses power in sleep.
proc aon_is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate4sd[0-9]|tiehi|tielo)_?[0-9]*$} [[$inst getMaster] getName]
}

proc aon_source_is_on {inst group} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 1
    }
    if {[llength [$input getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[$driver getGroup] eq $group} {
      return 1
    }
    if {![aon_is_repeater $driver]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

proc aon_free_name {stem} {
  set block [ord::get_db_block]
  set name $stem
  for {set count 1} {[$block findInst $name] ne "NULL" || [$block findInst u_aon.$name] ne "NULL" || [$block findNet ${name}_out] ne "NULL"} {incr count} {
    set name ${stem}_$count
  }
  return $name
}

proc aon_move_into_strip {inst} {
  set block [ord::get_db_block]
  set box [lindex [[$block findRegion aon] getBoundaries] 0]
  lassign [$inst getLocation] x y
  set top [expr {[$box yMax] - [[$inst getMaster] getHeight]}]
  $inst setLocation $x [expr {min(max($y, [$box yMin]), $top)}]
  $inst setPlacementStatus PLACED
}

proc aon_count_repeaters {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr count [aon_is_repeater $inst]
  }
  return $count
}

proc aon_take {inst} {
  set block [ord::get_db_block]
  $inst rename "u_aon.[$inst getName]"
  set supply [$block findNet VDD_AON]
  foreach iterm [$inst getITerms] {
    if {$supply ne "NULL" && [$iterm getSigType] eq "POWER"} {
      $iterm connect $supply
      $iterm setSpecial
    }
  }
}

proc aon_adopt_repeaters {} {
  set block [ord::get_db_block]
  set group [$block findGroup aon]
  # A later release may place units in regions of their own; repeaters in
  # those regions that drive the strip's loads are adopted too.
  set adoptable [expr {[info exists ::env(CANGW_ADOPT_GROUPS)] ? $::env(CANGW_ADOPT_GROUPS) : {}}]
  set adopted 0
  set split 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![aon_is_repeater $inst]} continue
      set own_group [$inst getGroup]
      if {$own_group ne "NULL" && ($own_group eq $group || [lsearch -exact $adoptable [$own_group getName]] < 0)} continue
      set fenced {}
      set others 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set output $iterm
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} continue
          if {[[$load getInst] getGroup] eq $group} {
            lappend fenced $load
          } else {
            incr others
          }
        }
      }
      if {![llength $fenced]} continue
      set changed 1
      if {!$others || [aon_source_is_on $inst $group]} {
        if {$own_group ne "NULL"} {
          $own_group removeInst $inst
        }
        $group addInst $inst
        aon_take $inst
        aon_move_into_strip $inst
        incr adopted
        continue
      }
      set name [aon_free_name "[$inst getName]_aon"]
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block ${name}_out]
      [$copy findITerm [[$output getMTerm] getName]] connect $net
      foreach load $fenced {
        $load disconnect
        $load connect $net
      }
      lassign [$inst getLocation] x y
      $copy setLocation $x $y
      $group addInst $copy
      aon_take $copy
      aon_move_into_strip $copy
      incr split
    }
  }

  # repair puts its buffers into the group of the cell that they serve
  foreach inst [$group getInsts] {
    if {![string match u_aon.* [$inst getName]]} {
      aon_take $inst
      incr adopted
    }
  }
  puts "domains: $adopted repeaters moved into the always-on strip, $split split"
}

# A port that feeds both domains drives only cells in the strip. Its switched
# loads move behind a buffer of their own in the strip, at the port's pin once
# the pins are placed.
proc aon_split_port {port_name} {
  set block [ord::get_db_block]
  set group [$block findGroup aon]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set switched {}
  set fenced 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getInst] getGroup] eq $group} {
      incr fenced
    } else {
      lappend switched $iterm
    }
  }
  if {!$fenced || ![llength $switched]} {
    return
  }
  set name [aon_free_name [string map {[ _ ] {}} $port_name]_switched]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  set out [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  foreach iterm $switched {
    $iterm disconnect
    $iterm connect $out
  }
  set strip [lindex [[$block findRegion aon] getBoundaries] 0]
  set x [expr {([$strip xMin] + [$strip xMax]) / 2}]
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      set x [expr {min(max([[$pin getBBox] xMin], [$strip xMin]), [$strip xMax] - [[$buffer getMaster] getWidth])}]
    }
  }
  $buffer setLocation $x [$strip yMin]
  $buffer setPlacementStatus PLACED
  $group addInst $buffer
  aon_take $buffer
  $buffer setDoNotTouch 1
  puts "domains: $port_name drives [llength $switched] switched loads through [$buffer getName]"
}

# Nets that can be high while the switched rail is off: those driven from a
# port or from the strip.
proc aon_high_in_sleep {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set group [[ord::get_db_block] findGroup aon]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getGroup] eq $group} {
      return 1
    }
  }
  return 0
}

proc aon_diodes {} {
  set diodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes $inst
    }
  }
  return $diodes
}

# Antenna diodes in the strip join it. One in a switched row on a net that is
# high in sleep is removed, and the net is left to layer changes.
proc aon_sort_diodes {diodes} {
  set block [ord::get_db_block]
  set group [$block findGroup aon]
  set strip [lindex [[$block findRegion aon] getBoundaries] 0]
  set fenced 0
  set removed 0
  foreach diode $diodes {
    if {[$diode getGroup] eq $group} continue
    set box [$diode getBBox]
    if {[$box yMin] >= [$strip yMin] && [$box yMax] <= [$strip yMax]} {
      $group addInst $diode
      aon_take $diode
      incr fenced
      continue
    }
    set net [[$diode findITerm A] getNet]
    if {$net ne "NULL" && [aon_high_in_sleep $net]} {
      odb::dbInst_destroy $diode
      incr removed
    }
  }
  puts "domains: $fenced antenna diodes joined the strip, $removed removed from switched rows"
}

# Fill cells in the strip sit on its rails.
proc aon_take_fillers {} {
  set block [ord::get_db_block]
  set group [$block findGroup aon]
  set strip [lindex [[$block findRegion aon] getBoundaries] 0]
  set taken 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box yMin] >= [$strip yMin] && [$box yMax] <= [$strip yMax]} {
      $group addInst $inst
      aon_take $inst
      incr taken
    }
  }
  puts "domains: $taken fill cells in the always-on strip"
}

# Every input port but the clocks drives buffers alone. Loads that a port
# reaches directly move behind a buffer of their own domain, at the port's pin.
proc aon_buffer_port {port_name} {
  set block [ord::get_db_block]
  set group [$block findGroup aon]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set direct {}
  set fenced 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
      return
    }
    if {![regexp {^sg13g2_buf_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      lappend direct $iterm
      incr fenced [expr {[[$iterm getInst] getGroup] eq $group}]
    }
  }
  if {![llength $direct]} {
    return
  }
  set name [aon_free_name [string map {[ _ ] {}} $port_name]_input]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set out [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  foreach iterm $direct {
    $iterm disconnect
    $iterm connect $out
  }
  lassign [[[lindex $direct 0] getInst] getLocation] x y
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      set x [[$pin getBBox] xMin]
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$fenced} {
    $group addInst $buffer
    aon_take $buffer
    aon_move_into_strip $buffer
  }
  $buffer setDoNotTouch 1
  puts "domains: $port_name drives [llength $direct] loads through [$buffer getName]"
}

proc aon_input_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "SIGNAL"} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

proc aon_split_ports {} {
  foreach port [aon_input_ports] {
    aon_split_port $port
  }
}

# after the flow's own port buffers
proc aon_buffer_ports {} {
  foreach port [aon_input_ports] {
    aon_split_port $port
    aon_buffer_port $port
  }
}
