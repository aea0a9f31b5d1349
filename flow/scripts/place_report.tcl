# timing after detailed placement, both corners
set report $::env(REPORTS_DIR)/place_timing.rpt

sta::redirect_file_begin $report
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%s corner: setup WNS %.1f ps, setup TNS %.1f ps, hold WNS %.1f ps" $corner \
    [expr {min(0, [sta::worst_slack_scene $scene max]) * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {min(0, [sta::worst_slack_scene $scene min]) * 1e12}]]
  puts [format "%s corner: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}

puts "\nworst setup paths, slow corner"
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
puts "\nworst setup endpoints, slow corner"
report_checks -scenes slow -path_delay max -group_path_count 30 -format end -digits 1
puts "\nworst hold paths, fast corner"
report_checks -scenes fast -path_delay min -group_path_count 3 -digits 1

puts "\ndesign"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
