# parasitics by corner
# The stock report reads the SPEF once for every corner, which leaves fast-corner hold a few ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# functional mode, as sign-off times it
set_case_analysis 0 [get_ports {scan_en test_mode}]

set ::env(TIMING_REPORT) $::env(REPORTS_DIR)/6_timing.txt
source flow/timing_report.tcl

set ::env(CLOCK_REPORT) $::env(REPORTS_DIR)/6_clock.txt
source scripts/clock_report.tcl
