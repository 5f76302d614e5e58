set outside [at_mean_arrival tck]

# test access port, east
# tdo and tdo_en change on the falling edge of tck and are sampled on the next rising edge
set budget [expr {0.4 * $tck_period}]
set inputs [get_ports {tms tdi}]
set outputs [get_ports {tdo tdo_en}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
