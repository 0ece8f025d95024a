# The worst slack at any corner of each endpoint below the limit, in ps
proc endpoint_slacks {delay limit} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    return $slacks
}

proc write_slacks {slacks file} {
    set channel [open $file w]
    dict for {name slack} $slacks {
        puts $channel [list $name [format %.3f $slack]]
    }
    close $channel
}

proc read_slacks {file} {
    set channel [open $file]
    set slacks {}
    foreach line [split [string trim [read $channel]] \n] {
        if {$line eq ""} continue
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            close $channel
            utl::error ECO 30 "$file: cannot read '$line'"
        }
        dict set slacks {*}$line
    }
    close $channel
    return $slacks
}

# Endpoints below the limit that the ECO made worse: they were at or above the limit in the base, or are now
# more than the tolerance below their base slack. The base file holds every base endpoint under the limit.
proc eco_endpoints {slacks base limit tolerance} {
    set found {}
    dict for {name slack} $slacks {
        if {$slack >= $limit} continue
        if {![dict exists $base $name] || $slack < [dict get $base $name] - $tolerance} {
            dict set found $name $slack
        }
    }
    return $found
}

# A top-level port or a pin, by its full name
proc endpoint_object {name} {
    if {[string first / $name] < 0} {
        return [get_ports $name]
    }
    return [sta::find_pin $name]
}

# Clock nets, and the buffers, inverters and clock gates that drive them, found from every register and macro
# clock pin upward. The SRAM abstract marks its clock pin as a signal.
proc clock_network {block} {
    set cells {}
    set nets {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "CLOCK" && !([$master isBlock] && [$mterm getName] eq "clk")} continue
            set net [$iterm getNet]
            while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
                dict set nets [$net getName] $net
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                set cell [$driver getInst]
                set cell_master [[$cell getMaster] getName]
                if {[string match ICG* $cell_master]} {
                    dict set cells [$cell getName] $cell
                    break
                }
                if {![regexp {^(BUF|INV|CKINV|HB)} $cell_master]} break
                dict set cells [$cell getName] $cell
                set net [[$cell findITerm A] getNet]
            }
        }
    }
    list $cells $nets
}

# Masters of every standard cell, to find what a repair added or resized
proc cell_masters {block} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}
