set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "ste"}]
source flow/$block_name/setup.tcl

# The threshold swaps chosen on the routed database are made without the global router, which would remove the
# wires of every net on a swapped cell. The stage runs twice: the patch's setup swaps on 5_7_patched.odb, then
# the clock trim's swaps (flow/clock_trim.tcl) on the result.
foreach name {SWAP_DB SWAP_LIST SWAP_OUT} {
    if {![info exists ::env($name)]} {
        utl::error FLW 58 "$name is not set"
    }
}
read_db $::env(SWAP_DB)
set block [ord::get_db_block]
set database [ord::get_db]

set channel [open $::env(SWAP_LIST)]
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
puts "swap: $count threshold swaps made from $::env(SWAP_LIST)"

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
write_db $::env(SWAP_OUT)
