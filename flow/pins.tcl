# floorplan plan
set plan_dir $::env(OBJECTS_DIR)/floorplan
file mkdir $plan_dir
exec $::env(PYTHON_EXE) flow/floorplan.py --die $::env(DIE_AREA) --core $::env(CORE_AREA) \
  --lef {*}$::env(ADDITIONAL_LEFS) --netlist $::env(RESULTS_DIR)/1_2_yosys.v \
  --channel $::env(MACRO_CHANNEL_UM) --out $plan_dir >@ stdout
source $plan_dir/plan.tcl

# port pins
# The pins are fixed, because the flow's pin placer runs again at placement and would move placed ones.
foreach pin $plan_pins {
  lassign $pin name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

set block [ord::get_db_block]
set unplaced 0
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  utl::error FLW 101 "$unplaced ports have no pin"
}
