read_db $::env(DISTURB_SOURCE)
set block [ord::get_db_block]
set site [ord::microns_to_dbu 0.054]
set row [ord::microns_to_dbu 0.27]

proc shift {inst dx dy} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
}

# CLOCK BUFFER
# The first buffer that drives a register clock pin moves by one site.
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set clock_buffer [$driver getInst]
    shift $clock_buffer $site 0
    puts "broken: clock buffer [$clock_buffer getName] moved by one site"
    break
}

# REGISTER ON ANOTHER LEAF
# A register of another leaf buffer is moved one row and hung on the leaf of the first.
set leaf_net [[$clock_buffer findITerm Y] getNet]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [$clock_pin getNet] eq $leaf_net} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    shift $inst 0 $row
    puts "broken: register [$inst getName] moved by one row onto the leaf of [$clock_buffer getName]"
    break
}

# SRAM
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus PLACED
    shift $inst [expr {40 * $site}] 0
    puts "broken: SRAM [$inst getName] moved by 2.16 um"
    break
}

# PIN
set bterm [$block findBTerm tile_tvalid]
foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set moved [list [expr {[$box xMin] - 4 * [$layer getPitch]}] [$box yMin] \
            [expr {[$box xMax] - 4 * [$layer getPitch]}] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$moved
$bpin setPlacementStatus PLACED
puts "broken: pin tile_tvalid moved by four tracks"

# THREE PERCENT OF THE CELLS
# Every 33rd logic cell moves by one site, which together with the changes above passes the limit.
set count 0
set moved_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[incr count] % 33 == 0} {
        shift $inst $site 0
        incr moved_cells
    }
}
puts "broken: $moved_cells of $count cells moved by one site"

write_db $::env(DISTURB_BROKEN)
