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

# functional mode
# scan_en and test_mode are held low in functional use, which idles the scan muxes and the reset bypass
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints conditions.sdc]

# port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
source [file join $constraints core_ports.sdc]
source [file join $constraints axi_ports.sdc]
source [file join $constraints tap_ports.sdc]

# asynchronous inputs and crossings
source [file join $constraints resets.sdc]
source [file join $constraints crossings.sdc]
