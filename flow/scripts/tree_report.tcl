# clock tree and timing summary for one mode, appended to a report file
# limits are insertion and skew in ps for each clock, or - where the specification sets none
proc write_tree_report {report title limits} {
  set out [open $report a]
  puts $out "== $title"

  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    if {$scene eq "NULL" || $scene eq ""} {
      utl::error FLW 930 "No $corner corner is loaded for the tree report."
    }
    puts $out [format "%s corner: setup worst slack %.1f ps, TNS %.1f ps, hold worst slack %.1f ps, TNS %.1f ps" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]

    foreach {clock insertion_limit skew_limit} $limits {
      if {[llength [get_clocks -quiet $clock]] == 0} {
        utl::error FLW 931 "Clock $clock is not defined for the tree report."
      }
      sta::redirect_string_begin
      report_clock_latency -clock $clock -scenes $corner -digits 1
      set text [sta::redirect_string_end]

      # the rising edge's summary comes first
      if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\s*\n\s*([-0-9.]+) skew} $text -> earliest latest skew]} {
        utl::error FLW 932 "No latency summary for $clock at the $corner corner."
      }
      set verdict within
      if {($insertion_limit ne "-" && $latest > $insertion_limit) || ($skew_limit ne "-" && $skew > $skew_limit)} {
        set verdict "OVER LIMIT"
      }
      puts $out [format "%s corner: %s insertion %.1f to %.1f ps, skew %.1f ps (limits %s and %s): %s" \
        $corner $clock $earliest $latest $skew $insertion_limit $skew_limit $verdict]
    }
  }

  sta::redirect_string_begin
  puts "\nworst setup path of each group, slow corner"
  report_checks -scenes slow -path_delay max -sort_by_slack -digits 1
  puts "\nworst hold path of each group, fast corner"
  report_checks -scenes fast -path_delay min -sort_by_slack -digits 1
  puts "\nrising-edge latency by clock, slow corner"
  foreach {clock insertion_limit skew_limit} $limits {
    report_clock_latency -clock $clock -scenes slow -digits 1
  }
  puts $out [sta::redirect_string_end]
  close $out
}
