# CENSUS
# Hold endpoints under a margin at FF, with scan_en free so that shift paths count, split into serial inputs of
# scan flops and the rest; the figures are printed under the given label and returned.
proc hold_census {label margin} {
    read_constraints_at FF
    unset_case_analysis [get_ports scan_en]
    sta::find_timing
    set serial 0
    set other 0
    set worst_serial 0
    set worst_other 0
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $margin] {
        set slack [get_property $path slack]
        if {[get_property [get_property $path endpoint] lib_pin_name] eq "SI"} {
            incr serial
            set worst_serial [expr {min($worst_serial, $slack)}]
        } else {
            incr other
            set worst_other [expr {min($worst_other, $slack)}]
        }
    }
    set_case_analysis 0 [get_ports scan_en]
    read_constraints_at SS
    puts [format "hold census %s: %d endpoints under %.1f ps at FF, %d scan serial inputs (worst %.1f ps), %d others (worst %.1f ps)" \
        $label [expr {$serial + $other}] $margin $serial $worst_serial $other $worst_other]
    return [list $serial $worst_serial $other $worst_other]
}

# Standard cells without fill, decap and taps, and the hold buffers among them
proc cell_census {label} {
    set cells 0
    set hold 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} continue
        incr cells
        if {[regexp {^hold\d+$} [$inst getName]]} {
            incr hold
        }
    }
    puts "cell census $label: $cells standard cells without fill and taps, $hold hold buffers"
    return [list $cells $hold]
}

# ESTIMATE AGAINST EXTRACTION
# Hold slack at FF of every endpoint under the limit (scan_en free), and the SS clock arrival of every sink of
# the three clocks, one line each, so that a stage's estimates can be set against a later stage's extraction.
proc write_hold_slacks {file limit} {
    read_constraints_at FF
    unset_case_analysis [get_ports scan_en]
    sta::find_timing
    set out [open $file w]
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $limit] {
        puts $out [format "%s %.2f" [get_full_name [get_property $path endpoint]] \
            [get_property $path slack]]
    }
    close $out
    set_case_analysis 0 [get_ports scan_en]
    read_constraints_at SS
}

proc write_clock_arrivals {file} {
    sta::find_timing
    set out [open $file w]
    foreach clock {core_clk bus_clk fab_clk} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set arrival [late_arrival $pin]
            if {$arrival ne ""} {
                puts $out [format "%s %s %.2f" $clock [get_full_name $pin] $arrival]
            }
        }
    }
    close $out
}
