# Rotated SRAM case for the floorplan check
# Turns S3 from R180 to R0 in place, so that its pins face its
# back-to-back neighbour instead of channel 2.
read_db $::env(DATABASE)
set inst [[ord::get_db_block] findInst u_bank_s3.u_sram.u_macro]
set before [$inst getBBox]
set x [$before xMin]
set y [$before yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
set after [$inst getBBox]
lassign [$inst getLocation] origin_x origin_y
$inst setLocation [expr {$origin_x + $x - [$after xMin]}] [expr {$origin_y + $y - [$after yMin]}]
$inst setPlacementStatus FIRM
write_db $::env(ROTATED_DATABASE)
puts "rotated_macro: [$inst getName] now [$inst getOrient] in place, written to $::env(ROTATED_DATABASE)"
