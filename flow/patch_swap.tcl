set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "ste"}]
source flow/$block_name/setup.tcl

# The threshold swaps chosen on the routed database are made without the global router, which would remove the
# wires of every net on a swapped cell.
read_db $build_dir/5_7_patched.odb
set block [ord::get_db_block]
set database [ord::get_db]

set channel [open $build_dir/5_8_swaps.txt]
set swaps [split [string trim [read $channel]] \n]
close $channel
set count 0
foreach line $swaps {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$database findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
        utl::error FLW 57 "cannot make $name a $master_name"
    }
    incr count
}
puts "swap: $count threshold swaps made"

set open 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr open
    }
}
if {$open > 0} {
    utl::error FLW 56 "$open nets without wires"
}
write_db $build_dir/5_route.odb
