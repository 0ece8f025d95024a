proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            lappend group [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

proc micron {value} {
    ord::dbu_to_microns $value
}

proc report_beam {stage} {
    global report_dir corners
    set inputs [get_ports {bf_in_valid bf_in_data[*]}]
    set outputs [get_ports {bf_out_valid bf_out_data[*]}]
    utl::redirectFileBegin $report_dir/$stage.beam.rpt
    foreach corner $corners {
        foreach delay {max min} {
            puts "$corner $delay, from the bf_in ports"
            report_checks -path_delay $delay -scenes $corner -from $inputs -group_path_count 5 -format end -digits 1
            puts "$corner $delay, to the bf_out ports"
            report_checks -path_delay $delay -scenes $corner -to $outputs -group_path_count 5 -format end -digits 1
        }
        report_checks -path_delay max -scenes $corner -from $inputs -fields {slew capacitance} -digits 1
        report_checks -path_delay max -scenes $corner -to $outputs -fields {slew capacitance} -digits 1
    }
    report_check_types -max_slew -max_capacitance -violators
    utl::redirectFileEnd
}

# The worst slack at any corner of the paths through a pin, in ps
proc pin_slack {pin side} {
    set slack [get_property [get_pins $pin] slack_$side]
    expr {$slack eq "INF" ? 1e9 : $slack}
}
