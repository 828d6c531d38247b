foreach scene [get_scenes] {
    set name [get_name $scene]
    puts [format "timing: %s setup %.3f tns %.3f hold %.3f hold tns %.3f" $name \
        [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
        [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
