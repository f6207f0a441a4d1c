# A bad input for the placed design's check: one scan flop's enable is cut
# from scan_en and taken by a net of its own, in a copy of the database.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [string match u_aon.* [$inst getName]]} continue
  set sce [$inst findITerm SCE]
  $sce disconnect
  $sce connect [odb::dbNet_create $block bad_input_scan_enable]
  puts "bad input: [$inst getName]/SCE cut from scan_en"
  break
}
write_db $::env(BAD_DB)
