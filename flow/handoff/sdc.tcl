source flow/handoff/open.tcl

# write_sdc states no units, so they are fixed here and named on the first line
set_cmd_units -time ps -capacitance fF
write_sdc -no_timestamp $::env(HANDOFF_OUT)
set file [open $::env(HANDOFF_OUT)]
set constraints [read $file]
close $file
set file [open $::env(HANDOFF_OUT) w]
puts $file "set_units -time ps -capacitance fF"
puts -nonewline $file $constraints
close $file
