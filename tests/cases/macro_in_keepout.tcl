# Bad placed design: the first queue macro moved into the northeast keep-out

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set master [$inst getMaster]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$die xMax] - [$master getWidth]}] [expr {[$die yMax] - [$master getHeight]}]
    $inst setPlacementStatus FIRM
    puts "moved [$inst getName] into the keep-out"
    break
}
write_db $::env(BAD_DB)
