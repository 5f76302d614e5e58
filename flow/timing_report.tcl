set file [open $::env(TIMING_REPORT) w]
foreach corner $::env(CORNERS) {
  puts $file [format "%-5s setup wns %8.1f tns %10.1f  hold wns %8.1f tns %10.1f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $file
report_checks -path_delay max -group_path_count 5 -format end >> $::env(TIMING_REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(TIMING_REPORT)
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $::env(TIMING_REPORT)
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $::env(TIMING_REPORT)
puts "Timing report: $::env(TIMING_REPORT)"
