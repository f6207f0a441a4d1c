# setup repair at the real clock, before legalization
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Each clock gate goes to the centre of the registers it drives, so that the
# tree below it stays short; detailed placement then legalizes it.
set block [ord::get_db_block]
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  if {$sinks == 0} continue
  set master [$inst getMaster]
  $inst setLocation [expr {round($sum_x / $sinks - [$master getWidth] / 2.0)}] [expr {round($sum_y / $sinks - [$master getHeight] / 2.0)}]
  incr gates_moved
}
puts "resize: $gates_moved clock gates moved to their registers"

source $::env(CANGW_FLOW)/domains.tcl
aon_adopt_repeaters
aon_buffer_ports
global_connect
