# Reads the flow's SDC on the synthesized netlist and fails on any object query that matches nothing.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/1_synth.odb

set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command sdc_check_$command
  proc $command { args } [string map [list @ $command] {
    set found [sdc_check_@ -quiet {*}$args]
    if { [llength $found] == 0 } {
      lappend ::unmatched "@ [lsearch -all -inline -not -glob $args -*]"
    }
    return $found
  }]
}

read_sdc $::env(FLOW_SDC)

foreach query $unmatched {
  puts "SDC: $query matches nothing"
}
if { [llength $unmatched] > 0 } {
  puts "SDC: [llength $unmatched] queries match nothing in $::env(FLOW_SDC)"
  exit 1
}
puts "SDC: every query of $::env(FLOW_SDC) matches"
