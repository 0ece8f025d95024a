read_db $::env(SLVT_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

# Every third standard cell that has an SLVT twin takes it, which puts the share above the limit.
set index 0
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} continue
    if {[incr index] % 3} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(SLVT_BROKEN)
