proc box_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

read_db $::env(LAYERS_SOURCE)
set block [ord::get_db_block]
set tech [$block getTech]
lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set x [expr {($die_x0 + $die_x1) / 2}]
set y [expr {($die_y0 + $die_y1) / 2}]
set length [ord::microns_to_dbu 2.0]

# WIRES ABOVE M7
# One signal net loses its routing for a single M8 wire, one clock net gets an M9 strap as special wiring, and
# the ground net gets a routed M8 wire outside its grid.
set signal ""
set clock ""
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set kind signal
    if {[$net getSigType] eq "CLOCK"} {
        set kind clock
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set kind clock
        }
    }
    if {[set $kind] eq ""} {
        set $kind $net
    }
}
if {$signal eq "" || $clock eq ""} {
    error "no routed signal or clock net"
}

odb::dbWire_destroy [$signal getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $signal]
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + $length}] $y
$encoder end
puts "[$signal getName] routed on M8 only"

set strap [odb::dbSWire_create $clock ROUTED]
odb::dbSBox_create $strap [$tech findLayer M9] $x $y [expr {$x + $length}] [expr {$y + [ord::microns_to_dbu 0.1]}] STRIPE
puts "[$clock getName] given an M9 strap"

set ground [odb::dbWire_create [$block findNet VSS]]
$encoder begin $ground
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + $length}]
$encoder end
puts "VSS given a routed M8 wire"

# MACRO
foreach inst [$block getInsts] {
    if {[string match *u_search_h0_b1.* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        puts "[$inst getName] turned to R0"
    }
}

# PIN
place_pin -pin_name {tile_tdata[0]} -layer M6 -location [list [ord::dbu_to_microns $die_x1] [ord::dbu_to_microns $y]] \
    -force_to_die_boundary
puts "tile_tdata\[0\] moved to the east edge"

set pin [lindex [[$block findBTerm {tile_tdata[1]}] getBPins] 0]
lassign [box_of [lindex [$pin getBoxes] 0]] x0 y0 x1 y1
odb::dbBox_create $pin [$tech findLayer M8] $x0 $y0 $x1 $y1
puts "tile_tdata\[1\] given an M8 pin shape"
write_db $::env(LAYERS_BROKEN)

# FLOORPLAN
# Cells worth 2% of the core are added to a copy of the floorplan, as if the core had been sized for a smaller netlist.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(LAYERS_FLOORPLAN_SOURCE)
set floorplan [[$floorplan_db getChip] getBlock]
set master [$floorplan_db findMaster BUFx16f_ASAP7_75t_L]
set core [$floorplan getCoreArea]
set wanted [expr {0.02 * double([$core dx]) * [$core dy]}]
set added 0
for {set index 0} {$added < $wanted} {incr index} {
    odb::dbInst_create $floorplan $master extra_$index
    set added [expr {$added + double([$master getWidth]) * [$master getHeight]}]
}
puts "$index cells added to the floorplan"
odb::write_db $floorplan_db $::env(LAYERS_FLOORPLAN_BROKEN)
