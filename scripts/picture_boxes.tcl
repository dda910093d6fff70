# ----------------------------------------------------------------------------
# picture_boxes.tcl: instance boxes of a kmb database for the layout picture
# ----------------------------------------------------------------------------
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $out "[$inst getName] [[$inst getMaster] getType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
