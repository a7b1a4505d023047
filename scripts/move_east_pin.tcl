read_db $::env(STAGE_IN)

# Deliberate fault: ib_e[0] moves up by one M4 track, away from its west partner.
set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm {ib_e[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x0 [expr {$y0 + 48}] $x1 [expr {$y1 + 48}]

write_db $::env(STAGE_OUT)
