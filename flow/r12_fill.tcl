source $::env(CANGW_FLOW)/fill.tcl

# The routed repair lays the spacer cells again after it has placed its own,
# and those of the strip come back outside its group. They keep their names
# under u_aon and their VDD_AON supply, and join the group again here.
set block [ord::get_db_block]
set group [$block findGroup aon]
set fenced 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![string match u_aon.* [$inst getName]]} continue
  if {![regexp {^sg13g2_(decap|fill)_} [[$inst getMaster] getName]]} continue
  $group addInst $inst
  incr fenced
}
puts "fill: $fenced decap and fill cells of the strip back in its group"
