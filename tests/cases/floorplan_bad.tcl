# Bad floorplan for check_floorplan: one macro turned, one pin moved, one scan enable cut,
# the die grown by one site
# expect: outline
# expect: macro_orientation
# expect: pin_side
# expect: scan_enable
# expect: scan_chains
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
    }
}

set die [$block getDieArea]
set pin [lindex [[$block findBTerm event_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set bottom [$box yMin]
set top [$box yMax]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] $top

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] disconnect
        [$inst findITerm SI] disconnect
        break
    }
}

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]]
