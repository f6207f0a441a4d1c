# Release 1.3's hook ahead of the final report: release 1.2's, then every
# decap or fill cell that stands wholly inside the strip's fence and belongs
# to no group joins the strip, takes its name prefix and its VDD_AON supply.
# Release 1.3's routed layout held one decap cell of the fill pass in the
# strip that had neither the strip's name nor its group.
source $::env(CANGW_FLOW)/r12_fill.tcl
source $::env(CANGW_FLOW)/domains.tcl
aon_take_fillers
set block [ord::get_db_block]
set group [$block findGroup aon]
set strip [lindex [[$block findRegion aon] getBoundaries] 0]
set taken 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![regexp {^sg13g2_(decap|fill)_} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$box xMin] >= [$strip xMin] && [$box xMax] <= [$strip xMax] && [$box yMin] >= [$strip yMin] && [$box yMax] <= [$strip yMax]} {
    $group addInst $inst
    aon_take $inst
    incr taken
  }
}
puts "fill: $taken further decap and fill cells inside the strip joined it"
