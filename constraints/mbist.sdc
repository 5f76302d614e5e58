set clk_period 1176
set axi_clk_period 2352
set tck_period 20000
set scan_shift 0

# shared parts
# the flow reads a copy of this file from its results folder, and then finds them from the checkout
set constraints [file dirname [info script]]
if {![file exists [file join $constraints clocks.sdc]]} {
    set constraints constraints
}

source [file join $constraints clocks.sdc]

# memory test
# scan_en and test_mode are held low as in functional use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# the controller's active register selects the BIST side of every macro mux for the whole run, so the
# functional paths into the macros are set aside (its QN output is low while active)
set_case_analysis 0 [get_pins {u_mbist.mbist_active$*/QN}]

source [file join $constraints conditions.sdc]

# port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
source [file join $constraints core_ports.sdc]
source [file join $constraints axi_ports.sdc]
source [file join $constraints tap_ports.sdc]

# asynchronous inputs and crossings
source [file join $constraints resets.sdc]
source [file join $constraints crossings.sdc]
