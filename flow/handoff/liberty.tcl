# clock ports without a driving cell
# write_timing_model counts the driving cell of a clock port into every arc of the model, where the
# integrator's own clock driver will sit. The SDC's driving cell is therefore set on data inputs alone.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell { args } {
  set data_inputs [all_inputs -no_clocks]
  set ports [lmap port [lindex $args end] { expr { $port in $data_inputs ? $port : [continue] } }]
  set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
}

source flow/handoff/open.tcl

set corner $::env(HANDOFF_CORNERS)
set out $::env(HANDOFF_OUT)
write_timing_model -scene $corner -library_name beryl_btb_$corner -cell_name beryl_btb $out

# supply pins and area
# The model lists the supply ports as plain inputs and leaves its area statement without a semicolon, which
# stricter Liberty readers reject. Both are mended here, and a model that does not match stops the view.
set file [open $out]
set model [read $file]
close $file

if { ![regexp -line {^  nom_voltage +: (\S+);$} $model line voltage] } {
  utl::error FLW 401 "$out states no nominal voltage"
}
set maps [list "  voltage_map (VDD, $voltage);" "  voltage_map (VSS, 0);"]
set model [string map [list $line [join [list $line {*}$maps] \n]] $model]

foreach { supply type } { VDD primary_power VSS primary_ground } {
  set pin "    pg_pin(\"$supply\") {\n      pg_type : $type;\n      voltage_name : \"$supply\";\n    }"
  if { [regsub "    pin\\(\"$supply\"\\) \\{\n      direction : input;\n      capacitance : \[0.\]+;\n    \\}" $model $pin model] != 1 } {
    utl::error FLW 402 "$out has no plain pin $supply to make a supply pin"
  }
}

regsub -line {^(    area : [^;[:space:]]+) *$} $model {\1;} model
if { ![regexp -line {^    area : \S+;$} $model] } {
  utl::error FLW 403 "$out has no area statement"
}

set file [open $out w]
puts -nonewline $file $model
close $file
