foreach library $::env(IR_LIBERTY) {
  read_liberty $library
}
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
source $::env(IR_LAYER_RC)

if { [llength [all_clocks]] == 0 } {
  error "no clocks in $::env(IR_SDC)"
}

# parasitics
# A placed database has no clock tree yet, so its clocks stay ideal. Propagated through the unbuffered
# clock nets they would reach the flops with slews far outside the tables.
if { $::env(IR_SPEF) != "" } {
  read_spef $::env(IR_SPEF)
  report_parasitic_annotation
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# activity of the steady part of the run
read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)
report_activity_annotation

report_power
report_power -instances [get_cells *] -digits 4 > $::env(IR_POWER)
