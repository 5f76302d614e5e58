set outside [at_mean_arrival clk]

# fetch request, west
set budget [expr {$scan_shift ? 0.4 * $clk_period : 420}]
set inputs [get_ports {fetch_req_valid fetch_req_thread fetch_req_addr*}]
set outputs [get_ports fetch_req_ready]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# prediction, west
set budget [expr {$scan_shift ? 0.4 * $clk_period : 470}]
set inputs [get_ports pred_ready*]
set outputs [get_ports {pred_valid pred_thread pred_target* pred_slot* pred_type* pred_taken pred_meta*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# resolution, east
set budget [expr {$scan_shift ? 0.4 * $clk_period : 640}]
set inputs [get_ports {res_valid res_data*}]
set outputs [get_ports res_ready]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# fill bus, north to south
set budget [expr {$scan_shift ? 0.4 * $clk_period : 590}]
set inputs [get_ports fill_in*]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs

set budget [expr {$scan_shift ? 0.4 * $clk_period : 530}]
set outputs [get_ports fill_out*]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# prefetch request, north
set budget [expr {$scan_shift ? 0.4 * $clk_period : 590}]
set inputs [get_ports pf_req_ready]
set outputs [get_ports {pf_req_valid pf_req_thread pf_req_addr*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan chains
# every chain is timed against clk, which runs in phase with axi_clk in every mode
set budget [expr {0.4 * $clk_period}]
set inputs [get_ports scan_in*]
set outputs [get_ports scan_out*]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
