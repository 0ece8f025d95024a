set database $::env(SLVT_DB)
set limit_pct 25.0

if {[catch {
    if {![file exists $database]} {
        error "$database does not exist"
    }
    read_db $database
} message]} {
    puts "FAIL read: $message"
    exit 1
}
set block [ord::get_db_block]

# COUNT BY FLAVOUR
# Each standard cell counts once, whatever its size. Physical-only cells (fill, decap, well taps) and the
# SRAMs are left out and counted apart.
set counts [dict create L 0 R 0 SL 0]
set areas [dict create L 0.0 R 0.0 SL 0.0]
set physical [dict create fill 0 decap 0 tap 0 other 0]
set macros 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        switch -glob $name {
            FILLER* { dict incr physical fill }
            DECAP* { dict incr physical decap }
            TAPCELL* { dict incr physical tap }
            default { dict incr physical other }
        }
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    dict incr counts $flavour
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
set failures 0

if {[llength $unknown]} {
    puts "FAIL flavour: [llength $unknown] cells of no known threshold flavour, such as [lindex [lsort -unique $unknown] 0]"
    incr failures
}
if {$total == 0} {
    puts "FAIL slvt: $database holds no standard cell"
    exit 1
}

puts [format "INFO left out: %d fill, %d decap, %d tap and %d other physical-only cells, %d SRAMs" \
    [dict get $physical fill] [dict get $physical decap] [dict get $physical tap] [dict get $physical other] $macros]
foreach flavour {L R SL} {
    puts [format "INFO cells %-2s %6d (%.1f%% of cells, %.1f%% of cell area)" $flavour [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / $total}] [expr {100.0 * [dict get $areas $flavour] / $total_area}]]
}

# LIMIT
set share [expr {100.0 * [dict get $counts SL] / $total}]
set detail [format "%d of %d standard cells are SLVT (%.2f%%), limit %.0f%%, fill, decap, taps and SRAMs not counted" \
    [dict get $counts SL] $total $share $limit_pct]
if {$share <= $limit_pct} {
    puts "PASS slvt: $detail"
} else {
    puts "FAIL slvt: $detail"
    incr failures
}

exit [expr {$failures > 0}]
