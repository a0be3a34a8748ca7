# One spare moved

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]

# Shift the spare along its row by whole sites
set inst [$block findInst $::env(SPARE_MOVE)]
if {$inst eq "NULL"} {
    utl::error FLW 970 "$::env(SPARE_MOVE) is not in $::env(SPARE_ODB)."
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y

# Lift the FIRM status for the move, since the database refuses to move a fixed instance
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $::env(SPARE_MOVE_SITES) * $site_width}] $y
$inst setPlacementStatus $status

write_db $::env(SPARE_MOVED_ODB)
puts "move_one: [$inst getName] moved by $::env(SPARE_MOVE_SITES) sites from ($x, $y) to [$inst getLocation] dbu"
