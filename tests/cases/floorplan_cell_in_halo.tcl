read_db $::env(CASE_SOURCE)

# one buffer moved into the channel between tiles 3 and 4
set block [ord::get_db_block]
set east [[[$block findInst u_tile4] getBBox] xMin]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} break
}
lassign [[$block findInst u_tile4] getLocation] x y
$inst setLocation [expr {$east - [[$inst getMaster] getWidth]}] [expr {$y + 2700}]

write_db $::env(CASE_DESIGN)
