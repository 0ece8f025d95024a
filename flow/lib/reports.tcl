proc write_reports {stage} {
    global report_dir
    file mkdir $report_dir

    utl::redirectFileBegin $report_dir/$stage.setup.rpt
    report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew capacitance fanout} -digits 1
    utl::redirectFileEnd

    utl::redirectFileBegin $report_dir/$stage.hold.rpt
    report_checks -path_delay min -scenes FF -group_path_count 5 -fields {slew capacitance fanout} -digits 1
    utl::redirectFileEnd

    utl::redirectFileBegin $report_dir/$stage.summary.rpt
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
    utl::redirectFileEnd
}
