# deliberate test bug: u_quad_1 is moved 4 um east in the top's database,
# which widens the channel west of it past 12 um.

read_db $::env(DATABASE)
set inst [[ord::get_db_block] findInst u_quad_1]
if {$inst eq "NULL"} {
    puts "move_partition: no u_quad_1 in $::env(DATABASE)"
    exit 1
}
set status [$inst getPlacementStatus]
lassign [$inst getOrigin] x y
$inst setPlacementStatus PLACED
$inst setOrigin [expr {$x + [ord::microns_to_dbu 4.0]}] $y
$inst setPlacementStatus $status
write_db $::env(DATABASE)
