# setup repair at the real clock, before legalization
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Each clock gate goes beside the register nearest the centre of the
# registers it drives, so that the tree below it stays short and the gate
# never lands on a macro between them; detailed placement then legalizes it.
set block [ord::get_db_block]
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  if {[llength $sinks] == 0} continue
  set centre_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
  set nearest [lindex [lsort -real -index 2 [lmap sink $sinks {list {*}$sink [expr {hypot([lindex $sink 0] - $centre_x, [lindex $sink 1] - $centre_y)}]}]] 0]
  set master [$inst getMaster]
  $inst setLocation [expr {round([lindex $nearest 0] - [$master getWidth] / 2.0)}] [expr {round([lindex $nearest 1] - [$master getHeight] / 2.0)}]
  incr gates_moved
}
puts "resize: $gates_moved clock gates moved to their registers"

source $::env(CANGW_FLOW)/domains.tcl
aon_adopt_repeaters
aon_buffer_ports
global_connect
