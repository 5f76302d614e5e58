global_connect
source flow/supply_check.tcl
if { ![check_setup -verbose -unconstrained_endpoints] } {
  utl::error FLW 181 "unconstrained endpoints after placement"
}

# placement judged at SS
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.txt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_checks -path_delay max -group_path_count 10 -format summary >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_design_area >> $report
