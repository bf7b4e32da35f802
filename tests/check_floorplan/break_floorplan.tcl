# Broken copy of a stitched floorplan

read_db $::env(FRC_INPUT)
set block [ord::get_db_block]

# Turn a west macro upside down in its place
set macro [$block findInst u_vector_row_0.u_macro]
set before [$macro getBBox]
set left [$before xMin]
set bottom [$before yMin]
$macro setPlacementStatus PLACED
$macro setOrient R180
lassign [$macro getLocation] x y
set after [$macro getBBox]
$macro setLocation [expr {$x + $left - [$after xMin]}] [expr {$y + $bottom - [$after yMin]}]
$macro setPlacementStatus FIRM
puts "== u_vector_row_0 turned to [$macro getOrient]"

# Move an east pin to the west edge
place_pin -pin_name pix_valid -layer $::env(FRC_PIN_LAYER_H) -location {0.5 700.14} -pin_size {1.0 0.2}
puts "== pix_valid moved to the west edge"

# Add an output that the constraints do not name
set net [[$block findBTerm pix_valid] getNet]
set port [odb::dbBTerm_create $net pix_valid_copy]
$port setIoType OUTPUT
puts "== pix_valid_copy added beside pix_valid"

write_db $::env(FRC_OUTPUT)
