# timing at global route, where routing ideas are judged
set ::env(TIMING_REPORT) $::env(REPORTS_DIR)/5_global_route_timing.txt
source flow/timing_report.tcl
