# A database with cells moved or added past the ECO limits, for the count's self-test

set input $::env(CASE_INPUT)
set output $::env(CASE_OUTPUT)
set moves $::env(CASE_MOVES)
set additions $::env(CASE_ADDITIONS)

read_db $input
set block [ord::get_db_block]

# Standard cells one site to the east, overlaps and all
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set count 0
foreach inst [$block getInsts] {
  if {$count >= $moves} break
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site_width}] $y
  incr count
}

# Unconnected buffers at the core's corner
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set x [$core xMin]
set y [$core yMin]
for {set index 0} {$index < $additions} {incr index} {
  set inst [odb::dbInst_create $block $buffer count_case_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

puts "Moved $count cells and added $additions"
write_db $output
